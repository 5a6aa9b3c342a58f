#!/usr/bin/env bash
# ============================================================================
# demo_bad_lockstep.sh : show that the lockstep check fails on broken inputs
# ============================================================================
# Feeds lockstep_sim.sh a netlist in which the cell that drives iss_p0_valid
# is swapped between buffer and inverter, and a netlist path that does not exist; each must
# fail.
#
#   ISQ_ROOT=. scripts/demo_bad_lockstep.sh build/flow build/flow/1_synth.v
set -uo pipefail

out=$1
netlist=$2
root=${ISQ_ROOT:?}
demo=$out/demo_lockstep
mkdir -p "$demo"
unexpected=0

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

# ---- the output inverted at its driver ------------------------------------------
broken=$demo/inverted_iss_p0_valid.v
python3 - "$netlist" "$broken" <<'PY' || { echo "demo: could not build the broken netlist"; exit 1; }
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
# one instance statement: CELL NAME ( ... ); with its pins on any lines
for found in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, body = found.group(1), found.group(3)
    if re.search(r"\.(Y|Q|QN)\s*\(\s*iss_p0_valid\s*\)", body):
        break
else:
    sys.exit("no cell drives iss_p0_valid")
pins = re.findall(r"\.(\w+)\s*\(", body)
if sorted(pins) != ["A", "Y"]:
    sys.exit(f"the driver {cell} has pins {pins}, not a buffer's A and Y")
swap = "BUFx2_ASAP7_75t_L" if cell.startswith("INV") else "INVx2_ASAP7_75t_L"
start, end = found.span(1)
text = text[:start] + swap + text[end:]
open(target, "w").write(text)
print(f"{cell} driving iss_p0_valid made {swap}")
PY
expect inverted_output "CHECK FAIL lockstep inverted_iss_p0_valid.v seed 1: LOCKSTEP FAIL" \
  env ISQ_OUT="$demo/inverted" ISQ_LOCKSTEP_CYCLES=1000 ISQ_LOCKSTEP_SEEDS=1 \
  "$root/scripts/lockstep_sim.sh" "$broken"

# ---- a missing netlist ---------------------------------------------------------
expect missing_netlist "missing input" \
  env ISQ_OUT="$demo/missing" "$root/scripts/lockstep_sim.sh" "$demo/no_such_netlist.v"

exit $unexpected
