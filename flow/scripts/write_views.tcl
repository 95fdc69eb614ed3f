# Lane abstract and one timing view, for the corner in VIEW_CORNER. One corner
# per session, since with several loaded every view gets the slow corner's
# clock-to-output times.

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set routed [expr {$stage eq "6_final"}]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_db $::env(RESULTS_DIR)/$stage.odb

# Parasitics of the routed lane as sign-off extracts them: the kit's OpenRCX
# rules for the corner and sign-off's cut resistances. The flow's single SPEF
# came out 8 pF short of sign-off's at ss.
if {$routed} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set spef $::env(OBJECTS_DIR)/lane_view_$corner.spef
  write_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Functional constraints as sign-off reads them, less the clock pin's driver.
# The top drives that pin through its own tree, and with the driver the
# fast view carried its 0.14 ns and slow edge into every arc, which made the
# top see the lane's outputs 0.15 ns later than flat timing does.
# The routed views drop every input driver, because their input checks are
# tabled on the transition that the top delivers. Their port delays refer to
# the plain clock edge, since OpenSTA cannot replace an input delay that has
# a reference pin.
unset -nocomplain ::env(SDC_TEST_PINS)
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
set channel [open $::env(SDC_SOURCE)]
set constraints [read $channel]
close $channel
if {$routed} {
  set constraints [regsub -all -line {^set_driving_cell .*$} $constraints "# driver left out"]
  set constraints [regsub -line {^set outside \[at_mean_arrival clk\]$} $constraints "set outside {-clock clk}"]
} else {
  set constraints [regsub -line {^set_driving_cell .*\[get_ports clk\]$} $constraints "# clock driver left out"]
}
set view_sdc $::env(OBJECTS_DIR)/lane_view_$corner.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel
read_sdc $view_sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/lane_$corner.lib

if {!$routed} {
  write_timing_model -library_name lane_$corner -cell_name lane $view
}

# Routed view
# The lane's clk pin is given the edge that the top must deliver at every
# lane clock pin: 0.13 ns at ss, 0.08 ns at tt and 0.06 ns at ff. The inner
# lanes of the final build see about this much, and the top's clock tree
# buffers any lane pin that hangs on a long wire so that all four do.
if {$routed} {
  set clock_slew [dict get {ss_100C_1v60 0.13 tt_025C_1v80 0.08 ff_n40C_1v95 0.06} $corner]
  set_input_transition $clock_slew [get_ports clk]
  puts "clk input transition $clock_slew ns"

  # Scalar model at a reference input ramp
  set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
  set_input_transition 0.1 $inputs
  set scalar_view $::env(OBJECTS_DIR)/lane_${corner}_scalar.lib
  write_timing_model -library_name lane_$corner -cell_name lane $scalar_view
  set channel [open $scalar_view]
  set scalar [split [read $channel] "\n"]
  close $channel

  # Input checks of the scalar model
  set checks {}
  foreach line $scalar {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {timing_type : (setup|hold)_rising;} $line -> side]} continue
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      lappend checks [list $pin $side $edge]
    }
  }
  puts "[llength $checks] input check values in the scalar model"

  # write_timing_model sets the derates aside, so the checks are measured
  # again here from each input edge: setup is the period less the worst setup
  # slack, hold the negated worst hold slack, with a zero input delay and no
  # uncertainty.
  set_input_delay 0 -clock clk $inputs
  set_clock_uncertainty 0 [get_clocks clk]
  set period [get_property [get_clocks clk] period]
  proc input_margins {checks period} {
    set margins {}
    foreach check $checks {
      lassign $check pin side edge
      set worst {}
      foreach path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay [dict get {setup max hold min} $side] \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < $worst} {
          set worst $slack
        }
      }
      if {![llength $worst]} {
        error "no $side path from $pin ($edge)"
      }
      dict set margins $check [expr {$side eq "setup" ? $period - $worst : -$worst}]
    }
    return $margins
  }

  # With the derates off the margins must reproduce the scalar model
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set margins [input_margins $checks $period]
  set worst 0.0
  unset -nocomplain edge
  foreach line $scalar {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {timing_type : (setup|hold)_rising;} $line -> side]} continue
    if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} continue
    if {[regexp {^\s*values\("([^"]+)"\);} $line -> value] && [info exists edge]} {
      set worst [expr {max($worst, abs([dict get $margins [list $pin $side $edge]] - $value))}]
      unset edge
    }
  }
  puts [format "input margins against the scalar model, derates off: worst difference %.5f ns" $worst]
  if {$worst > 0.0005} {
    error "input margins do not reproduce write_timing_model ($worst ns)"
  }

  # Margins over the data pin's transition with the lane's derates
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set slews {0.02 0.06 0.12 0.25 0.45 0.7 1.0 1.5}
  set table {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    dict for {check margin} [input_margins $checks $period] {
      dict lappend table $check [format %.5f $margin]
    }
  }

  # Scalar model with its input checks as tables
  set lines {}
  unset -nocomplain edge
  foreach line $scalar {
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      lappend lines "  lu_table_template(check_transition) \{"
      lappend lines "    variable_1 : constrained_pin_transition;"
      lappend lines "    index_1(\"[join $slews {, }]\");"
      lappend lines "  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> side]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
      set line "$indent${edge}_constraint(check_transition) \{"
    } elseif {[regexp {^(\s*)values\("[^"]+"\);} $line -> indent] && [info exists edge]} {
      set line "${indent}index_1(\"[join $slews {, }]\");\n${indent}values(\"[join [dict get $table [list $pin $side $edge]] {, }]\");"
      unset edge
    }
    lappend lines $line
  }
  set channel [open $view w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "wrote $view"
}

# Abstract. write_abstract_lef gives the pins no antenna values, and with no
# gate area on an input pin the top's antenna check and repair pass over the
# net into it, whatever its length. Every input pin that lacks one gets the
# gate area of 0.06 um2 that the SRAM views' inputs get, so that the top's
# repair breaks or protects its long wires into the lane. In the routed
# lane each input pin drives 0.126 um2 of gate or more, or none; the lane's
# own wire from pin to gate is checked in the lane, and both together by
# scripts/gds_antenna.drc on the top's GDS.
if {$corner eq "tt_025C_1v80"} {
  set lef $::env(VIEW_DIR)/lane.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set has_area {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s} $line] && $pin ne ""} {
      dict set has_area $pin 1
    }
  }
  set out {}
  set added 0
  set inputs 0
  set pin ""
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent] && $pin ne ""} {
      incr inputs
      if {![dict exists $has_area $pin]} {
        lappend out "${indent}ANTENNAGATEAREA 0.06 ;"
        incr added
      }
    }
  }
  if {$inputs == 0 || $added + [dict size $has_area] < $inputs} {
    error "lane.lef: $inputs input pins found, $added given a gate area"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "lane.lef: $added of $inputs input pins given a gate area of 0.06 um2"
}
