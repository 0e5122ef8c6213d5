#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [RTL_DIR] [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${2:-build/xcheck}
mkdir -p "$build"
passed=0
failed=0

# kit models: cells with their primitives, the SRAM wrapper and its core
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
sources=($rtl/rsse_pkg.sv $(ls $rtl/*.sv | grep -v '/rsse_pkg.sv$'))

# BUILD
# Icarus skips the cell models' timing checks with a warning each, so only
# errors are kept.
# Icarus can exit 0 after elaboration errors, so the log and the output file are read too.
rm -f $build/xcheck.vvp
iverilog -g2012 -o $build/xcheck.vvp -s xcheck_tb \
     "${sources[@]}" tests/xcheck/xcheck_tb.sv "${models[@]}" > $build/build.log 2>&1
built=$?
if [ $built -ne 0 ] || [ ! -s $build/xcheck.vvp ] || grep -q "error(s) during elaboration" $build/build.log; then
  grep -i error $build/build.log | head -n 20
  echo "FAIL build, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# Every control output must stay known through the output fill (224 cycles)
# and into traffic, so 300 cycles follow each reset. The first case resets
# from an unknown start and again in mid-stream once results leave; the
# second bypasses the reset synchronisers. The cases run side by side.
cases=(
  "mid_reset|+cycles=600 +mid_reset=300"
  "test_mode|+cycles=300 +test_mode=1"
)

for entry in "${cases[@]}"; do
  name=${entry%%|*}
  arguments=${entry#*|}
  rm -f $build/$name.status
  (
    timeout 600 vvp -n $build/xcheck.vvp $arguments > $build/$name.log 2>&1
    echo $? > $build/$name.status
  ) &
done
wait

for entry in "${cases[@]}"; do
  name=${entry%%|*}
  log=$build/$name.log
  status=$(cat $build/$name.status)
  if [ "$status" = 0 ] && grep -q '^PASS' $log; then
    echo "PASS $name: $(grep '^PASS' $log | cut -d' ' -f2-)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status): $(grep '^FAIL' $log | cut -d' ' -f2-); first: $(grep -m 1 unknown $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
