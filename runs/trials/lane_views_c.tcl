# Lane timing view C at one corner: views B with input checks on the data pin's transition and the lane's derates (openroad)
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
file mkdir $work $::env(VIEW_DIR)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_db $::env(VIEW_DB)

# Extraction as sign-off runs it
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $work/lane_$corner.spef

# Constraints without drivers
# The inputs get ideal ramps below, since the view's checks are tabled on
# the transition the top delivers. Port budgets refer to the plain clock
# edge: the model sets its own port delays, and OpenSTA cannot replace an
# input delay that has a reference pin.
unset -nocomplain ::env(SDC_TEST_PINS)
set ::clock_tree_built 1
set channel [open sdc/lane/func.sdc]
set constraints [read $channel]
close $channel
set constraints [regsub -all -line {^set_driving_cell .*$} $constraints "# driver left out"]
set constraints [regsub -line {^set outside \[at_mean_arrival clk\]$} $constraints "set outside {-clock clk}"]
set channel [open $work/lane_view_$corner.sdc w]
puts $channel $constraints
close $channel
read_sdc $work/lane_view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $work/lane_$corner.spef
report_parasitic_annotation

set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]
puts "clk input transition $::env(VIEW_CLOCK_SLEW) ns"
set_clock_latency -source 0 [all_clocks]

# Scalar model at a reference ramp
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
set reference 0.1
set_input_transition $reference $inputs
write_timing_model -library_name lane_$corner -cell_name lane $work/lane_${corner}_scalar.lib
set channel [open $work/lane_${corner}_scalar.lib]
set scalar [split [read $channel] "\n"]
close $channel

# Input checks in the scalar model
set checked {}
foreach line $scalar {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {timing_type : (setup|hold)_rising;} $line -> side]} continue
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    lappend checked [list $pin $side $edge]
  }
}
puts "[llength $checked] input check values in the scalar model"

# Worst margin from each input edge, as write_timing_model defines it but
# with the derates left in: setup is data minus clock latency plus the
# setup time, hold is clock latency minus data plus the hold time. With a
# zero input delay and no uncertainty these are the period less the
# worst setup slack and the negated worst hold slack.
set_input_delay 0 -clock clk $inputs
set_clock_uncertainty 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]
proc margins {} {
  global checked period
  set found {}
  foreach check $checked {
    lassign $check pin side edge
    set delay [dict get {setup max hold min} $side]
    set worst {}
    foreach path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![llength $worst] || $slack < $worst} {
        set worst $slack
      }
    }
    if {![llength $worst]} {
      error "no $side path from $pin ($edge)"
    }
    dict set found $check [expr {$side eq "setup" ? $period - $worst : -$worst}]
  }
  return $found
}

# Margins must reproduce the scalar model when the derates are off
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set found [margins]
set worst 0.0
unset -nocomplain edge
foreach line $scalar {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {timing_type : (setup|hold)_rising;} $line -> side]} continue
  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} continue
  if {[regexp {^\s*values\("([^"]+)"\);} $line -> value] && [info exists edge]} {
    set error [expr {abs([dict get $found [list $pin $side $edge]] - $value)}]
    set worst [expr {max($worst, $error)}]
    unset edge
  }
}
puts [format "margins against the scalar model, derates off: worst difference %.5f ns" $worst]
if {$worst > 0.0005} {
  error "margins do not reproduce write_timing_model"
}

# Margins on a grid of input transitions, derates as the SDC sets them
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set grid {0.02 0.06 0.12 0.25 0.45 0.7 1.0 1.5}
set table {}
foreach slew $grid {
  set_input_transition $slew $inputs
  dict for {check margin} [margins] {
    dict lappend table $check [format %.5f $margin]
  }
  puts "margins at $slew ns done"
}

# View C: the scalar model with the input checks as tables
set lines {}
unset -nocomplain edge
foreach line $scalar {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend lines "  lu_table_template(check_transition) \{"
    lappend lines "    variable_1 : constrained_pin_transition;"
    lappend lines "    index_1(\"[join $grid {, }]\");"
    lappend lines "  \}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> side]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set line "$indent${edge}_constraint(check_transition) \{"
  } elseif {[regexp {^(\s*)values\("[^"]+"\);} $line -> indent] && [info exists edge]} {
    set line "${indent}index_1(\"[join $grid {, }]\");\n${indent}values(\"[join [dict get $table [list $pin $side $edge]] {, }]\");"
    unset edge
  }
  lappend lines $line
}
set channel [open $::env(VIEW_DIR)/lane_$corner.lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "wrote $::env(VIEW_DIR)/lane_$corner.lib"
