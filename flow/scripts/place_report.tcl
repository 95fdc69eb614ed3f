# Placed timing at the slow corner with the sign-off SDC, and a placement picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The sign-off constraints of the functional mode, test pins held
unset -nocomplain ::env(SDC_TEST_PINS)
read_sdc $::env(SDC_SOURCE)
estimate_parasitics -placement

set corner slow
set taps 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
puts "Cells: $cells, and $taps taps"
puts "Worst setup slack ($corner): [format %.3f [worst_slack -max -corner $corner]] ns"
puts "Total negative slack ($corner): [format %.3f [total_negative_slack -max -corner $corner]] ns"
puts "Worst hold slack (fast): [format %.3f [worst_slack -min -corner fast]] ns"

# The ten worst paths with their logic depth (cells between the two registers)
puts [format "%-8s %-6s %s" slack depth "startpoint -> endpoint"]
foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
  puts [format "%-8.3f %-6d %s -> %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -corner $corner -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}

# Picture
source $::env(FLOW_SCRIPTS)/place_picture.tcl
write_place_picture $::env(REPORT_IMAGE)
