#!/bin/sh
# The test description must refuse a lane whose chain skips a register
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
lane_db=${TEST_LANE_DB:-$root/build/lane/results/sky130hd/lane/base/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

BREAK_DB="$lane_db" BREAK_OUT="$work/lane.odb" BREAK_FAULT=skip \
  openroad -exit -no_splash -no_init "$root/tests/scan_shift/break_chain.tcl" > "$work/break.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^FAULT" "$work/break.log"; then
  tail -3 "$work/break.log"
  echo "test_description bad input: cannot break the lane's chain" >&2
  exit 2
fi
grep "^FAULT" "$work/break.log"

TEST_OUT="$work/out" TEST_LANE_DB="$work/lane.odb" \
  openroad -exit -no_splash -no_init "$root/scripts/test_description.tcl" > "$work/describe.log" 2>&1
code=$?
if [ $code -ne 1 ] || ! grep -q "^FAIL  lane: the chain from scan_in" "$work/describe.log"; then
  cat "$work/describe.log"
  echo "test_description bad input: a broken lane chain gave exit $code, not 1" >&2
  exit 1
fi
grep "^FAIL" "$work/describe.log"
echo "test_description bad input: failed as it must"
