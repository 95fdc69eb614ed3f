# The ten worst setup and hold paths of the flat chip, both levels read as
# gates from sign-off's netlists and parasitics, as a short table for the
# run records
#
#   FWP_MODE=func FWP_CORNER=ss_100C_1v60 sta -no_init -no_splash -exit scripts/flat_worst_paths.tcl
#
# Reads build/signoff/binner and build/signoff/lane (layout/final.v and
# parasitics/CORNER.spef) and sdc/binner/MODE.sdc. Exit status 2 when an
# input is missing.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set mode [env_or FWP_MODE func]
set corner [env_or FWP_CORNER ss_100C_1v60]
set pdk [env_or PDK_ROOT /opt/pdk]
set top build/signoff/binner
set lane build/signoff/lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set libs [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set inputs [concat $libs [list $top/layout/final.v $lane/layout/final.v $top/parasitics/$corner.spef \
  $lane/parasitics/$corner.spef sdc/binner/$mode.sdc]]
foreach path $inputs {
  if {![file readable $path]} {
    puts "ERROR cannot read $path"
    exit 2
  }
}
foreach lib $libs { read_liberty $lib }
read_verilog $lane/layout/final.v
read_verilog $top/layout/final.v
link_design binner
source [file join [file dirname [info script]] spef_join.tcl]
spef_join::read_lane_spef $top/parasitics/$corner.spef $lane/parasitics/$corner.spef $lanes
set ::clock_tree_built 1
read_sdc sdc/binner/$mode.sdc
set_propagated_clock [all_clocks]
spef_join::check

puts "# flat $mode $corner, from $top and $lane (netlists and parasitics)"
foreach {side label} {max setup min hold} {
  puts [format "%-6s %8s  %s" $label slack "startpoint -> endpoint"]
  set shown 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr shown] > 10} break
    puts [format "%-6s %8.3f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
