#!/usr/bin/env bash
# ============================================================================
# demo_bad_final.sh : show that the late checks fail on broken inputs
# ============================================================================
set -uo pipefail

out=$1
placed=$2
floorplan=${3:-}
tree=${4:-}
root=${ISQ_ROOT:?}
demo=$out/demo_final
mkdir -p "$demo"
export ISQ_OUT=$demo
unexpected=0

# Command that must fail
expect() {
  local name=$1 expected=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  if [[ $status -ne 0 ]] && grep -q -- "$expected" <<< "$output"; then
    echo "demo $name: failed as it should: $(grep -m1 -- "$expected" <<< "$output")"
  else
    echo "demo $name: NOT caught (status $status)"
    echo "$output" | sed 's/^/    /'
    unexpected=1
  fi
}

# Broken copy of a database
break_db() {
  ISQ_BREAK=$1 ISQ_BREAK_IN=$2 ISQ_BREAK_OUT=$3 \
    openroad -no_init -no_splash -exit -threads 4 "$root/scripts/break_final.tcl" > "$demo/break_$1.log" 2>&1 ||
    { echo "demo: could not build the broken database $1"; exit 1; }
}

# ---- four-state simulation -------------------------------------------------
# Ready register left without reset
broken=$demo/rtl_no_ready_reset
rm -rf "$broken"
mkdir -p "$broken"
cp "$root"/rtl/*.sv "$broken"/
sed -i 's/ready_q         <= 1'"'"'b0;/ready_q         <= ready_q;/' "$broken/isq_dispatch.sv"
if cmp -s "$root/rtl/isq_dispatch.sv" "$broken/isq_dispatch.sv"; then
  echo "demo: the ready register reset line was not found"
  unexpected=1
fi
expect xprop_no_reset "CHECK FAIL xprop_both" \
  env ISQ_RTL_DIR="$broken" ISQ_XPROP_RESETS=both "$root/scripts/xprop_sim.sh"
expect xprop_missing_bench "missing input" \
  env ISQ_XPROP_BENCH="$demo/no_such_tb.sv" "$root/scripts/xprop_sim.sh"

# ---- scan shift ------------------------------------------------------------
# Small netlists and chain files
python3 - "$demo" <<'EOF'
import sys

demo = sys.argv[1]
ports = """  input clk, rst_n, disp_s0_valid, disp_s1_valid, disp_s2_valid, disp_s3_valid;
  input [67:0] disp_s0_op, disp_s1_op, disp_s2_op, disp_s3_op;
  output disp_ready;
  input miss_l0_valid, miss_l0_cancel, miss_l1_valid, miss_l1_cancel;
  input [7:0] miss_l0_preg, miss_l1_preg;
  input [19:0] miss_l0_time, miss_l1_time;
  output [4:0] kill_p0, kill_p1, kill_p2, kill_p3;
  output iss_p0_valid, iss_p1_valid, iss_p2_valid, iss_p3_valid;
  output [63:0] iss_p0_op, iss_p1_op, iss_p2_op, iss_p3_op;
  input ring_clk, ring_rst_n, ring_in_valid;
  input [49:0] ring_in_data;
  output ring_out_valid;
  output [49:0] ring_out_data;
  input scan_en, test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
"""
names = ("clk rst_n disp_s0_valid disp_s0_op disp_s1_valid disp_s1_op disp_s2_valid disp_s2_op "
         "disp_s3_valid disp_s3_op disp_ready miss_l0_valid miss_l0_cancel miss_l0_preg miss_l0_time "
         "miss_l1_valid miss_l1_cancel miss_l1_preg miss_l1_time kill_p0 kill_p1 kill_p2 kill_p3 "
         "iss_p0_valid iss_p0_op iss_p1_valid iss_p1_op iss_p2_valid iss_p2_op iss_p3_valid iss_p3_op "
         "ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data scan_en "
         "test_mode scan_in scan_out").split()

def netlist(path, skip=None):
    lines = [f"module isq ({', '.join(names)});", ports]
    for chain in range(8):
        clock = "ring_clk" if chain == 7 else "clk"
        previous = f"scan_in[{chain}]"
        for flop in range(1, chain + 4):
            lines.append(f"  wire c{chain}_q{flop};")
            lines.append(f"  SDFHx1_ASAP7_75t_L \\c{chain}.f{flop} (.QN(c{chain}_q{flop}), .D(1'b0), "
                         f".SE(scan_en), .SI({previous}), .CLK({clock}));")
            if skip != (chain, flop):
                previous = f"c{chain}_q{flop}"
        lines.append(f"  wire c{chain}_gated;")
        lines.append(f"  AND2x2_ASAP7_75t_L g{chain} (.A(test_mode), .B({previous}), .Y(c{chain}_gated));")
        lines.append(f"  BUFx2_ASAP7_75t_L b{chain} (.A(c{chain}_gated), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")

def chain_file(path, change=None):
    lines = ["# chains of the demonstration netlist"]
    for chain in range(8):
        clock = "ring_clk" if chain == 7 else "clk"
        length = chain + 3
        flops = list(range(1, length + 1))
        if change == ("short", chain):
            flops = flops[:-1]
            length -= 1
        inversions = length + (1 if change == ("parity", chain) else 0)
        lines.append(f"chain {chain} clock {clock} length {length} inversions {inversions} parity {inversions % 2}")
        for position, flop in enumerate(flops, 1):
            lines.append(f"  {position:5d} {position - 1:5d} c{chain}.f{flop}")
    if change == ("garbage", None):
        lines.append("chain seven is long")
    open(path, "w").write("\n".join(lines) + "\n")

netlist(f"{demo}/small.v")
netlist(f"{demo}/small_bypass.v", skip=(3, 2))
chain_file(f"{demo}/small_chains.txt")
chain_file(f"{demo}/small_short.txt", ("short", 2))
chain_file(f"{demo}/small_parity.txt", ("parity", 5))
chain_file(f"{demo}/small_garbage.txt", ("garbage", None))
EOF

if "$root/scripts/scan_shift_sim.sh" "$demo/small.v" "$demo/small_chains.txt" > "$demo/scan_good.log" 2>&1; then
  echo "demo scan_good: the small netlist passes: $(grep '^CHECK' "$demo/scan_good.log")"
else
  echo "demo scan_good: the small netlist does not pass"
  sed 's/^/    /' "$demo/scan_good.log"
  unexpected=1
fi
expect scan_length "chain 2: length 5 parity 1, chain file says 4" \
  "$root/scripts/scan_shift_sim.sh" "$demo/small.v" "$demo/small_short.txt"
expect scan_parity "chain 5: length 8 parity 0, chain file says 8 and 1" \
  "$root/scripts/scan_shift_sim.sh" "$demo/small.v" "$demo/small_parity.txt"
expect scan_bypass "chain 3: length 5 parity 1, chain file says 6 and 0" \
  "$root/scripts/scan_shift_sim.sh" "$demo/small_bypass.v" "$demo/small_chains.txt"
expect scan_unparsed "does not parse" \
  "$root/scripts/scan_shift_sim.sh" "$demo/small.v" "$demo/small_garbage.txt"
expect scan_missing "missing input" \
  "$root/scripts/scan_shift_sim.sh" "$demo/no_such.v" "$demo/small_chains.txt"

# ---- layout and targets ----------------------------------------------------
break_db slvt_swap "$placed" "$demo/slvt_swap.odb"
expect final_slvt "SLVT share" \
  env ISQ_CHECK_CLOCKS=0 "$root/scripts/run_final_check.sh" "$demo/slvt_swap.odb" func cts

break_db pin_layer "$placed" "$demo/pin_layer.odb"
expect final_pin_layer "has a pin on M6" \
  env ISQ_CHECK_CLOCKS=0 "$root/scripts/run_final_check.sh" "$demo/pin_layer.odb" func cts

break_db wire_m8 "$placed" "$demo/wire_m8.odb"
expect final_wire_m8 "use layers above M7" \
  env ISQ_CHECK_CLOCKS=0 "$root/scripts/run_final_check.sh" "$demo/wire_m8.odb" func routed

expect final_unrouted "no signal net is routed" \
  env ISQ_CHECK_CLOCKS=0 "$root/scripts/run_final_check.sh" "$placed" func routed

break_db macro_removed "$placed" "$demo/macro_removed.odb"
expect final_macro_removed "23 macros" \
  env ISQ_CHECK_CLOCKS=0 "$root/scripts/run_final_check.sh" "$demo/macro_removed.odb" func cts $floorplan

expect final_missing "missing input" \
  env ISQ_CHECK_CLOCKS=0 "$root/scripts/run_final_check.sh" "$demo/no_such.odb" func cts

# Placed database, no tree
expect final_no_tree "no clock tree" \
  "$root/scripts/run_final_check.sh" "$placed" func cts

# Slew limit no tree meets
if [[ -n $tree ]]; then
  cp "$root/flow/isq_func.sdc" "$demo/tight_clock_slew.sdc"
  echo 'set_max_transition 1 -clock_path [all_clocks]' >> "$demo/tight_clock_slew.sdc"
  expect final_clock_slew "over the clock-path max transition" \
    env ISQ_CHECK_SDC="$demo/tight_clock_slew.sdc" "$root/scripts/run_final_check.sh" "$tree" func cts
fi

if [[ $unexpected -ne 0 ]]; then
  echo "demo: a check passed a broken input"
  exit 1
fi
echo "demo: every late check failed on its broken input"
