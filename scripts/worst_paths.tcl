# The ten worst setup and hold paths of one level, from sign-off's netlist and
# parasitics, as a short table for the run records
#
#   WP_LEVEL=lane|binner WP_MODE=func WP_CORNER=ss_100C_1v60 \
#     sta -no_init -no_splash -exit scripts/worst_paths.tcl
#
# Reads build/signoff/LEVEL/layout/final.v and parasitics/CORNER.spef (or
# WP_SIGNOFF for another sign-off folder) with the level's SDC of the mode.
# The top reads the lane's timing view of the corner. WP_NETLIST and WP_SPEF
# name other inputs, such as the flow's. With WP_ENDPOINTS set, every endpoint
# whose hold or removal slack is below WP_ENDPOINT_SLACK (0.03 ns) is written
# there as a line of pin and slack, for the top's hold ECO. Exit status 2 when
# an input is missing.

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set level [env_or WP_LEVEL lane]
set mode [env_or WP_MODE func]
set corner [env_or WP_CORNER ss_100C_1v60]
set signoff [env_or WP_SIGNOFF build/signoff/$level]
set pdk [env_or PDK_ROOT /opt/pdk]
set count [env_or WP_COUNT 10]

set libs [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
if {$level eq "binner"} {
  lappend libs build/lane/views/lane_$corner.lib
}
set netlist [env_or WP_NETLIST $signoff/layout/final.v]
set spef [env_or WP_SPEF $signoff/parasitics/$corner.spef]
set sdc sdc/$level/$mode.sdc
foreach path [concat $libs [list $netlist $spef $sdc]] {
  if {![file readable $path]} {
    puts "ERROR cannot read $path"
    exit 2
  }
}
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "# $level $mode $corner, from $netlist and $spef"
foreach {side label} {max setup min hold} {
  puts [format "%-6s %8s  %s" $label slack "startpoint -> endpoint"]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    if {[incr shown($label)] > $count} break
    puts [format "%-6s %8.3f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {[info exists ::env(WP_ENDPOINTS)]} {
  set threshold [env_or WP_ENDPOINT_SLACK 0.03]
  set channel [open $::env(WP_ENDPOINTS) w]
  foreach path [find_timing_paths -path_delay min -slack_max $threshold -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel "[get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
  }
  close $channel
}
