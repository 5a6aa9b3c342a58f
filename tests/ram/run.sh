#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the RAM and clock wrapper testbenches
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ramtest
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# ---- helpers ---------------------------------------------------------------
record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# A run passes when the simulator exits 0 and the bench reports no failure.
judge() {
  local log=$1
  local status=$2
  [ "$status" -eq 0 ] && grep -Eq ': [1-9][0-9]* passed, 0 failed$' "$log"
}

# A mutant run passes when it builds, exits non-zero and reports failures.
judge_mutant() {
  local log=$1
  local status=$2
  [ "$status" -ne 0 ] && grep -Eq ': [0-9]+ passed, [1-9][0-9]* failed$' "$log"
}

verilator_build() {
  local name=$1
  local top=$2
  shift 2
  rm -rf "$out/$name"
  verilator --binary --timing -j 2 --timescale 1ns/1ps \
    -Mdir "$out/$name" --top-module "$top" -o sim "$@" \
    > "$out/$name.build.log" 2>&1
}

icarus_build() {
  local name=$1
  local top=$2
  shift 2
  iverilog -g2012 -o "$out/$name.vvp" -s "$top" "$@" > "$out/$name.build.log" 2>&1
}

run_bench() {
  local name=$1
  local command=$2
  local status
  $command > "$out/$name.log" 2>&1
  status=$?
  grep -E ' passed, ' "$out/$name.log"
  judge "$out/$name.log" "$status"
  record $? "$name"
}

rtt_files="tests/ram/isq_rtt_ram_tb.sv rtl/isq_rtt_ram.sv"
wheel_files="tests/ram/isq_wheel_ram_tb.sv rtl/isq_wheel_ram.sv models/fakeregfile_64x64.v models/fakeregfile_128x64.v"
icg_files="tests/ram/isq_icg_tb.sv rtl/isq_icg.sv models/ICGx1_ASAP7_75t_L.v"
sync_files="tests/ram/isq_sync2_tb.sv rtl/isq_sync2.sv"

# ---- Verilator ---------------------------------------------------------------
if verilator_build rtt isq_rtt_ram_tb $rtt_files models/fakeregfile_32x46.v; then
  run_bench rtt "$out/rtt/sim"
else
  record 1 "rtt (build, see $out/rtt.build.log)"
fi

for depth in 48 64 128; do
  if verilator_build "wheel_$depth" isq_wheel_ram_tb -GDEPTH=$depth $wheel_files; then
    run_bench "wheel_$depth" "$out/wheel_$depth/sim"
  else
    record 1 "wheel_$depth (build, see $out/wheel_$depth.build.log)"
  fi
done

# The clock gate model is a latch on purpose.
if verilator_build icg isq_icg_tb -Wno-LATCH $icg_files; then
  run_bench icg "$out/icg/sim"
else
  record 1 "icg (build, see $out/icg.build.log)"
fi

if verilator_build sync2 isq_sync2_tb $sync_files; then
  run_bench sync2 "$out/sync2/sim"
else
  record 1 "sync2 (build, see $out/sync2.build.log)"
fi

# ---- Icarus ------------------------------------------------------------------
if icarus_build rtt_icarus isq_rtt_ram_tb $rtt_files models/fakeregfile_32x46.v; then
  run_bench rtt_icarus "vvp -n $out/rtt_icarus.vvp"
else
  record 1 "rtt_icarus (build, see $out/rtt_icarus.build.log)"
fi

if icarus_build wheel_64_icarus isq_wheel_ram_tb -P isq_wheel_ram_tb.DEPTH=64 $wheel_files; then
  run_bench wheel_64_icarus "vvp -n $out/wheel_64_icarus.vvp"
else
  record 1 "wheel_64_icarus (build, see $out/wheel_64_icarus.build.log)"
fi

# ---- mutants that the table bench must catch ---------------------------------
# Each copy of the model breaks one rule. The sed edit is checked, so a model
# change that defeats it fails here instead of passing a clean copy.
mutate() {
  local name=$1
  local edit=$2
  mkdir -p "$out/$name"
  sed "$edit" models/fakeregfile_32x46.v > "$out/$name/fakeregfile_32x46.v"
  ! cmp -s models/fakeregfile_32x46.v "$out/$name/fakeregfile_32x46.v"
}

check_mutant() {
  local name=$1
  local edit=$2
  if ! mutate "${name}_src" "$edit"; then
    record 1 "$name (edit did not apply)"
  elif ! verilator_build "$name" isq_rtt_ram_tb $rtt_files "$out/${name}_src/fakeregfile_32x46.v"; then
    record 1 "$name (build, see $out/$name.build.log)"
  else
    local status
    "$out/$name/sim" > "$out/$name.log" 2>&1
    status=$?
    grep -E ' passed, ' "$out/$name.log" | sed 's/^/  mutant /'
    judge_mutant "$out/$name.log" "$status"
    record $? "$name caught"
  fi
}

check_mutant mutant_read_new \
  's/rdata_out <= mem\[raddr_in\];/rdata_out <= (wen_in \&\& waddr_in == raddr_in) ? ((mem[raddr_in] \& ~wmask_in) | (wdata_in \& wmask_in)) : mem[raddr_in];/'

check_mutant mutant_mask_ignored \
  's/mem\[waddr_in\] <= (mem\[waddr_in\] & ~wmask_in) | (wdata_in & wmask_in);/mem[waddr_in] <= wdata_in;/'

echo "ram: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
