# Lane timing views against the routed lane, through each lane copy's ports at the top
# sta -no_init -no_splash -exit scripts/view_match.tcl  (settings: VIEW_MATCH_* environment variables)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

# Hierarchical and flat slack through a port group must agree within this
# many nanoseconds, on every row.
set tolerance 0.025

set top [setting VIEW_MATCH_TOP build/signoff/binner]
set lane [setting VIEW_MATCH_LANE build/signoff/lane]
set views [setting VIEW_MATCH_VIEWS build/lane/views]
set mode [setting VIEW_MATCH_MODE func]
set work [setting VIEW_MATCH_WORK [file join [setting TMPDIR /tmp] view_match.[pid]]]
set script [info script]
source [file join [file dirname $script] spef_join.tcl]
set pdk [setting PDK_ROOT /opt/pdk]
set libs [list $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set groups {cmd state link record status}

proc inputs {corner} {
  global top lane views mode pdk
  return [dict create \
    top_netlist $top/layout/final.v \
    top_spef $top/parasitics/$corner.spef \
    lane_netlist $lane/layout/final.v \
    lane_spef $lane/parasitics/$corner.spef \
    view $views/lane_$corner.lib \
    cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
    sdc sdc/binner/$mode.sdc]
}

if {[setting VIEW_MATCH_ROLE driver] eq "session"} {
  # One corner, hierarchical or flat, in its own sta
  set corner $::env(VIEW_MATCH_CORNER)
  set level $::env(VIEW_MATCH_LEVEL)
  set files [inputs $corner]
  set channel [open $::env(VIEW_MATCH_FIGURES).part w]

  read_liberty [dict get $files cells]
  foreach path $libs {
    read_liberty $path
  }
  if {$level eq "hierarchical"} {
    read_liberty [dict get $files view]
  } else {
    read_verilog [dict get $files lane_netlist]
  }
  read_verilog [dict get $files top_netlist]
  link_design binner

  # Each copy must be the view's cell (hierarchical) or the lane's gates (flat)
  foreach instance $lanes {
    set cell [get_cells -quiet $instance]
    if {![llength $cell]} {
      give_up "$instance is not in [dict get $files top_netlist]"
    }
    set hierarchical [get_property $cell is_hierarchical]
    if {$level eq "hierarchical" && $hierarchical} {
      give_up "$instance is a module, not the cell of [dict get $files view]"
    }
    if {$level eq "flat" && !$hierarchical} {
      give_up "$instance is a leaf cell, not the gates of [dict get $files lane_netlist]"
    }
  }
  if {$level eq "hierarchical"} {
    set library [get_property [get_lib_cells -of_objects [get_cells u_lane0]] library]
    puts $channel [list view [get_name $library] [get_property $library filename]]
  }

  if {$level eq "flat"} {
    spef_join::read_lane_spef [dict get $files top_spef] [dict get $files lane_spef] $lanes
  } else {
    read_spef [dict get $files top_spef]
  }

  # Drivers with a load and no parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
    set loads [llength [get_ports -quiet -of_objects [$pin net]]]
    foreach other [get_pins -quiet -of_objects [$pin net]] {
      if {$other ne $pin && [get_property $other direction] in {input inout}} { incr loads }
    }
    if {$loads} {
      incr unannotated
      if {$unannotated <= 5} { puts "unannotated: $name" }
    }
  }
  puts $channel "unannotated $unannotated"

  unset -nocomplain ::env(SDC_TEST_PINS)
  set ::clock_tree_built 1
  read_sdc [dict get $files sdc]
  set_propagated_clock [all_clocks]
  if {$level eq "flat"} {
    spef_join::check
  }

  # Port budgets refer to the register nearest the mean clock arrival, which
  # differs between the levels because the flat mean counts the lanes' own
  # registers. Only paths from or to the top's ports see it.
  foreach key [array names ::clock_arrival::chosen] {
    puts $channel [list reference {*}[split $key ,]]
  }

  # Worst path through each lane copy's pins of each group
  foreach instance $lanes {
    foreach group $groups {
      set pins [get_pins -quiet $instance/${group}_*]
      set names [lsort [lmap pin $pins {get_full_name $pin}]]
      set kinds [lsort -unique [lmap pin $pins {get_property $pin is_hierarchical}]]
      puts $channel [list pins $instance $group [llength $pins] $kinds [join $names ,]]
      if {![llength $pins]} continue
      foreach check $::env(VIEW_MATCH_CHECKS) {
        set side [dict get {setup max hold min} $check]
        set worst {}
        foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
          set slack [get_property $path slack]
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
          }
        }
        if {[llength $worst]} {
          puts $channel [list slack $check $instance $group {*}$worst]
        }
      }
    }
  }
  close $channel
  file rename -force $::env(VIEW_MATCH_FIGURES).part $::env(VIEW_MATCH_FIGURES)
  exit 0
}

