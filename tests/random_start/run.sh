#!/usr/bin/env bash
# usage: tests/random_start/run.sh [RTL_DIR] [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${2:-build/random_start}
mkdir -p "$build"
passed=0
failed=0

# kit models of the clock gate and the two-port SRAM
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
sources=($rtl/rsse_pkg.sv $(ls $rtl/*.sv | grep -v '/rsse_pkg.sv$') tb/rsse_tb.sv)

# BUILD
# Unique initial values let +verilator+rand+reset+2 give every flop, latch
# and macro row its own random power-up state.
rm -rf "$build/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -I$rtl \
     --x-initial unique --x-assign unique \
     --Mdir "$build/obj" --top-module rsse_tb "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
for test in reset workload; do
  for seed in 1 2 3 4 5 6 7 8 9 10; do
    name=$test.seed$seed
    log=$build/$name.log
    timeout 60 "$build/obj/Vrsse_tb" +test=$test +period_ns=7.27 \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      passed=$((passed + 1))
    else
      echo "FAIL $name (exit $status): $(grep -m 1 -E 'ERROR|%Error' "$log" | cut -c1-120)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
