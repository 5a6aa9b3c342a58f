# ============================================================================
# isq.toml : sign-off configuration of the isq block
# ============================================================================

include = "signoff/isq.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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
