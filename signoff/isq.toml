# ============================================================================
# isq.toml : sign-off configuration of the isq block
# ============================================================================

include = "signoff/isq.limits.toml"
design  = "design.json"
patience = 4

# The flow's build folder; make signoff passes its own with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/isq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/isq_shift.sdc"]

# ---- macros ----------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ---- crossings ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset enters every domain that it resets through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
to     = ["u_ring.u_request_sync.stage1"]
reason = "ring node's request to the core side of the handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.acknowledge"]
to     = ["u_ring.u_acknowledge_sync.stage1"]
reason = "core side's acknowledge back to the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_addr", "u_ring.held_write", "u_ring.held_data"]
reason = "the held flit is stable while the request is open and is read only on the access that the synchronised request starts"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.answer_data", "u_ring.answer_error"]
reason = "the answer is loaded on access and sent only once the synchronised acknowledge arrives"

# ---- scan ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by the project's own script after placement"

# ---- registers that synthesis removed ------------------------------------------
[[retimed]]
registers = ["u_xbar.s4_slot_column[7]"]
reason = "slot 0's bit 7 of the S3 mask column is the OR of its two first-maximum flags, one of which is always set, so synthesis replaces the register by a constant 1; the rtl check matched it on the placed netlist but finds no partner once the scan chains are stitched"
