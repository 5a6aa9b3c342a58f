#!/usr/bin/env bash
# ============================================================================
# run_final_check.sh : run check_final.tcl on one database and judge it
# ============================================================================
set -uo pipefail

odb=$1
mode=$2
scope=$3
root=${ISQ_ROOT:?}
out=${ISQ_OUT:?}
export ISQ_THREADS=${ISQ_THREADS:-4}
threads=$ISQ_THREADS
mkdir -p "$out/logs"

export ISQ_CHECK_ODB=$odb ISQ_CHECK_MODE=$mode ISQ_CHECK_SCOPE=$scope
if [[ -n ${4:-} ]]; then export ISQ_CHECK_FLOORPLAN=$4; fi
label="final_$(basename "$odb" .odb)_$mode"
log=$out/logs/check_$label.log

# ---- expected verdicts -----------------------------------------------------
expected="slvt_share utilization pins"
[[ $scope == routed ]] && expected+=" routing"
[[ ${ISQ_CHECK_CLOCKS:-1} == 1 ]] && expected+=" clock_tree_$mode"
[[ $mode == shift && ${ISQ_CHECK_SCAN_HOLD:-0} == 1 ]] && expected+=" scan_port_hold"

for file in "$odb" "${ISQ_CHECK_FLOORPLAN:-$odb}" "${ISQ_CHECK_SDC:-$odb}"; do
  if [[ ! -f $file ]]; then
    echo "CHECK FAIL $label: missing input $file"
    exit 1
  fi
done

start=$SECONDS
openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/check_final.tcl" > "$log" 2>&1
status=$?

failed=0
if [[ $status -ne 0 ]]; then
  echo "CHECK FAIL $label: openroad exited with $status (see $log)"
  tail -5 "$log"
  failed=1
fi
if grep -q '^\[ERROR' "$log"; then
  echo "CHECK FAIL $label: openroad reported errors (see $log)"
  grep -m3 '^\[ERROR' "$log"
  failed=1
fi
for item in $expected; do
  if ! grep -q -E "^CHECK (PASS|FAIL) $item " "$log"; then
    echo "CHECK FAIL $label: no $item verdict in $log"
    failed=1
  fi
done
grep -E '^(slvt|utilization|clocks|note|slew|routing|pins|scan_hold):' "$log"
grep -E '^CHECK (PASS|FAIL)' "$log"
grep -q '^CHECK FAIL' "$log" && failed=1
echo "$label: $((SECONDS - start)) s"
exit $failed
