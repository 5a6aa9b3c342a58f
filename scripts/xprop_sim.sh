#!/usr/bin/env bash
# ============================================================================
# xprop_sim.sh : four-state reset simulation of the RTL in Icarus
# ============================================================================
set -uo pipefail

root=${ISQ_ROOT:?}
out=${ISQ_OUT:?}/xprop
bench=${ISQ_XPROP_BENCH:-$root/tb/isq_xprop_tb.sv}
scenarios=${ISQ_XPROP_RESETS:-both core ring}
mkdir -p "$out"

# ---- sources ---------------------------------------------------------------
# Whole rtl folder override
rtl_dir=${ISQ_RTL_DIR:-}
files=()
for file in $(python3 "$root/scripts/rtl_files.py"); do
  if [[ -n $rtl_dir ]]; then
    files+=("$rtl_dir/$(basename "$file")")
  else
    files+=("$file")
  fi
done
models=("$root"/models/*.v)
missing=0
for file in "${files[@]}" "$bench" "${models[@]}"; do
  if [[ ! -f $file ]]; then
    echo "CHECK FAIL xprop: missing input $file"
    missing=1
  fi
done
[[ $missing -eq 0 ]] || exit 1

packages=()
for file in "${files[@]}"; do
  grep -q -E '^[[:space:]]*package[[:space:]]' "$file" && packages+=("$file")
done
if [[ ${#packages[@]} -eq 0 ]]; then
  echo "CHECK FAIL xprop: no package among the RTL files"
  exit 1
fi

# ---- elaboration -----------------------------------------------------------
# Yosys reads the RTL with the synthesis slang options and writes it back
# after proc, because Icarus cannot parse parts of it. The model is then
# Yosys's behavioural rewrite, where a multiplexer stays a ?: and merges its
# inputs on an X select.
blackboxes=()
for name in $(sed -n -E 's/^[[:space:]]*module[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\1/p' "${models[@]}"); do
  blackboxes+=(--blackboxed-module "$name")
done
model=$out/isq_behavioural.v
log=$out/yosys.log
rm -f "$model"
yosys -q -l "$log" -p "
  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top isq \
    ${files[*]} ${models[*]} ${blackboxes[*]}
  setattr -unset init
  hierarchy -check -top isq
  proc
  opt_clean
  check -assert
  write_verilog -noattr $model" > /dev/null 2>&1
status=$?
if [[ $status -ne 0 || ! -s $model ]]; then
  echo "CHECK FAIL xprop: yosys exited with $status (see $log)"
  grep -E -i 'error|warning' "$log" | head -5
  exit 1
fi

# ---- compile ---------------------------------------------------------------
# Package read again; any message fails the check.
log=$out/compile.log
iverilog -g2012 -o "$out/xprop.vvp" -s isq_xprop_tb "${packages[@]}" "$model" "${models[@]}" "$bench" > "$log" 2>&1
status=$?
if [[ $status -ne 0 || -s $log ]]; then
  echo "CHECK FAIL xprop: iverilog exited with $status (see $log)"
  sort -u "$log" | head -10
  exit 1
fi

# ---- scenarios -------------------------------------------------------------
failed=0
for reset in $scenarios; do
  log=$out/xprop_$reset.log
  start=$SECONDS
  timeout 600 vvp -n "$out/xprop.vvp" +reset="$reset" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  unparsed=$(grep -v -E '^XPROP |: \$finish called at [0-9]+' "$log")
  verdict=$(grep -E "^XPROP (PASS|FAIL) reset=$reset" "$log")
  summary=$(grep -E "^XPROP reset=$reset:" "$log")

  # Traffic behind a pass
  flow=""
  pattern='([0-9]+) clk samples, ([0-9]+) ring_clk samples, ([0-9]+) ops dispatched, ([0-9]+) issues, ([0-9]+) kill bits, ([0-9]+) ring answers'
  if [[ $summary =~ $pattern ]]; then
    core_samples=${BASH_REMATCH[1]}
    ring_samples=${BASH_REMATCH[2]}
    dispatched=${BASH_REMATCH[3]}
    issues=${BASH_REMATCH[4]}
    answers=${BASH_REMATCH[6]}
    if [[ $reset != ring ]] && (( core_samples == 0 || dispatched == 0 || issues == 0 )); then
      flow="no core traffic"
    elif [[ $reset != core ]] && (( ring_samples == 0 || answers == 0 )); then
      flow="no ring traffic"
    fi
  else
    flow="no traffic summary"
  fi

  if [[ $status -ne 0 ]]; then
    echo "CHECK FAIL xprop_$reset: vvp exited with $status after $seconds s (see $log)"
    failed=1
  elif [[ -n $unparsed ]]; then
    echo "CHECK FAIL xprop_$reset: unexpected simulator output (see $log)"
    echo "$unparsed" | head -5
    failed=1
  elif [[ -z $verdict ]]; then
    echo "CHECK FAIL xprop_$reset: no verdict in $log"
    failed=1
  elif [[ $verdict == "XPROP PASS"* && -n $flow ]]; then
    echo "CHECK FAIL xprop_$reset: $flow ($seconds s, see $log)"
    failed=1
  elif [[ $verdict == "XPROP PASS"* ]]; then
    echo "CHECK PASS xprop_$reset (${summary#XPROP reset=$reset: }, $seconds s)"
  else
    echo "CHECK FAIL xprop_$reset: ${verdict#XPROP FAIL reset=$reset: } ($seconds s, see $log)"
    { grep -E '^XPROP count' "$log"; grep -v -E '^XPROP (count|reset=|FAIL|PASS)' "$log" | head -3; } | sed 's/^/    /'
    failed=1
  fi
done
exit $failed
