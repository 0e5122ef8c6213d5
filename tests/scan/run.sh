#!/usr/bin/env bash
# usage: tests/scan/run.sh LEVEL NETLIST [MORE_NETLISTS...]
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 rsse_tile|rsse_top NETLIST [MORE_NETLISTS...]"
  exit 1
fi
level=$1
shift
netlists=("$@")
build=${SCAN_BUILD:-build/scan/$level}
seed=${SCAN_SEED:-1}

fail() {
  echo "SCAN FAIL $level: $*"
  exit 1
}

case $level in
  rsse_tile) defines=() ;;
  rsse_top) defines=(-DSCAN_TOP) ;;
  *) fail "unknown level $level" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$build"
mkdir -p "$build"

# CELL MODELS
# The standard cells come from the kit's Liberty; the clock gates, which
# read_liberty leaves out, from cells.v. The SRAM is the kit's model.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
yosys -q -l $build/cells.log -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "read_liberty failed, see $build/cells.log"
grep -q '^module sg13g2_sdfrbpq_1' $build/cells.v || fail "no scan register model in $build/cells.v"

# CHAINS
# The chains are traced in the netlist: their number, lengths, inversions
# and clocks set the testbench.
python3 tests/scan/chains.py --top $level --svh $build/chains.svh \
  --library $build/cells.v --library tests/scan/cells.v --library ${sram[0]} \
  "${netlists[@]}" 2>&1 | tee $build/chains.log
traced=${PIPESTATUS[0]}
[ -s $build/chains.svh ] || fail "chains not traced, see $build/chains.log"

# BUILD
start=$(date +%s)
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL "${defines[@]}" --x-initial unique -Irtl -I$build -Itests/scan \
  --Mdir $build/obj --top-module scan_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  rtl/rsse_pkg.sv tests/scan/scan_state_pkg.sv tests/scan/scan_sram_guard.sv tests/scan/scan_chain_check.sv \
  tests/scan/scan_tb.sv tests/scan/cells.v $build/cells.v "${sram[@]}" "${netlists[@]}" \
  > $build/build.log 2>&1 || fail "model does not compile, see $build/build.log"
built=$(date +%s)

# RUN
# Registers start from random values, which the flush must clear.
timeout 3600 $build/obj/Vscan_tb +verilator+seed+$seed +verilator+rand+reset+2 > $build/run.log 2>&1
status=$?
finished=$(date +%s)
cat $build/run.log
echo "build $((built - start)) s, run $((finished - built)) s, seed $seed"

if [ $status -eq 124 ]; then
  fail "time-out"
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' $build/run.log || grep -q '^FAIL' $build/run.log; then
  fail "simulation (exit $status), see $build/run.log"
fi
if [ $traced -ne 0 ]; then
  fail "chain trace, see $build/chains.log"
fi
echo "SCAN PASS $level"
