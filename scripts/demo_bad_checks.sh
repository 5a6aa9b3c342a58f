#!/usr/bin/env bash
# ============================================================================
# demo_bad_checks.sh : show each flow check failing on broken input
# ============================================================================
set -uo pipefail

out=$1
root=${ISQ_ROOT:?}
demo=$out/demo
rm -rf "$demo"
mkdir -p "$demo"
floorplan=$out/2_floorplan.odb
placed=$out/3_1_global_place.odb

# Check that must fail
# Each case runs in a folder of its own and writes its verdict there, because
# the cases run side by side and the checks write logs and library copies
# under ISQ_OUT.
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local output status
  output=$(ISQ_OUT=$demo/$name "$root/scripts/run_check.sh" "$@" 2>&1)
  status=$?
  if [[ $status -ne 0 ]] && grep -q -- "$expected" <<< "$output"; then
    echo "demo $name: failed as it should: $(grep -m1 -- "$expected" <<< "$output")"
  else
    echo "demo $name: NOT caught (status $status)"
    echo "$output" | sed 's/^/    /'
    touch "$demo/$name/missed"
  fi
}

# Broken copy of a database
break_db() {
  local folder=$demo/$1
  ISQ_OUT=$folder ISQ_BREAK=$2 ISQ_BREAK_IN=$3 ISQ_BREAK_OUT=$folder/$2.odb \
    openroad -no_init -no_splash -exit "$root/scripts/break_db.tcl" > "$folder/break.log" 2>&1
}

# One case: an optional broken database, then the check
run_case() {
  local name=$1 broken=$2 source=$3
  shift 3
  mkdir -p "$demo/$name"
  if [[ $broken != - ]] && ! break_db "$name" "$broken" "$source"; then
    echo "demo $name: could not build the broken database $broken"
    touch "$demo/$name/missed"
    return
  fi
  expect_failure "$name" "$@" > "$demo/$name/verdict.txt"
}

# ---- constraints -----------------------------------------------------------
mkdir -p "$demo/sdc"
cp "$root/flow/isq_func.sdc" "$demo/sdc/unmatched.sdc"
echo 'set_output_delay {*}$core_edge -max 530 [get_ports kill_p9*]' >> "$demo/sdc/unmatched.sdc"
grep -v 'kill_out' "$root/flow/isq_func.sdc" > "$demo/sdc/unconstrained.sdc"

cases=(unmatched_name unconstrained_endpoint macro_overlap macro_outside macro_off_grid
       supply_open pin_order missing_database)
run_case unmatched_name - - "the SDC warns" constraints "$placed" func "$demo/sdc/unmatched.sdc" &
run_case unconstrained_endpoint - - "check_setup reports problems" \
  constraints "$placed" func "$demo/sdc/unconstrained.sdc" &

# ---- layout ----------------------------------------------------------------
run_case macro_overlap macro_overlap "$floorplan" "overlaps" \
  layout "$demo/macro_overlap/macro_overlap.odb" fixed &
run_case macro_outside macro_outside "$floorplan" "outside the core" \
  layout "$demo/macro_outside/macro_outside.odb" fixed &
run_case macro_off_grid macro_off_grid "$floorplan" "off the" \
  layout "$demo/macro_off_grid/macro_off_grid.odb" fixed &
run_case supply_open supply_open "$floorplan" "supply pins not on their net" \
  layout "$demo/supply_open/supply_open.odb" fixed &

# ---- targets ---------------------------------------------------------------
run_case pin_order pin_swap "$placed" "comes before" \
  targets "$floorplan" "$demo/pin_order/pin_swap.odb" &
run_case missing_database - - "CHECK FAIL" layout "$demo/no_such.odb" fixed &
wait

# ---- global-route overflow -------------------------------------------------
# Stage summaries written here; the check reads only the overflow line.
grt=$demo/global_route
mkdir -p "$grt"
printf 'isq 5_1_grt\n\noverflow                            9\n' > "$grt/overflow.txt"
printf 'isq 5_1_grt\n\nantenna_nets                        0\n' > "$grt/no_figure.txt"
printf 'isq 5_1_grt\n\noverflow                           n/a\n' > "$grt/unparsed.txt"
printf 'isq 5_1_grt\n\noverflow                            0\n' > "$grt/clean.txt"
grt_case() {
  local name=$1 expected=$2 input=$3 output status
  output=$("$root/scripts/check_grt.sh" "$input" 2>&1)
  status=$?
  if [[ $status -ne 0 ]] && grep -q -- "$expected" <<< "$output"; then
    echo "demo grt_$name: failed as it should: $output"
  else
    echo "demo grt_$name: NOT caught (status $status): $output"
    unexpected_grt=1
  fi
}
unexpected_grt=0
grt_case overflow "overflow 9 after the repair" "$grt/overflow.txt"
grt_case no_figure "no single overflow figure" "$grt/no_figure.txt"
grt_case unparsed "no single overflow figure" "$grt/unparsed.txt"
grt_case missing "missing input" "$grt/no_such.txt"
# The clean summary must pass, or the cases above show nothing
if "$root/scripts/check_grt.sh" "$grt/clean.txt"; then
  echo "demo grt_clean: passed as it should"
else
  echo "demo grt_clean: a clean summary failed"
  unexpected_grt=1
fi

# ---- verdict ---------------------------------------------------------------
unexpected=$unexpected_grt
for name in "${cases[@]}"; do
  if [[ -f $demo/$name/verdict.txt ]]; then
    cat "$demo/$name/verdict.txt"
  else
    echo "demo $name: no verdict"
    unexpected=1
  fi
  if [[ -f $demo/$name/missed ]]; then unexpected=1; fi
done
if [[ $unexpected -ne 0 ]]; then
  echo "demo: a check passed a broken input"
  exit 1
fi
echo "demo: every check failed on its broken input"
