#!/bin/sh
# The view check must fail on a lane view whose cmd_ready clock-to-output delay is 1.5 times too long
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
views=${VIEW_MATCH_VIEWS:-build/lane/views}
corner=ss_100C_1v60
work=$(mktemp -d)

# Slow view, in a temporary folder
mkdir -p "$work/views"
awk '
  /^ *pin\("/ { in_pin = ($0 ~ /pin\("cmd_ready"\)/) }
  in_pin && /cell_(rise|fall)\(/ { in_delay = 1 }
  in_pin && /(rise|fall)_transition\(/ { in_delay = 0 }
  in_pin && in_delay && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    scaled = ""
    for (i = 1; i <= count; i++) scaled = scaled (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * 1.5)
    $0 = substr($0, 1, RSTART) scaled substr($0, RSTART + RLENGTH - 1)
    edited++
  }
  { print }
  END { if (edited != 2) exit 1 }
' "$views/lane_$corner.lib" > "$work/views/lane_$corner.lib" || {
  echo "view_match bad input: cmd_ready's two delay tables were not found in $views/lane_$corner.lib" >&2
  rm -rf "$work"
  exit 2
}
echo "view_match bad input: $views/lane_$corner.lib with the cmd_ready delay tables (clk rising edge) scaled by 1.5, at $corner"

VIEW_MATCH_VIEWS="$work/views" VIEW_MATCH_CORNERS=$corner VIEW_MATCH_WORK="$work/run" \
  sta -no_init -no_splash -exit scripts/view_match.tcl > "$work/view_match.log" 2>&1
code=$?
cat "$work/view_match.log"

# Every copy's cmd setup row must fail with the view pessimistic by at least 0.5 ns
status=0
if [ $code -ne 1 ]; then
  echo "view_match bad input: exit $code, not 1" >&2
  status=1
fi
for instance in u_lane0 u_lane1 u_lane2 u_lane3; do
  if ! awk -v lane=$instance -v corner=$corner '
      $1 == corner && $2 == "setup" && $3 == lane && $4 == "cmd" && $8 == "FAIL" && $7 + 0 <= -0.5 { found = 1 }
      END { exit !found }' "$work/view_match.log"; then
    echo "view_match bad input: no failing cmd setup row for $instance with the view 0.5 ns pessimistic" >&2
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "view_match bad input: failed as it must (exit $code)"
  rm -rf "$work"
else
  echo "view_match bad input: logs kept in $work" >&2
fi
exit $status
