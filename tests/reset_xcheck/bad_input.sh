#!/bin/sh
# The reset check must fail on RTL whose bin_valid flop has lost its reset
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

cp -r "$root/rtl/." "$copy/"
sed -i '/^      bin_valid  <= 1.b0;$/d' "$copy/top/record_merge.sv"
if cmp -s "$root/rtl/top/record_merge.sv" "$copy/top/record_merge.sv"; then
  echo "reset_xcheck bad input: the reset of bin_valid was not found" >&2
  exit 1
fi

if RTL_DIR="$copy" BUILD_DIR="$root/build/reset_xcheck_bad" sh "$here/run.sh" > "$copy/log" 2>&1; then
  cat "$copy/log"
  echo "reset_xcheck bad input: the check passed on RTL without the reset of bin_valid" >&2
  exit 1
fi
if ! grep -q "XCHECK.*bin_valid" "$copy/log"; then
  cat "$copy/log"
  echo "reset_xcheck bad input: the check failed for another reason" >&2
  exit 1
fi
echo "reset_xcheck bad input: failed as it must"
