#!/usr/bin/env bash
# ============================================================================
# lockstep_sim.sh : RTL against a netlist, cycle by cycle in Icarus
# ============================================================================
# Stands in for the sign-off command's rtl check where that check cannot
# serve (see signoff/pending): the RTL and the given netlist run side by side
# in tb/isq_lockstep_tb.sv on the same random inputs, with scan_en and
# test_mode at 0, and every output is compared in every cycle. It is a
# simulation over ISQ_LOCKSTEP_CYCLES cycles for each of ISQ_LOCKSTEP_SEEDS,
# not a proof.
#
#   ISQ_ROOT=. ISQ_OUT=build/flow scripts/lockstep_sim.sh build/flow/6_final.v
set -uo pipefail

netlist=${1:-}
root=${ISQ_ROOT:?}
out=${ISQ_OUT:?}/lockstep
bench=$root/tb/isq_lockstep_tb.sv
kit_libs=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
cycles=${ISQ_LOCKSTEP_CYCLES:-5000}
seeds=${ISQ_LOCKSTEP_SEEDS:-1 2}
mkdir -p "$out"
label="lockstep $(basename "$netlist")"

# ---- inputs ----------------------------------------------------------------
files=($(python3 "$root/scripts/rtl_files.py"))
models=("$root"/models/*.v)
missing=0
if [[ -z $netlist ]]; then
  echo "CHECK FAIL lockstep: no netlist given"
  exit 1
fi
for file in "$netlist" "$bench" "${files[@]}" "${models[@]}"; do
  if [[ ! -f $file || ! -r $file ]]; then
    echo "CHECK FAIL $label: missing input $file"
    missing=1
  fi
done
[[ $missing -eq 0 && ${#files[@]} -gt 0 ]] || exit 1

packages=()
for file in "${files[@]}"; do
  grep -q -E '^[[:space:]]*package[[:space:]]' "$file" && packages+=("$file")
done
if [[ ${#packages[@]} -eq 0 ]]; then
  echo "CHECK FAIL $label: no package among the RTL files"
  exit 1
fi

# ---- both sides through Yosys ----------------------------------------------
# Icarus cannot parse parts of the RTL, so Yosys reads it with the slang
# options of synthesis. The netlist's cells take their functions from the
# kit's Liberty, as in a gate-level simulation without delays. Both sides are
# flattened and every flip-flop and latch gets a zero start (zinit -all), so
# that registers without a reset start alike; the macros and the clock gate
# stay as instances of the models in models/, whose memories the copies below
# start at zero.
blackboxes=()
for name in $(sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' "${models[@]}"); do
  blackboxes+=(--blackboxed-module "$name")
done
libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$kit_libs"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      [[ -f $lib ]] && libs+=("$lib")
    done
  done
done
if [[ ${#libs[@]} -ne 10 ]]; then
  echo "CHECK FAIL $label: expected ten SS Liberty files, found ${#libs[@]}"
  exit 1
fi

rtl_model=$out/isq_rtl.v
log=$out/yosys_rtl.log
rm -f "$rtl_model"
yosys -q -l "$log" -p "
  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top isq \
    ${files[*]} ${models[*]} ${blackboxes[*]}
  setattr -unset init
  hierarchy -check -top isq
  proc
  flatten
  opt_clean
  zinit -all
  check -assert
  write_verilog -noattr $rtl_model" > /dev/null 2>&1
status=$?
if [[ $status -ne 0 || ! -s $rtl_model ]]; then
  echo "CHECK FAIL $label: yosys exited with $status on the RTL (see $log)"
  grep -E -i 'error' "$log" | head -5 | sed 's/^/    /'
  exit 1
fi

gate_model=$out/isq_netlist.v
log=$out/yosys_netlist.log
rm -f "$gate_model"
lib_reads=""
for lib in "${libs[@]}"; do
  lib_reads+="read_liberty -nooverwrite -ignore_miss_func $lib; "
done
yosys -q -l "$log" -p "
  read_verilog -lib ${models[*]}
  $lib_reads
  read_verilog $netlist
  hierarchy -check -top isq
  flatten
  opt_clean
  zinit -all
  rename isq isq_netlist
  check -assert
  write_verilog -noattr $gate_model" > /dev/null 2>&1
status=$?
if [[ $status -ne 0 || ! -s $gate_model ]]; then
  echo "CHECK FAIL $label: yosys exited with $status on the netlist (see $log)"
  grep -E -i 'error' "$log" | head -5 | sed 's/^/    /'
  exit 1
fi
modules=$(grep -c -E '^module ' "$gate_model")
if ! grep -q -E '^module isq_netlist\(' "$gate_model" || [[ $modules -ne 1 ]]; then
  echo "CHECK FAIL $label: expected the one module isq_netlist in $gate_model, found $modules modules"
  exit 1
fi

# ---- models with zero memories ---------------------------------------------
model_copies=()
for model in "${models[@]}"; do
  copy=$out/$(basename "$model")
  python3 - "$model" "$copy" <<'EOF2' || { echo "CHECK FAIL $label: cannot prepare $model"; exit 1; }
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
found = re.search(r"^(\s*)reg\s*\[\d+:0\]\s*mem\s*\[0:(\d+)\];\n", text, re.M)
if found:
    words = int(found.group(2))
    start = (f"{found.group(1)}initial begin : zero_start\n"
             f"{found.group(1)}  integer word;\n"
             f"{found.group(1)}  for (word = 0; word <= {words}; word = word + 1) mem[word] = 0;\n"
             f"{found.group(1)}  rdata_out = 0;\n"
             f"{found.group(1)}end\n")
    text = text[:found.end()] + start + text[found.end():]
elif "fakeregfile" in source:
    sys.exit(f"no memory array found in {source}")
open(target, "w").write(text)
EOF2
  model_copies+=("$copy")
done

# ---- compile ---------------------------------------------------------------
log=$out/compile.log
start=$SECONDS
printf '`timescale 1ns/1ps\n' > "$out/timescale.v"
iverilog -g2012 -o "$out/lockstep.vvp" -s isq_lockstep_tb "$out/timescale.v" "${packages[@]}" \
  "$rtl_model" "$gate_model" "${model_copies[@]}" "$bench" > "$log" 2>&1
status=$?
if [[ $status -ne 0 || -s $log ]]; then
  echo "CHECK FAIL $label: iverilog exited with $status (see $log)"
  head -5 "$log" | sed 's/^/    /'
  exit 1
fi
compile_seconds=$((SECONDS - start))

# ---- runs ------------------------------------------------------------------
# The seeds run side by side, each in its own simulator.
failed=0
start=$SECONDS
declare -A pids
for seed in $seeds; do
  timeout 3600 vvp -n "$out/lockstep.vvp" +seed="$seed" +cycles="$cycles" > "$out/lockstep_seed$seed.log" 2>&1 &
  pids[$seed]=$!
done
for seed in $seeds; do
  log=$out/lockstep_seed$seed.log
  wait "${pids[$seed]}"
  status=$?
  seconds=$((SECONDS - start))
  unparsed=$(grep -v -E '^LOCKSTEP (seed|progress|mismatch|unknown|activity|port|PASS|FAIL) |: \$finish called at [0-9]+' "$log")
  verdict=$(grep -E '^LOCKSTEP (PASS|FAIL)' "$log" | tail -1)
  activity=$(grep -E '^LOCKSTEP activity' "$log")
  name="$label seed $seed"

  # traffic behind a pass
  traffic=""
  if [[ $activity =~ issues\ ([0-9]+)\ ring\ answers\ ([0-9]+) ]]; then
    (( BASH_REMATCH[1] > 0 )) || traffic="no issue in $cycles cycles"
    (( BASH_REMATCH[2] > 0 )) || traffic="no ring answer in $cycles cycles"
  else
    traffic="no activity line"
  fi

  if [[ $status -ne 0 ]]; then
    echo "CHECK FAIL $name: vvp exited with $status after $seconds s (see $log)"
    failed=1
  elif [[ -n $unparsed ]]; then
    echo "CHECK FAIL $name: unexpected simulator output (see $log)"
    echo "$unparsed" | head -5 | sed 's/^/    /'
    failed=1
  elif [[ $verdict == "LOCKSTEP PASS cycles $cycles" && -n $traffic ]]; then
    echo "CHECK FAIL $name: $traffic ($seconds s, see $log)"
    failed=1
  elif [[ $verdict == "LOCKSTEP PASS cycles $cycles" ]]; then
    echo "CHECK PASS $name ($cycles cycles, ${activity#LOCKSTEP activity }, $seconds s)"
  else
    echo "CHECK FAIL $name: ${verdict:-no verdict in $log} ($seconds s)"
    grep -E '^LOCKSTEP mismatch' "$log" | head -5 | sed 's/^/    /'
    failed=1
  fi
done
echo "lockstep: compile $compile_seconds s"
exit $failed
