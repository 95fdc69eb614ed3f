# Lane port budgets from the routed top (openroad worker, see port_budgets.sh)
#
# BUDGET_STEP=lane: the lane's mean register clock arrival at BUDGET_CORNER,
# from its routed database and sign-off parasitics.
# BUDGET_STEP=top: for every lane port of every lane instance, the top's
# arrival at an input pin and its required times at an output pin, in the
# mode and corner given, printed as lines for the driver.

set root [file normalize [file join [file dirname [info script]] ..]]
set step $::env(BUDGET_STEP)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
cd $root

read_liberty $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set ::clock_tree_built 1

if {$step eq "lane"} {
  read_db $::env(BUDGET_LANE_DB)
  read_sdc sdc/lane/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(BUDGET_LANE_SPEF)
  puts [format "BUDGET mean %.4f" [mean_clock_arrival clk]]
  exit 0
}

foreach path [glob $root/build/sram/*.lib] {
  read_liberty $path
}
read_liberty $::env(BUDGET_LANE_LIB)
read_db $::env(BUDGET_TOP_DB)
read_sdc sdc/binner/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_TOP_SPEF)

# Lane ports with budgets, by direction
set patterns {cmd_* state_* link_* record_* status_*}
foreach lane [get_cells -filter "ref_name == lane" *] {
  set clock_arrival [get_property [get_pins -of_objects $lane -filter "lib_pin_name == clk"] arrival_max_rise]
  foreach pattern $patterns {
    foreach pin [get_pins -of_objects $lane -filter "lib_pin_name =~ $pattern"] {
      set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {[*]}]
      set direction [get_property $pin direction]
      set slack_max [get_property $pin slack_max]
      set slack_min [get_property $pin slack_min]
      set arrival_max [get_property $pin arrival_max_rise]
      set arrival_min [get_property $pin arrival_min_rise]
      foreach edge {fall} {
        set arrival_max [expr {max($arrival_max, [get_property $pin arrival_max_$edge])}]
        set arrival_min [expr {min($arrival_min, [get_property $pin arrival_min_$edge])}]
      }
      puts [format "BUDGET pin %s %s %s %s %.4f %.4f %s %s" [get_full_name $lane] $port [get_full_name $pin] \
        $direction $arrival_max $arrival_min $slack_max $slack_min]
    }
  }
  puts [format "BUDGET clock %s %.4f" [get_full_name $lane] $clock_arrival]
}
exit 0
