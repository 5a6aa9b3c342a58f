#!/usr/bin/env bash
# ============================================================================
# run_check.sh : run one flow check and judge its log
# ============================================================================
set -uo pipefail

kind=$1
shift
root=${ISQ_ROOT:?}
out=${ISQ_OUT:?}
threads=${ISQ_THREADS:-4}
mkdir -p "$out/logs"

case $kind in
  constraints)
    export ISQ_CHECK_ODB=$1 ISQ_CHECK_MODE=$2 ISQ_CHECK_SDC=$3
    label="constraints_$2" ;;
  layout)
    export ISQ_CHECK_ODB=$1 ISQ_CHECK_SCOPE=${2:-all}
    label="layout_$(basename "$1" .odb)" ;;
  targets)
    export ISQ_CHECK_FLOORPLAN=$1 ISQ_CHECK_ODB=$2
    label="targets" ;;
  *)
    echo "run_check.sh: unknown check '$kind'" >&2
    exit 2 ;;
esac

log="$out/logs/check_$label.log"
openroad -no_init -no_splash -exit -threads "$threads" "$root/scripts/check_$kind.tcl" > "$log" 2>&1
status=$?

# Log verdict
verdict=$(grep -E '^CHECK (PASS|FAIL)' "$log")
failed=0
if [[ $status -ne 0 ]]; then
  echo "CHECK FAIL $label: openroad exited with $status (see $log)"
  tail -5 "$log"
  failed=1
fi
if [[ -z $verdict ]]; then
  echo "CHECK FAIL $label: no verdict in $log"
  failed=1
fi
if [[ $kind == constraints ]]; then
  warnings=$(sed -n '/^SDC BEGIN/,/^SDC END/p' "$log" | grep -E '\[(WARNING|ERROR)')
  if [[ -n $warnings ]]; then
    echo "CHECK FAIL $label: the SDC warns while it is read"
    echo "$warnings"
    failed=1
  fi
fi
[[ -n $verdict ]] && echo "$verdict"
if grep -q '^CHECK FAIL' <<< "$verdict"; then
  failed=1
fi
exit $failed
