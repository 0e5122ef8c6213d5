#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

passed=0
failed=0
sources=(rtl/rsse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rsse_pkg.sv$') tb/rsse_tb.sv)

# kit models of the clock gate and the two-port SRAM
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  -v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)

for taps in 3 4 6; do
  case $taps in
    3) vectors=tests/cases/vectors ;;
    *) vectors=tests/cases/vectors_L$taps ;;
  esac
  build=build/fb_taps/L$taps
  mkdir -p "$build"
  result=PASS
  detail=""

  # BUILD
  if ! verilator --binary --timing -Wno-fatal -j 4 -DRSSE_FB_TAPS=$taps -Irtl \
       --Mdir "$build/obj" --top-module rsse_tb "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
    result=FAIL
    detail="build failed, see $build/build.log"
  fi

  # RUNS
  # every run of the folder at one ring phase, so a size fails on any run
  runs=0
  if [ $result = PASS ]; then
    for length in "$vectors"/*.len.hex; do
      if [ ! -e "$length" ]; then
        result=FAIL
        detail="no vectors in $vectors"
        break
      fi
      name=$(basename "$length" .len.hex)
      log="$build/$name.log"
      timeout 60 "$build/obj/Vrsse_tb" +test=$name +vectors=$vectors +period_ns=7.27 > "$log" 2>&1
      status=$?
      last=$(grep -v '^- ' "$log" | tail -n 1)
      runs=$((runs + 1))
      if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        result=FAIL
        detail="$detail $name"
      fi
    done
  fi

  echo "$result FB_TAPS=$taps ($runs runs of $vectors)${detail:+:$detail}"
  if [ $result = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
