#!/bin/sh
# The project's own checks on the routed levels, for what signoff does not measure.
# Every check runs, or only those named as arguments; the table at the end
# gives each one's result, and the script fails if any check failed, could
# not run, or was named and does not exist. OWN_CHECKS_LOGS names the folder
# of logs and summary (build/own_checks unless given).
set -u
cd "$(dirname "$0")/.."

lane=build/lane/results/sky130hd/lane/base
top=build/binner/results/sky130hd/binner/base
# The routed top after its ECO stage
top_final=build/binner/results/sky130hd/binner/eco
signoff_lane=build/signoff/lane
signoff_top=build/signoff/binner
logs=${OWN_CHECKS_LOGS:-build/own_checks}
mkdir -p $logs
: > $logs/summary.txt
: > $logs/not_run.txt

only=" $* "
check() {
  name=$1
  shift
  if [ "$only" != "  " ] && [ "${only#* $name }" = "$only" ]; then
    printf '%-24s %s\n' "$name" "not run (not named)" >> $logs/not_run.txt
    return
  fi
  echo "== $name"
  env "$@" > $logs/$name.log 2>&1
  status=$?
  case $status in
    0) result=pass ;;
    1) result=FAIL ;;
    *) result="CANNOT RUN ($status)" ;;
  esac
  printf '%-24s %s\n' "$name" "$result" >> $logs/summary.txt
  tail -n 5 $logs/$name.log
}

# Floorplan and scan targets on the placed databases
check floorplan_lane CHECK_LEVEL=lane CHECK_DB=$lane/3_place.odb \
  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
check floorplan_binner CHECK_LEVEL=binner CHECK_DB=$top/3_place.odb \
  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
check scan_lane CHECK_DB=$lane/6_final.odb \
  openroad -exit -no_splash -no_init scripts/check_scan.tcl
check scan_binner CHECK_DB=$top_final/6_final.odb CHECK_LANE_DB=$lane/6_final.odb \
  openroad -exit -no_splash -no_init scripts/check_scan.tcl

# Scan shift through every chain, on the routed netlists
check shift_lane SCAN_DB=$lane/6_final.odb sh tests/scan_shift/run.sh lane
check shift_binner SCAN_DB=$top_final/6_final.odb SCAN_LANE_DB=$lane/6_final.odb \
  sh tests/scan_shift/run.sh binner

# Four-state reset check
check reset_xcheck sh tests/reset_xcheck/run.sh
check reset_crossing sh tests/reset_crossing/run.sh

# Clock skew per level and flat, from sign-off's netlists and parasitics
check skew_lane SKEW_LEVEL=lane SKEW_NETLIST=$signoff_lane/layout/final.v \
  SKEW_SPEF_DIR=$signoff_lane/parasitics tclsh scripts/clock_skew.tcl
check skew_binner SKEW_LEVEL=binner SKEW_NETLIST=$signoff_top/layout/final.v \
  SKEW_SPEF_DIR=$signoff_top/parasitics tclsh scripts/clock_skew.tcl
check skew_flat SKEW_LEVEL=flat SKEW_NETLIST=$signoff_top/layout/final.v \
  SKEW_SPEF_DIR=$signoff_top/parasitics SKEW_LANE_NETLIST=$signoff_lane/layout/final.v \
  SKEW_LANE_SPEF_DIR=$signoff_lane/parasitics tclsh scripts/clock_skew.tcl

# Flat timing across both levels in every mode
check flat_timing FLAT_SOURCE=final FLAT_WORK=build/flat_timing \
  FLAT_TOP_NETLIST=$signoff_top/layout/final.v FLAT_LANE_NETLIST=$signoff_lane/layout/final.v \
  "FLAT_TOP_SPEF=$signoff_top/parasitics/{corner}.spef" \
  "FLAT_LANE_SPEF=$signoff_lane/parasitics/{corner}.spef" \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The lane's timing views against the routed lane, through every lane port
# group of the four copies, hierarchical against flat, at all three corners
check view_match VIEW_MATCH_WORK=build/view_match \
  "VIEW_MATCH_CORNERS=ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80" \
  VIEW_MATCH_TOP=$signoff_top VIEW_MATCH_LANE=$signoff_lane VIEW_MATCH_VIEWS=build/lane/views \
  sta -no_init -no_splash -exit scripts/view_match.tcl

# Antenna ratios on each level's GDS, with the wires and gates inside the
# lane and the SRAMs (the small layouts of tests/gds_antenna show it failing)
check gds_antenna_lane klayout -b -r scripts/gds_antenna.drc -rd input=$(pwd)/$lane/6_final.gds \
  -rd topcell=lane -rd top_metal=met4 -rd report=$(pwd)/$logs/gds_antenna_lane.lyrdb -rd threads=8
check gds_antenna_binner klayout -b -r scripts/gds_antenna.drc -rd input=$(pwd)/$top_final/6_final.gds \
  -rd topcell=binner -rd report=$(pwd)/$logs/gds_antenna_binner.lyrdb -rd threads=8

# Output pins of the lane and the SRAMs joined to their drivers at or below
# the pin's layer (the small blocks of tests/gds_antenna show it failing)
check pin_join_lane ${PYTHON_EXE:-python3} scripts/pin_join.py $lane/6_final.gds lane build/lane/views/lane.lef
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  check pin_join_${sram#sky130_sram_} ${PYTHON_EXE:-python3} scripts/pin_join.py \
    ${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds $sram build/sram/$sram.lef
done

# IR drop with every SRAM marching, and the lane's utilization
check ir_drop_bist IR_TOP_DB=$top_final/6_final.odb IR_LANE_DB=$lane/6_final.odb IR_WORK=build/ir_drop \
  openroad -no_init -no_splash -exit scripts/ir_drop.tcl
check utilization_lane UTIL_WORK=build/utilization \
  openroad -no_init -no_splash -exit scripts/utilization.tcl

echo
cat $logs/summary.txt
if [ -s $logs/not_run.txt ]; then
  echo "not run:"
  cat $logs/not_run.txt
fi
for name in "$@"; do
  if ! grep -q "^$name " $logs/summary.txt; then
    echo "no check named $name"
    exit 2
  fi
done
test -s $logs/summary.txt && ! grep -qv ' pass$' $logs/summary.txt
