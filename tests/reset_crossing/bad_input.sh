#!/bin/sh
# The reset crossing test must fail on each bad input: RTL whose registers sample
# the other domain's reset unsynchronized, and RTL whose APB registers act on the
# core's held data at the edge where an acknowledge or an end of test arrives
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

# patch, then every message that the failure must show
bad_input() {
  patch_file=$1
  shift
  rm -rf "$copy/rtl"
  mkdir "$copy/rtl"
  cp -r "$root/rtl/." "$copy/rtl/"
  if ! (cd "$copy" && patch -s -p1 < "$here/$patch_file"); then
    echo "reset_crossing bad input: $patch_file does not apply to the RTL" >&2
    exit 1
  fi
  if RTL_DIR="$copy/rtl" BUILD_DIR="$root/build/reset_crossing_bad" sh "$here/run.sh" > "$copy/log" 2>&1; then
    cat "$copy/log"
    echo "reset_crossing bad input: the test passed on $patch_file" >&2
    exit 1
  fi
  for message in "$@"; do
    if ! grep -q "$message" "$copy/log"; then
      cat "$copy/log"
      echo "reset_crossing bad input: $patch_file failed for another reason" >&2
      exit 1
    fi
  done
  grep "registers sample\|cases in" "$copy/log" | cut -c1-120
  echo "reset_crossing bad input: $patch_file failed as it must"
}

bad_input unsynchronized_views.patch "hub_ready still low" "BIST_STATUS reads 00000000 after rst_n"
bad_input immediate_answers.patch "BIST_STATUS reads 00000000 after rst_n in a self-test" \
  "refused while STATUS.bist is 1 completed without pslverr"
