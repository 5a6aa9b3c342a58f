#!/usr/bin/env bash
# ============================================================================
# demo_eco_grt.sh : the ECO round on an incremental route that ends congested
# ============================================================================
# Runs flow/eco.tcl twice on copies of a routed build's inputs, with
# scripts/eco_congested.tcl as test input: once as it stood at commit BEFORE,
# whose plain end of the incremental route stops the stage on GRT-0116 or
# GRT-0232, and once as it stands, which must go on, save 5_4_eco_repair.odb
# and hand on the overflow for the late check global_route_overflow. The two
# runs go side by side. Each outcome that differs from this fails the demo.
# Needs a routed build, so it is kept out of CI.
set -uo pipefail

out=${1:?usage: demo_eco_grt.sh BUILD_FLOW_DIR [BEFORE_COMMIT]}
before_commit=${2:-9297baf}
root=${ISQ_ROOT:?}
threads=${ISQ_THREADS:-4}
demo=$out/demo_eco_grt
inputs=("$out/5_3_fill.odb" "$out/5_4_eco_before.spef" "$out/reports/5_2_route_summary.txt"
        "$out/reports/5_1_grt_summary.txt")
for file in "${inputs[@]}"; do
  if [[ ! -s $file ]]; then
    echo "DEMO FAIL eco_grt: missing input $file"
    exit 1
  fi
done
rm -rf "$demo"
failed=0

# One run of eco.tcl from the flow folder $2 into $demo/$1
run() {
  local name=$1 flow=$2 dir=$demo/$1
  mkdir -p "$dir/reports"
  cp "$out/5_3_fill.odb" "$out/5_4_eco_before.spef" "$dir/"
  cp "$out/reports/5_2_route_summary.txt" "$out/reports/5_1_grt_summary.txt" "$dir/reports/"
  printf 'source %s\nsource %s\n' "$root/scripts/eco_congested.tcl" "$flow/eco.tcl" > "$dir/run.tcl"
  ISQ_ROOT=$root ISQ_OUT=$dir ISQ_THREADS=$threads \
    openroad -no_init -no_splash -exit -threads "$threads" "$dir/run.tcl" > "$dir/eco.log" 2>&1
  echo $? > "$dir/status"
}

# ---- before ----------------------------------------------------------------
old_flow=$demo/flow_$before_commit
mkdir -p "$old_flow"
cp "$root"/flow/* "$old_flow/"
if ! git -C "$root" show "$before_commit:flow/eco.tcl" > "$old_flow/eco.tcl"; then
  echo "DEMO FAIL eco_grt: no flow/eco.tcl at $before_commit"
  exit 1
fi
run before "$old_flow" &
run after "$root/flow" &
wait
status=$(< "$demo/before/status")
if [[ $status -ne 0 ]] && grep -q -E 'GRT-0116|GRT-0232' "$demo/before/eco.log" \
   && [[ ! -e $demo/before/5_4_eco_repair.odb ]]; then
  echo "DEMO PASS eco_grt before ($before_commit): the stage stops, exit $status, $(grep -m1 -o -E 'GRT-(0116|0232)' "$demo/before/eco.log")"
else
  echo "DEMO FAIL eco_grt before ($before_commit): exit $status, the stage did not stop on GRT-0116 or GRT-0232"
  failed=1
fi

# ---- after -----------------------------------------------------------------
status=$(< "$demo/after/status")
handover=$demo/after/reports/5_4_eco_repair.tcl
overflow=$( [[ -f $handover ]] && sed -n -E 's/^set overflow ([0-9]+)$/\1/p' "$handover")
if [[ $status -eq 0 && -s $demo/after/5_4_eco_repair.odb && $overflow =~ ^[0-9]+$ ]] \
   && grep -q -E 'GRT-0116|GRT-0232' "$demo/after/eco.log"; then
  echo "DEMO PASS eco_grt after: the stage goes on past $(grep -m1 -o -E 'GRT-(0116|0232)' "$demo/after/eco.log"), saves 5_4_eco_repair.odb and hands on overflow $overflow"
  grep -E '^global_route: (MISS|total overflow)' "$demo/after/eco.log" | sed 's/^/    /'
else
  echo "DEMO FAIL eco_grt after: exit $status, overflow '${overflow}', 5_4_eco_repair.odb $([[ -s $demo/after/5_4_eco_repair.odb ]] && echo saved || echo missing)"
  failed=1
fi
exit $failed