set corners [setting VIEW_MATCH_CORNERS {ss_100C_1v60 ff_n40C_1v95}]
set setup_corners [setting VIEW_MATCH_SETUP_CORNERS ss_100C_1v60]
set jobs [setting VIEW_MATCH_JOBS 2]
set started [clock seconds]

# Inputs
puts "view_match: $mode, hierarchical (top netlist and parasitics, lanes as $views/lane_CORNER.lib)"
puts "  against flat (top and lane netlists, lane parasitics read for each of $lanes)"
puts "  top   $top/layout/final.v, $top/parasitics/CORNER.spef"
puts "  lane  $lane/layout/final.v, $lane/parasitics/CORNER.spef"
puts "  views $views/lane_CORNER.lib"
puts "  corners $corners, setup judged at $setup_corners"
puts [format "  tolerance %.0f ps on |hierarchical - flat|" [expr {$tolerance * 1000}]]
if {[auto_execok sta] eq ""} {
  give_up "sta is not on PATH"
}
foreach path [concat $libs {*}[lmap corner $corners {dict values [inputs $corner]}]] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
file mkdir $work

# Two sessions for each corner, VIEW_MATCH_JOBS at a time
set sessions {}
foreach corner $corners {
  foreach level {hierarchical flat} {
    lappend sessions [list $corner $level]
  }
}
set env(VIEW_MATCH_ROLE) session
set failed {}
for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
  set running {}
  foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
    lassign $session corner level
    set env(VIEW_MATCH_CORNER) $corner
    set env(VIEW_MATCH_LEVEL) $level
    set env(VIEW_MATCH_CHECKS) [expr {$corner in $setup_corners ? "setup hold" : "hold"}]
    set env(VIEW_MATCH_FIGURES) $work/${level}_$corner.figures
    file delete $work/${level}_$corner.figures
    puts "  session: sta -threads 1 $script, $level at $corner, log $work/${level}_$corner.log"
    dict set running $session [open "|sta -threads 1 -no_init -no_splash -exit $script >& $work/${level}_$corner.log" w]
  }
  dict for {session channel} $running {
    if {[catch {close $channel}]} {
      lappend failed $session
    }
  }
}
puts [format "  sessions took %d s" [expr {[clock seconds] - $started}]]

# Figures, and errors or warnings of each session
set undecided 0
set figures {}
foreach session $sessions {
  lassign $session corner level
  set channel [open $work/${level}_$corner.log]
  set log [read $channel]
  close $channel
  foreach line [split $log "\n"] {
    if {[regexp {^(Warning|Error|ERROR)} $line]} {
      puts "$level $corner: $line"
    }
    if {[regexp {^(Error|ERROR)} $line] && $session ni $failed} {
      lappend failed $session
    }
  }
  if {$session in $failed || ![file readable $work/${level}_$corner.figures]} {
    puts "$level $corner: session failed, see $work/${level}_$corner.log"
    incr undecided
    continue
  }
  set channel [open $work/${level}_$corner.figures]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![string is list $line]} {
      set line [list unparsed $line]
    }
    switch -- [lindex $line 0] {
      view        { puts "$level $corner: lane view [lindex $line 1] from [lindex $line 2]" }
      unannotated { dict set figures $corner $level unannotated [lindex $line 1] }
      reference   { dict set figures $corner $level reference [lindex $line 1] [lindex $line 2] }
      pins        { dict set figures $corner $level pins [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
      slack       { dict set figures $corner $level slack [lindex $line 1] [lindex $line 2] [lindex $line 3] [lrange $line 4 end] }
      default     { puts "$level $corner: unparsed figure line: $line"; incr undecided }
    }
  }
  close $channel
  if {![dict exists $figures $corner $level unannotated]} {
    puts "$level $corner: no annotation count"
    incr undecided
  } elseif {[dict get $figures $corner $level unannotated] > 0} {
    puts "$level $corner: [dict get $figures $corner $level unannotated] driven nets without parasitics"
    incr undecided
  }
}
if {$undecided} {
  puts "view_match: cannot run, $undecided problem(s) above, so nothing is judged"
  exit 2
}

