# Clock skew of the lane, the top or the flat chip, in func and bist at ss and ff
#
#   SKEW_LEVEL=lane|binner|flat tclsh scripts/clock_skew.tcl
#
# The level's database is read (SKEW_DB, by default its 6_final.odb), or a
# netlist with SPEF (SKEW_NETLIST, SKEW_SPEF_DIR holding CORNER.spef). The
# flat check reads the top's netlist and SPEF with the lane's
# (SKEW_LANE_NETLIST, SKEW_LANE_SPEF_DIR) on every lane instance.
# SKEW_BUDGET_PS replaces every budget; SKEW_MODES, SKEW_CORNERS and SKEW_JOBS
# narrow or widen the run.
#
# Skew is the latest minus the earliest clock arrival over every sink of a
# clock: register clock pins at their active edge, and at the top the SRAM
# clock pins. Every pair of sinks that a timing path relates lies inside that
# span, so the figure can only overstate the skew that timing sees. An
# arrival is the clock's propagated latency midway between its early and late
# values, which takes the 5% derates out. A database without SPEF is timed
# with the flow's placement estimate of its wires.
#
# Exit status: 0 within budget, 1 over it, 2 when the check cannot run.

set root [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

# Budgets in ps, by scope
set budgets {lane 150 binner 300 lane_views 300 flat 300 flat_lane 150}
if {[env_or SKEW_BUDGET_PS ""] ne ""} {
  set budgets [dict map {scope budget} $budgets { set budget $::env(SKEW_BUDGET_PS) }]
}

# Worker: one mode and one corner in one openroad or sta session
if {[env_or SKEW_WORKER ""] ne ""} {
  set level $::env(SKEW_LEVEL)
  set mode $::env(SKEW_MODE)
  set corner $::env(SKEW_CORNER)
  cd $root
  source $root/scripts/spef_join.tcl

  # Liberty
  read_liberty $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  if {$level ne "lane"} {
    foreach path [glob -nocomplain $root/build/sram/*.lib] {
      read_liberty $path
    }
  }
  set lane_view $root/build/lane/views/lane_$corner.lib
  if {$level eq "binner"} {
    read_liberty $lane_view
  }

  # Design and parasitics
  set spef_dir [env_or SKEW_SPEF_DIR ""]
  if {[env_or SKEW_NETLIST ""] ne ""} {
    if {$level eq "flat"} {
      read_verilog $::env(SKEW_LANE_NETLIST)
    }
    read_verilog $::env(SKEW_NETLIST)
    link_design [expr {$level eq "lane" ? "lane" : "binner"}]
  } else {
    read_db $::env(SKEW_DB)
  }

  set ::clock_tree_built 1
  read_sdc $root/sdc/[expr {$level eq "lane" ? "lane" : "binner"}]/$mode.sdc
  set_propagated_clock [all_clocks]

  set lanes [get_cells -quiet -filter "ref_name == lane" *]
  if {$spef_dir ne ""} {
    if {$level eq "flat"} {
      spef_join::read_lane_spef $spef_dir/$corner.spef $::env(SKEW_LANE_SPEF_DIR)/$corner.spef \
        [lmap lane $lanes {get_full_name $lane}]
      spef_join::check
    } else {
      read_spef $spef_dir/$corner.spef
    }
  } else {
    source $flow_home/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  # Active edge of a sink: the edge of its clock-to-output arc. Clock gates,
  # whose output is a clock, are no sinks.
  proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
      if {[sta::is_clock [$edge to_pin]]} {
        set active ""
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
  }

  # {clock seconds}: latency of the source edge that reaches the pin as
  # transition, midway between the early and the late arrival
  proc latencies {pin transition} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        dict lappend found $clock $time
      }
      $paths finish
    }
    return [dict map {clock times} $found {
      expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
    }]
  }

  # Sinks: registers, and the SRAM clock pins
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "lane"} continue
    set edge [active_edge $pin]
    if {$edge ne ""} {
      dict set sinks [get_full_name $pin] [list $pin $edge]
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk0 clk1}} {
      dict set sinks [get_full_name $pin] [list $pin rise]
    }
  }

  # Arrivals by scope and clock
  set lane_names [lmap lane $lanes { get_full_name $lane }]
  set arrivals {}
  dict for {name sink} $sinks {
    lassign $sink pin edge
    dict for {clock time} [latencies $pin $edge] {
      dict lappend arrivals [list $level $clock] [list $time $name]
      if {$level eq "flat"} {
        foreach lane $lane_names {
          if {[string first $lane/ $name] == 0} {
            dict lappend arrivals [list flat_lane $clock $lane] [list $time $name]
          }
        }
      }
    }
  }

  # At the top, each lane enters twice: its clock pin's arrival plus the
  # view's minimum and maximum clock tree path
  if {$level eq "binner"} {
    set channel [open $lane_view]
    set text [read $channel]
    close $channel
    set insertion {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
      if {![regexp $pattern $text -> value]} {
        give_up "no ${side}_clock_tree_path on the clock pin in $lane_view"
      }
      dict set insertion $side [expr {$value * 1e-9}]
    }
    puts "lane view $corner insertion [format %.0f [expr {[dict get $insertion min] * 1e12}]] to [format %.0f [expr {[dict get $insertion max] * 1e12}]] ps"
    dict for {key values} $arrivals {
      dict set arrivals [list lane_views {*}[lrange $key 1 end]] $values
    }
    foreach lane $lanes {
      set pin [get_pins [get_full_name $lane]/clk]
      dict for {clock time} [latencies $pin rise] {
        puts "lane pin [get_full_name $pin] $clock [format %.0f [expr {$time * 1e12}]] ps"
        foreach side {min max} {
          dict lappend arrivals [list lane_views $clock] [list [expr {$time + [dict get $insertion $side]}] "[get_full_name $pin]+$side"]
        }
      }
    }
  }

  if {![dict size $arrivals]} {
    give_up "no clock reaches a sink"
  }
  dict for {key values} $arrivals {
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set total [tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]]
    puts [format "result %s %s %s %s %.1f %d %.1f %s %.1f %s %.1f" $mode $corner [lindex $key 0] [join [lrange $key 1 end] :] \
      [expr {($late - $early) * 1e12}] [llength $values] \
      [expr {$early * 1e12}] $early_pin [expr {$late * 1e12}] $late_pin [expr {$total / [llength $values] * 1e12}]]
  }
  exit 0
}

# Driver: inputs
set level [env_or SKEW_LEVEL ""]
if {$level ni {lane binner flat}} {
  give_up "SKEW_LEVEL must be lane, binner or flat"
}
set modes [env_or SKEW_MODES "func bist"]
set corners [env_or SKEW_CORNERS "ss_100C_1v60 ff_n40C_1v95"]
set jobs [env_or SKEW_JOBS 4]

set required {}
if {[env_or SKEW_NETLIST ""] ne ""} {
  lappend required $::env(SKEW_NETLIST)
  set spef_dir [env_or SKEW_SPEF_DIR ""]
  if {$spef_dir eq ""} {
    give_up "SKEW_NETLIST needs SKEW_SPEF_DIR"
  }
  foreach corner $corners {
    lappend required $spef_dir/$corner.spef
  }
  if {$level eq "flat"} {
    foreach name {SKEW_LANE_NETLIST SKEW_LANE_SPEF_DIR} {
      if {[env_or $name ""] eq ""} {
        give_up "the flat check needs $name"
      }
    }
    lappend required $::env(SKEW_LANE_NETLIST)
    foreach corner $corners {
      lappend required $::env(SKEW_LANE_SPEF_DIR)/$corner.spef
    }
  }
  set tool sta
} elseif {$level eq "flat"} {
  give_up "the flat check reads netlists and SPEF: set SKEW_NETLIST"
} else {
  set ::env(SKEW_DB) [env_or SKEW_DB $root/build/$level/results/sky130hd/$level/[expr {$level eq "binner" ? "eco" : "base"}]/6_final.odb]
  lappend required $::env(SKEW_DB)
  set tool openroad
}
foreach corner $corners {
  lappend required $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  if {$level eq "binner"} {
    lappend required $root/build/lane/views/lane_$corner.lib
  }
}
foreach mode $modes {
  lappend required $root/sdc/[expr {$level eq "lane" ? "lane" : "binner"}]/$mode.sdc
}
if {$level ne "lane" && ![llength [glob -nocomplain $root/build/sram/*.lib]]} {
  give_up "no SRAM views in $root/build/sram"
}
foreach path $required {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
if {[auto_execok $tool] eq ""} {
  give_up "$tool is not on PATH"
}

# Driver: one worker per mode and corner, SKEW_JOBS at a time
set log_dir [env_or SKEW_LOG_DIR [file join [env_or TMPDIR /tmp] clock_skew_[pid]]]
file mkdir $log_dir
set pending {}
foreach mode $modes {
  foreach corner $corners {
    lappend pending [list $mode $corner]
  }
}
set running {}
set outputs {}
set ::finished 0

proc start {mode corner} {
  global tool root log_dir running
  set ::env(SKEW_WORKER) 1
  set ::env(SKEW_MODE) $mode
  set ::env(SKEW_CORNER) $corner
  if {$tool eq "openroad"} {
    set command [list openroad -no_splash -no_init -exit -threads 1 [info script]]
  } else {
    set command [list sta -no_splash -no_init -exit [info script]]
  }
  set channel [open "|$command 2>@1" r]
  unset ::env(SKEW_WORKER)
  fconfigure $channel -blocking 0
  dict set running $channel [list $mode $corner [open $log_dir/$mode.$corner.log w]]
  fileevent $channel readable [list collect $channel]
}

proc collect {channel} {
  global running outputs
  lassign [dict get $running $channel] mode corner log
  while {[gets $channel line] >= 0} {
    puts $log $line
    dict lappend outputs [list $mode $corner] $line
  }
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
      set status [lindex [dict get $options -errorcode] end]
      if {![string is integer -strict $status]} {
        set status 3
      }
    }
    close $log
    dict set outputs [list $mode $corner] [concat [expr {[dict exists $outputs [list $mode $corner]] ? [dict get $outputs [list $mode $corner]] : {}}] [list "status $status"]]
    dict unset running $channel
    incr ::finished
  }
}

while {[llength $pending] || [dict size $running]} {
  while {[llength $pending] && [dict size $running] < $jobs} {
    start {*}[lindex $pending 0]
    set pending [lrange $pending 1 end]
  }
  vwait ::finished
}

# Driver: figures against budgets
set status 0
puts [format "%-5s %-13s %-11s %-12s %8s %8s %7s  %s" mode corner scope clock skew_ps budget sinks "earliest / latest sink"]
foreach mode $modes {
  foreach corner $corners {
    set lines [dict get $outputs [list $mode $corner]]
    set results [lsearch -all -inline -glob $lines "result *"]
    set worker_status [lindex [lsearch -inline -glob $lines "status *"] 1]
    if {$worker_status != 0 || ![llength $results]} {
      puts "ERROR $mode $corner: the worker stopped (status $worker_status); see $log_dir/$mode.$corner.log"
      foreach line [lsearch -all -inline -regexp $lines {^(ERROR|Error|\[ERROR)}] {
        puts "      $line"
      }
      set status 2
      continue
    }
    foreach line $results {
      if {[llength $line] != 12} {
        puts "ERROR $mode $corner: cannot parse '$line'"
        set status 2
        continue
      }
      lassign $line -> - - scope clock skew sinks early early_pin late late_pin mean
      set budget [dict get $budgets $scope]
      set verdict pass
      if {$sinks < 2} {
        set verdict "too few sinks"
        set status 2
      } elseif {$skew > $budget} {
        set verdict OVER
        if {$status == 0} {
          set status 1
        }
      }
      puts [format "%-5s %-13s %-11s %-12s %8.1f %8s %7d  %s %.1f / %s %.1f  mean %.1f  %s" \
        $mode $corner $scope $clock $skew $budget $sinks $early_pin $early $late_pin $late $mean $verdict]
    }
  }
}
foreach line [lsort -unique [concat {*}[lmap {key lines} $outputs { lsearch -all -inline -glob $lines "lane *" }]]] {
  puts $line
}
puts [dict get {0 "clock skew: within budget" 1 "clock skew: OVER BUDGET" 2 "clock skew: could not be judged"} $status]
exit $status
