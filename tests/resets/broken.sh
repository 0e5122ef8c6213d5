#!/usr/bin/env bash
# usage: tests/resets/broken.sh
set -u
cd "$(dirname "$0")/../.."

build=build/resets/broken
mkdir -p $build
failed=0

# BROKEN COPIES
# mode@reset cycles@cases@file@text@replacement. Each copy of the RTL, or the
# reset one cycle too short, must fail every case named: the script fails
# when one of them passes.
modes=(
  "short@5@transfer_a|transfer_b|transfer_ring_alone@@@"
  "sync_stage@6@transfer_a|traffic_core_alone|ring_first|power_up_high2_s6|power_up_high2_s7|power_up_high2_s8@rsse_reset_sync.sv@test_mode ? rst_n : stage2@test_mode ? rst_n : stage1"
  "taps_kept@6@traffic_core_alone@rsse_lms.sv@tap_x <= RESET_TAPS;@tap_x <= tap_x;"
  "row_collision@6@traffic_core_alone|frame_start_a@rsse_sample_delay.sv@assign read_address = write_address - 8'(DEPTH);@assign read_address = write_address;"
  "late_apply@6@frame_start_a|frame_start_b@rsse_config.sv@assign apply = pending_valid &@assign apply = pending_valid & ~request_arrival &"
  "early_snapshot@6@relock_a|relock_b|training_a|training_b@rsse_config.sv@.enable  (snapshot_due),@.enable  (request_arrival),"
)

for entry in "${modes[@]}"; do
  IFS='@' read -r mode cycles pattern file text replacement <<< "$entry"
  copy=$build/$mode
  rm -rf $copy
  mkdir -p $copy/rtl
  cp rtl/*.sv $copy/rtl/
  if [ -n "$file" ]; then
    TEXT="$text" REPLACEMENT="$replacement" python3 -c 'import os, sys; path = sys.argv[1]; body = open(path).read(); open(path, "w").write(body.replace(os.environ["TEXT"], os.environ["REPLACEMENT"], 1))' $copy/rtl/$file
    if cmp -s rtl/$file $copy/rtl/$file; then
      echo "FAIL $mode: $file unchanged, no copy made"
      failed=1
      continue
    fi
  fi
  bash tests/resets/run.sh $copy/rtl $copy $cycles "^($pattern)\$" > $copy/run.log 2>&1
  grep -E '^(PASS|FAIL)' $copy/run.log | cut -c1-150
  expected=$(echo "$pattern" | tr '|' '\n' | wc -l)
  caught=$(grep -c '^FAIL' $copy/run.log)
  if [ "$caught" -ne "$expected" ] || grep -q '^PASS' $copy/run.log; then
    echo "FAIL $mode: $caught of $expected cases fail on the broken copy"
    failed=1
  else
    echo "PASS $mode: all $expected cases fail on the broken copy"
  fi
done
exit $failed
