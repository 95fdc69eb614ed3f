#!/bin/sh
# Rows over 25 ps and the range of the difference, by check and lane, from view_match logs
for log in "$@"; do
  echo "$log"
  awk '$8 == "PASS" || $8 == "FAIL" {
    key = $1 " " $2 " " $3
    if (!(key in rows)) { order[++count] = key; low[key] = $7; high[key] = $7 }
    rows[key]++
    if ($8 == "FAIL") over[key]++
    if ($7 + 0 < low[key] + 0) low[key] = $7
    if ($7 + 0 > high[key] + 0) high[key] = $7
    total++; if ($8 == "FAIL") failed++
  }
  END {
    for (i = 1; i <= count; i++) {
      key = order[i]
      printf "  %-26s %d of %d over   %+.3f to %+.3f ns\n", key, over[key], rows[key], low[key], high[key]
    }
    printf "  all: %d of %d rows over\n", failed, total
  }' "$log"
done
