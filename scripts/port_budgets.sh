#!/bin/sh
# Lane port budgets from the routed top: writes sdc/lane/budgets.tcl
#
#   sh scripts/port_budgets.sh [OUT]
#
# Reads the routed lane (BUDGET_LANE_DB, its sign-off parasitics in
# BUDGET_LANE_SPEF_DIR) and the routed top with the lane's views
# (BUDGET_TOP_DB, BUDGET_TOP_SPEF_DIR, BUDGET_LANE_VIEWS). Exit status 0 when
# the budgets were written, 2 when a step could not run.
set -u
cd "$(dirname "$0")/.."
out=${1:-sdc/lane/budgets.tcl}
work=${BUDGET_WORK:-build/budgets}
lane_db=${BUDGET_LANE_DB:-build/lane/results/sky130hd/lane/base/6_final.odb}
lane_spef=${BUDGET_LANE_SPEF_DIR:-build/signoff/lane/parasitics}
top_db=${BUDGET_TOP_DB:-build/binner/results/sky130hd/binner/eco/6_final.odb}
top_spef=${BUDGET_TOP_SPEF_DIR:-build/signoff/binner/parasitics}
views=${BUDGET_LANE_VIEWS:-build/lane/views}
corners="ss_100C_1v60 ff_n40C_1v95"
mkdir -p "$work"

for file in "$lane_db" "$top_db"; do
  [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
done
for corner in $corners; do
  for file in "$lane_spef/$corner.spef" "$top_spef/$corner.spef" "$views/lane_$corner.lib"; do
    [ -f "$file" ] || { echo "ERROR missing $file"; exit 2; }
  done
done

# Workers, four at a time
pids=""
for corner in $corners; do
  BUDGET_STEP=lane BUDGET_MODE=func BUDGET_CORNER=$corner BUDGET_LANE_DB=$lane_db \
    BUDGET_LANE_SPEF=$lane_spef/$corner.spef \
    openroad -exit -no_splash -no_init -threads 2 scripts/port_budgets.tcl >"$work/lane_$corner.log" 2>&1 &
  pids="$pids $!"
  for mode in func shift bist; do
    BUDGET_STEP=top BUDGET_MODE=$mode BUDGET_CORNER=$corner BUDGET_TOP_DB=$top_db \
      BUDGET_TOP_SPEF=$top_spef/$corner.spef BUDGET_LANE_LIB=$views/lane_$corner.lib \
      openroad -exit -no_splash -no_init -threads 2 scripts/port_budgets.tcl >"$work/top_${mode}_$corner.log" 2>&1 &
    pids="$pids $!"
  done
  for pid in $pids; do
    wait "$pid" || { echo "ERROR a worker failed, see $work"; exit 2; }
  done
  pids=""
done

tclsh scripts/port_budgets_table.tcl "$work" "$out"
