#!/bin/sh
# The reset crossing test must fail on RTL whose registers sample the other domain's reset unsynchronized
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

mkdir "$copy/rtl"
cp -r "$root/rtl/." "$copy/rtl/"
if ! (cd "$copy" && patch -s -p1 < "$here/unsynchronized_views.patch"); then
  echo "reset_crossing bad input: the patch does not apply to the RTL" >&2
  exit 1
fi

if RTL_DIR="$copy/rtl" BUILD_DIR="$root/build/reset_crossing_bad" sh "$here/run.sh" > "$copy/log" 2>&1; then
  cat "$copy/log"
  echo "reset_crossing bad input: the test passed on RTL without the synchronizers" >&2
  exit 1
fi
if ! grep -q "hub_ready still low" "$copy/log" || ! grep -q "BIST_STATUS reads 00000000 after rst_n" "$copy/log"; then
  cat "$copy/log"
  echo "reset_crossing bad input: the test failed for another reason" >&2
  exit 1
fi
grep "registers sample" "$copy/log" | cut -c1-120
echo "reset_crossing bad input: failed as it must"
