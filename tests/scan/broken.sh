#!/usr/bin/env bash
# usage: tests/scan/broken.sh LEVEL NETLIST [MORE_NETLISTS...] [-- CHAIN_PORT]
set -u
cd "$(dirname "$0")/../.."

level=$1
netlist=$2
shift 2
others=()
chain=scan_out
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    chain=$2
    break
  fi
  others+=("$1")
  shift
done
build=build/scan/broken_$level
mkdir -p $build

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $build/cells.v" > $build/cells.log 2>&1 || { echo "FAIL read_liberty"; exit 1; }

# The other netlists give the pins of the blocks that NETLIST instantiates.
libraries=(--library $build/cells.v --library tests/scan/cells.v
  --library $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v)
for other in "${others[@]}"; do
  libraries+=(--library "$other")
done

# BROKEN COPIES
# A chain cut or swapped, and an SRAM enabled in shift where NETLIST has
# SRAMs. Each copy must fail the scan test.
modes="cut swap"
if grep -q '^ *RM_IHPSG13_' $netlist; then
  modes="cut swap enable"
fi

failed=0
for mode in $modes; do
  copy=$build/$mode.v
  python3 -B tests/scan/break_chain.py --top $level --mode $mode --chain "$chain" "${libraries[@]}" \
    $netlist $copy || { echo "FAIL $mode: no copy made"; failed=1; continue; }
  SCAN_BUILD=$build/$mode bash tests/scan/run.sh $level $copy "${others[@]}" > $build/$mode.log 2>&1
  status=$?
  grep -E '^(FAIL|SCAN|SRAM|chain)' $build/$mode.log | head -n 14
  if [ $status -eq 0 ]; then
    echo "FAIL $mode: the scan test passes on the broken copy"
    failed=1
  else
    echo "PASS $mode: the scan test fails on the broken copy"
  fi
done
exit $failed