# Pin sets of the two levels
foreach corner $corners {
  set counts {}
  foreach instance $lanes {
    foreach group $groups {
      foreach level {hierarchical flat} {
        if {![dict exists $figures $corner $level pins $instance $group]} {
          set pins($level) {0 {} {}}
        } else {
          set pins($level) [dict get $figures $corner $level pins $instance $group]
        }
      }
      lassign $pins(hierarchical) count kinds names
      lassign $pins(flat) flat_count flat_kinds flat_names
      dict incr counts $group $count
      if {$count == 0 || $names ne $flat_names} {
        puts "$corner $instance $group: pins differ, $count hierarchical and $flat_count flat"
        incr undecided
      } elseif {$kinds ne "0" || $flat_kinds ne "1"} {
        puts "$corner $instance $group: expected the view's own pins and hierarchical pins, not $kinds and $flat_kinds"
        incr undecided
      }
    }
  }
  puts "$corner: through pins over the four copies: [join [lmap {group count} $counts {string cat "$group $count"}] {, }]"
  puts "  find_timing_paths -through took the view cell's pins (hierarchical) and the lane modules' hierarchical pins (flat) without error"
  foreach level {hierarchical flat} {
    if {[dict exists $figures $corner $level reference clk]} {
      puts "$level $corner: port budgets refer to [dict get $figures $corner $level reference clk]"
    }
  }
}

# Table
set over 0
set rows 0
set tally {}
set largest 0.0
set paths $work/paths.txt
set channel [open $paths w]
puts ""
puts [format "%-12s %-5s %-7s %-6s %12s %8s %8s  %s" corner check lane group hierarchical flat diff result]
foreach corner $corners {
  set checks [expr {$corner in $setup_corners ? "setup hold" : "hold"}]
  foreach check $checks {
    foreach instance $lanes {
      foreach group $groups {
        incr rows
        set slack {}
        foreach level {hierarchical flat} {
          if {[dict exists $figures $corner $level slack $check $instance $group]} {
            set found [dict get $figures $corner $level slack $check $instance $group]
            puts $channel "$corner $check $instance $group $level [format %.4f [lindex $found 0]] [lindex $found 1] -> [lindex $found 2]"
            set value [lindex $found 0]
            if {[string is double -strict $value] && abs($value) < 1e6} {
              dict set slack $level $value
            }
          }
        }
        set shown {}
        foreach level {hierarchical flat} {
          if {[dict exists $slack $level]} {
            lappend shown [format %.3f [dict get $slack $level]]
          } else {
            lappend shown none
          }
        }
        if {[dict size $slack] < 2} {
          puts [format "%-12s %-5s %-7s %-6s %12s %8s %8s  %s" $corner $check $instance $group {*}$shown - "NO PATH"]
          incr undecided
          continue
        }
        set difference [expr {[dict get $slack hierarchical] - [dict get $slack flat]}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
        }
        dict incr tally "$corner $check" 0
        if {abs($difference) > $tolerance} {
          set result FAIL
          incr over
          dict incr tally "$corner $check"
        } else {
          set result PASS
        }
        puts [format "%-12s %-5s %-7s %-6s %12s %8s %+8.3f  %s" $corner $check $instance $group {*}$shown $difference $result]
      }
    }
  }
}
close $channel
puts ""
puts "Slack in ns, diff = hierarchical - flat (positive: the view is optimistic)"
puts "Worst paths of every row: $paths"
dict for {key count} $tally {
  puts "  $key: $count of [expr {[llength $lanes] * [llength $groups]}] rows over the tolerance"
}
puts [format "  largest difference %+.3f ns" $largest]

if {$undecided} {
  puts "view_match: cannot run, $undecided row(s) or pin sets without a timed path on both levels"
  exit 2
}
if {$over} {
  puts [format "view_match: FAIL, %d of %d rows differ by more than %.0f ps" $over $rows [expr {$tolerance * 1000}]]
  exit 1
}
puts [format "view_match: PASS, all %d rows within %.0f ps" $rows [expr {$tolerance * 1000}]]
exit 0
