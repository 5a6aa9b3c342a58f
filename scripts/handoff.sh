#!/usr/bin/env bash
# ============================================================================
# handoff.sh : write and check the integration views
# ============================================================================
set -uo pipefail

odb=$1
gds=$2
handoff=$3
root=${ISQ_ROOT:?}
out=${ISQ_OUT:?}
export ISQ_THREADS=${ISQ_THREADS:-4}
# SPEF before SDC and model
views=${ISQ_HANDOFF_VIEWS:-gds spef lef netlist sdc liberty}
logs=$out/logs
failed=()

for file in "$odb" $([[ " $views " == *" gds "* ]] && echo "$gds"); do
  if [[ ! -s $file ]]; then
    echo "HANDOFF FAIL: missing input $file"
    exit 1
  fi
done
rm -rf "$handoff"
mkdir -p "$handoff" "$logs"

# ---- one view --------------------------------------------------------------
# One view and its files
view() {
  local label=$1 name=$2 setting=$3
  shift 3
  local log=$logs/handoff_$label.log start=$SECONDS
  ISQ_HANDOFF_VIEW=$name ISQ_HANDOFF_ODB=$odb ISQ_HANDOFF_DIR=$handoff \
    ISQ_HANDOFF_CORNER=$setting ISQ_HANDOFF_MODE=$setting \
    openroad -no_init -no_splash -exit -threads "$ISQ_THREADS" "$root/flow/handoff.tcl" > "$log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] || grep -q '^\[ERROR' "$log"; then
    echo "HANDOFF FAIL $label: openroad exited with $status (see $log)"
    grep -m3 -E '^\[ERROR|^Error|handoff: .*(missing|fails|has no|lacks|holds)' "$log" | sed 's/^/    /'
    failed+=("$label")
  fi
  for file in "$@"; do
    if [[ ! -s $handoff/$file ]]; then
      echo "HANDOFF FAIL $label: $file is missing or empty"
      failed+=("$label")
    fi
  done
  grep -E '^handoff: [a-z]+: ' "$log" | sed 's/^/    /'
  echo "$label: $((SECONDS - start)) s"
}

# ---- views -----------------------------------------------------------------
for item in $views; do
  case $item in
    gds)
      cp "$gds" "$handoff/isq.gds"
      if [[ ! -s $handoff/isq.gds ]]; then
        echo "HANDOFF FAIL gds: isq.gds is missing or empty"
        failed+=(gds)
      fi ;;
    spef)    view spef spef "" isq_ss.spef isq_tt.spef isq_ff.spef ;;
    lef)     view lef lef "" isq.lef ;;
    netlist) view netlist netlist "" isq.v ;;
    sdc)
      view sdc_func sdc func isq_func.sdc
      view sdc_shift sdc shift isq_shift.sdc ;;
    liberty)
      view liberty_ss liberty ss isq_ss.lib
      view liberty_ff liberty ff isq_ff.lib
      view liberty_check models "" ;;
    *)
      echo "HANDOFF FAIL: no view named $item"
      failed+=("$item") ;;
  esac
done

ls -l "$handoff"
if [[ ${#failed[@]} -ne 0 ]]; then
  echo "HANDOFF FAIL: $(printf '%s\n' "${failed[@]}" | sort -u | tr '\n' ' ')"
  exit 1
fi
echo "HANDOFF PASS: $views in $handoff"
