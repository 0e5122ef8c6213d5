#!/usr/bin/env bash
# usage: tests/resets/run.sh [RTL_DIR] [BUILD_DIR] [RESET_CYCLES] [CASE_PATTERN]
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${2:-build/resets}
cycles=${3:-6}
pattern=${4:-.}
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
sources=($rtl/rsse_pkg.sv $(ls $rtl/*.sv | grep -v '/rsse_pkg.sv$')
  tests/resets/reset_check_pkg.sv tests/resets/sram_check.sv tests/resets/functional_top.sv
  tests/resets/bench_clocks.sv)

# CASES
# bench|name|seed|arguments. clk rising edges and the changes of rst_n and
# the sample pins end on 5 ps, and no ring phase here puts a ring edge or a
# ring pin change there. Ring edges of phase 11119 end on 0 ps and meet a
# falling edge of clk every 14.54 us. The power_up_high0 runs start with
# rst_n low: a listed miss (signoff/pending).
cases=(
  "reset_tb|transfer_a|1|+case=transfer +ring_phase_ps=13"
  "reset_tb|transfer_b|2|+case=transfer +ring_phase_ps=21397"
  "reset_tb|transfer_ring_alone|3|+case=transfer +samples=0 +ring_phase_ps=7711"
  "reset_tb|traffic_core_alone|4|+case=traffic +epochs=40 +ring_phase_ps=30503"
  "reset_tb|ring_first|5|+case=ring_first +ring_phase_ps=11119"
  "reset_tb|power_up_high2_s6|6|+case=transfer +high=2 +offset_first=0 +offset_last=0 +ring_phase_ps=3331"
  "reset_tb|power_up_high2_s7|7|+case=transfer +high=2 +offset_first=0 +offset_last=0 +ring_phase_ps=17773"
  "reset_tb|power_up_high2_s8|8|+case=transfer +high=2 +offset_first=0 +offset_last=0 +ring_phase_ps=25001"
  "reset_tb|power_up_high0_s1|1|+case=transfer +high=0 +offset_first=0 +offset_last=0 +ring_phase_ps=13"
  "reset_tb|power_up_high0_s5|5|+case=transfer +high=0 +offset_first=0 +offset_last=0 +ring_phase_ps=11119"
  "reset_tb|power_up_high0_s6|6|+case=transfer +high=0 +offset_first=0 +offset_last=0 +ring_phase_ps=3331"
  "requests_tb|frame_start_a|1|+case=frame_start +ring_phase_ps=13"
  "requests_tb|frame_start_b|2|+case=frame_start +ring_phase_ps=21397"
  "requests_tb|relock_a|1|+case=relock +ring_phase_ps=13"
  "requests_tb|relock_b|2|+case=relock +ring_phase_ps=7711"
  "requests_tb|training_a|1|+case=training +ring_phase_ps=13"
  "requests_tb|training_b|2|+case=training +ring_phase_ps=30503"
)

# BUILD
# Every flop, latch and macro row starts from its own random value
# (+verilator+rand+reset+2). A bench whose cases the pattern leaves out is
# not built.
for bench in reset_tb requests_tb; do
  if ! printf '%s\n' "${cases[@]}" | grep "^$bench|" | cut -d'|' -f2 | grep -q -E "$pattern"; then
    continue
  fi
  rm -rf "$build/$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -I$rtl \
       --x-initial unique --x-assign unique \
       --Mdir "$build/$bench" --top-module $bench "${models[@]}" "${sources[@]}" tests/resets/$bench.sv \
       > "$build/$bench.build.log" 2>&1; then
    echo "FAIL build of $bench, see $build/$bench.build.log"
    failed=$((failed + 1))
  fi
done

# RUNS
for entry in "${cases[@]}"; do
  IFS='|' read -r bench name seed arguments <<< "$entry"
  if ! echo "$name" | grep -q -E "$pattern"; then
    continue
  fi
  log=$build/$name.log
  start=$(date +%s)
  timeout 600 "$build/$bench/V$bench" $arguments +min_cycles=$cycles \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [[ "$last" =~ ^(RESET|REQUESTS)\ PASS$ ]] && ! grep -q -E '%Error|Assertion failed' "$log"; then
    echo "PASS $name ($(( $(date +%s) - start )) s): $figures"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status): $(grep -m 1 -E 'ERROR|%Error' "$log" | cut -c1-160)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
