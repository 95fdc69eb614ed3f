# Top placement hook after global placement: the lane inputs get their
# buffers, the pool0 capture registers are moved to the north strip between
# pool0's port 1 and the pool port pins, then the scan chains are stitched by
# location.
#
# Global placement of binner_route_2 put pool0's 32 capture registers
# (pool0/read_data) at the east end of the north strip, beside the pool port's
# output mux, 2.3 mm from pool0's dout1 pins. The macro drives dout1 after the
# falling edge, so that wire had about 4 ns and missed setup by 0.649 ns at
# ss, while the register-to-pin path kept 1.8 ns. The register-to-pin path has
# about 2.5 ns for its wire (12 ns less the 6.6 ns output delay, the
# uncertainty, clock-to-output and the pool select) and the read path about
# 3.4 ns, so the registers go where the 2.9 mm from the dout1 pins to the
# pool_data pins divides in that ratio, about 1.7 mm east of the pins.
# pool1's registers lie beside both its port 1 and the pins and stay where
# global placement puts them.

# Lane input buffers
# Every lane input but the clock gets a buf_8 fixed in the rows next to its
# pin, and a tied one a tie cell of its own there, after global placement:
# ahead of it, the flow's buffer removal would take the buffers out again,
# and its repair stops on a net into a dont-touch pin. The lane's abstract
# offers the top's antenna repair only 0.06 um2 of gate on such a pin,
# against which wires of 300 to 870 um along the lane's edge stayed over the
# limit with 67 diodes. The buffer's gate of 0.7425 um2 ends the long wire at
# the top: with buf_4 (0.2475 um2) the repair at global routing left 15 of
# them over, as it adds no second diode to a net. Its output joins the short
# wire into the lane to diffusion on met1 or met2.
source $::env(FLOW_SCRIPTS)/pin_cells.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set entries {}
set count 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "lane"} continue
  foreach iterm [$lane getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} continue
    set tie ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        set tie $driver
      }
    }

    set buffered [odb::dbNet_create $block "lane_input_$count"]
    $iterm disconnect
    $iterm connect $buffered
    if {$tie ne ""} {
      set cell [odb::dbInst_create $block [[$tie getInst] getMaster] "lane_input_tie_$count"]
      [$cell findITerm [[$tie getMTerm] getName]] connect $buffered
      if {[llength [$net getITerms]] == 1} {
        set old [$tie getInst]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $old
      }
    } else {
      set cell [odb::dbInst_create $block $buffer_master "lane_input_buffer_$count"]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $buffered
    }
    set box [$iterm getBBox]
    lappend entries [list $cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr count
  }
}
place_against_pins $entries

# Collar, box of its capture registers in um (x0 y0 x1 y1)
set ::collar_capture_boxes {
  pool0 {1980.0 1702.0 2260.0 1730.0}
}

proc collar_capture_move {collar box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^$collar/read_data\\\\?\\\[(\\d+)\\\\?\\\]" $name -> bit]} {
      lappend registers [list $bit $inst]
    } elseif {$name eq "$collar/read_pending\$_DFF_PN0_"} {
      set pending $inst
    }
  }
  if {[llength $registers] != 32} {
    utl::error FLW 920 "$collar has [llength $registers] capture registers, expected 32"
  }
  # Bit order west to east, as the dout1 pins and the pool_data pins run,
  # sixteen to a row and two rows
  set columns 16
  set pitch [expr {($x1 - $x0) / $columns}]
  set moved 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry bit inst
    set x [expr {$x0 + ($bit % $columns) * $pitch}]
    set y [expr {$y0 + ($bit / $columns) * ($y1 - $y0) / 2.0}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {[info exists pending]} {
    $pending setLocation [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]] [ord::microns_to_dbu $y1]
    incr moved
  }
  utl::info FLW 921 [format "%s: %d capture cells moved into %.0f %.0f %.0f %.0f" $collar $moved $x0 $y0 $x1 $y1]
}

foreach {collar box} $::collar_capture_boxes {
  collar_capture_move $collar $box
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
