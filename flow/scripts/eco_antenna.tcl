# Antenna ECO on the routed top, before the hold ECO (eco.tcl)
#
# Outside the build: the binner-eco target of commit 2abc5b8 runs it, on a
# top without the lane input buffers of binner_tapcell.tcl.
#
# Reads the routed top (5_route.odb of the eco variant, a copy of the base
# variant's final database) and writes it back. The lanes' input pins carry
# a gate area of 0.06 um2 in the lane's abstract. A wire from the broadcast
# strip that runs along a lane's top edge to its pin kept a met3 or met5
# side-area ratio of up to 20,000 against such a pin after the flow's repair,
# with up to 67 diodes on it. Each lane pin still over a limit gets a buf_8
# beside it, which takes the long wire onto a gate of 0.7425 um2, with a
# diode on the wire beside the buffer. A lane pin over a limit behind such a
# buffer gets a diode beside it, and any other pin over a limit a diode
# beside its cell. Only the new cells move, and only the touched nets are
# routed again; the router moves neighbours too, so the check is repeated,
# up to six rounds. In binner_route_12 four rounds left 14, 12, 5, 2 and
# then 5 pins over a limit, and buffering every lane pin whose net carried 10
# diodes or more (194 pins) left the incremental global router running for
# over 30 minutes. Pins still over a limit are listed and left to
# sign-off's antenna check, which fails on them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# Pins over a limit, from check_antennas' report: pin name and net name
proc violating_pins {report} {
  check_antennas -report_file $report
  set violating {}
  set channel [open $report]
  set net_name ""
  set pin_name ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin: +(\S+)} $line -> pin_name]} continue
    if {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set violating $pin_name $net_name
    }
  }
  close $channel
  return $violating
}

# A point 3 um outside the block's edge nearest the pin
proc outside_pin {cell iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$cell getBBox]
  set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
              [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  set nearest [lindex [lsort -integer -indices $gaps] 0]
  set offset [expr {3 * $dbu}]
  switch $nearest {
    0 { set x [expr {[$outline xMin] - $offset}] }
    1 { set x [expr {[$outline xMax] + $offset}] }
    2 { set y [expr {[$outline yMin] - $offset}] }
    3 { set y [expr {[$outline yMax] + $offset}] }
  }
  return [list $x $y]
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report $::env(REPORTS_DIR)/eco_antenna.log
set rounds 0
set added_total 0
while {$rounds < 6} {
  set violating [violating_pins $report]
  puts "ECO antenna: round $rounds, [dict size $violating] pins over a limit"
  if {![dict size $violating]} break
  remove_fillers
  global_route -start_incremental
  set added {}
  dict for {pin_name net_name} $violating {
    set net [$block findNet $net_name]
    set cell [$block findInst [file dirname $pin_name]]
    if {$cell eq "NULL" || $net eq "NULL"} {
      error "ECO antenna: pin $pin_name or net $net_name not found"
    }
    set iterm [$cell findITerm [file tail $pin_name]]
    if {$iterm eq "NULL"} {
      error "ECO antenna: pin $pin_name not found on [$cell getName]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set index [expr {$added_total + [llength $added]}]
    set behind_buffer 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match eco_antenna_buffer* [[$driver getInst] getName]]} {
        set behind_buffer 1
      }
    }
    if {[[$cell getMaster] isBlock] && $behind_buffer} {
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$index]
      [$diode findITerm DIODE] connect $net
      place_beside $diode {*}[outside_pin $cell $iterm]
      lappend added $diode
      puts "ECO antenna: $pin_name on $net_name behind its buffer gets a diode beside it"
    } elseif {[[$cell getMaster] isBlock]} {
      # A buf_8 just outside the block's edge at the pin, and a diode on
      # the wire into it
      lassign [outside_pin $cell $iterm] x y
      set buffer_name eco_antenna_buffer_$index
      set buffer_net eco_antenna_net_$index
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list $pin_name] \
        -buffer_name $buffer_name -net_name $buffer_net
      # The buffer is the driver of the pin's new net, whatever its name
      set new_net [$iterm getNet]
      set buffer NULL
      foreach driver [$new_net getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      if {$new_net eq $net || $buffer eq "NULL" || [[$buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_8"} {
        error "ECO antenna: no buffer inserted at $pin_name"
      }
      set buffer_name [$buffer getName]
      place_beside $buffer $x $y
      lappend added $buffer
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$index]
      [$diode findITerm DIODE] connect $net
      place_beside $diode $x $y
      lappend added $diode
      set new_wire [$new_net getWire]
      if {$new_wire ne "NULL"} {
        odb::dbWire_destroy $new_wire
      }
      puts "ECO antenna: $pin_name on $net_name gets $buffer_name (buf_8) and a diode beside it"
    } else {
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$index]
      [$diode findITerm DIODE] connect $net
      place_beside $diode {*}[$cell getLocation]
      lappend added $diode
      puts "ECO antenna: $pin_name on $net_name gets a diode beside its cell"
    }
  }
  incr added_total [llength $added]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    puts "ECO antenna: [$inst getName] at [$inst getLocation]"
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  incr rounds
}

set violating [violating_pins $report]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
if {[dict size $violating]} {
  puts "ECO antenna: $added_total cells added; [dict size $violating] pins still over a limit, left to sign-off's antenna check: [dict keys $violating]"
} else {
  puts "ECO antenna: $added_total cells added, no pin over a limit"
}
