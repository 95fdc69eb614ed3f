# Lane placement hook after global placement: the scan chains are stitched by
# location, then each output port's driver is fixed against its pin.
#
# A driver left where global placement puts it can stand 350 um from its pin,
# and the router may then join the pin's wire to it only on met4. The top's
# wire on that pin, and the lane's own met2 and met3 on it, then reach the
# top's gates with no diffusion to drain them, which neither level's antenna
# check can see. Against its pin the driver is joined on met1 or met2.

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/pin_cells.tcl

set block [ord::get_db_block]
set entries {}
set drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    utl::error FLW 942 "Output [$bterm getName] has no driver"
  }
  if {[dict exists $drivers $driver]} {
    utl::error FLW 943 "[$driver getName] drives [dict get $drivers $driver] and [$bterm getName]"
  }
  dict set drivers $driver [$bterm getName]
  set box [$bterm getBBox]
  lappend entries [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
place_against_pins $entries
