#!/usr/bin/env bash
# ============================================================================
# demo_bad_checks.sh : show each flow check failing on broken input
# ============================================================================
set -uo pipefail

out=$1
root=${ISQ_ROOT:?}
demo=$out/demo
mkdir -p "$demo"

# Broken runs kept apart
export ISQ_OUT=$demo
floorplan=$out/2_floorplan.odb
placed=$out/3_1_global_place.odb
unexpected=0

# Check that must fail
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local output
  output=$("$root/scripts/run_check.sh" "$@" 2>&1)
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
    openroad -no_init -no_splash -exit "$root/scripts/break_db.tcl" > "$demo/break_$1.log" 2>&1 ||
    { echo "demo: could not build the broken database $1"; exit 1; }
}

# ---- constraints -----------------------------------------------------------
# Unmatched name
cp "$root/flow/isq_func.sdc" "$demo/unmatched.sdc"
echo 'set_output_delay {*}$core_edge -max 530 [get_ports kill_p9*]' >> "$demo/unmatched.sdc"
expect_failure unmatched_name "the SDC warns" constraints "$placed" func "$demo/unmatched.sdc"

# Kill outputs without delay
grep -v 'kill_out' "$root/flow/isq_func.sdc" > "$demo/unconstrained.sdc"
expect_failure unconstrained_endpoint "check_setup reports problems" constraints "$placed" func "$demo/unconstrained.sdc"

# ---- layout ----------------------------------------------------------------
break_db macro_overlap "$floorplan" "$demo/macro_overlap.odb"
expect_failure macro_overlap "overlaps" layout "$demo/macro_overlap.odb" fixed

break_db macro_outside "$floorplan" "$demo/macro_outside.odb"
expect_failure macro_outside "outside the core" layout "$demo/macro_outside.odb" fixed

break_db macro_off_grid "$floorplan" "$demo/macro_off_grid.odb"
expect_failure macro_off_grid "off the" layout "$demo/macro_off_grid.odb" fixed

break_db supply_open "$floorplan" "$demo/supply_open.odb"
expect_failure supply_open "supply pins not on their net" layout "$demo/supply_open.odb" fixed

# ---- targets ---------------------------------------------------------------
break_db pin_swap "$placed" "$demo/pin_swap.odb"
expect_failure pin_order "comes before" targets "$floorplan" "$demo/pin_swap.odb"

expect_failure missing_database "CHECK FAIL" layout "$demo/no_such.odb" fixed

if [[ $unexpected -ne 0 ]]; then
  echo "demo: a check passed a broken input"
  exit 1
fi
echo "demo: every check failed on its broken input"
