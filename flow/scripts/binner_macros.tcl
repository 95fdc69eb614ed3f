# Top macros: the lane row over the south strip, a bank centred above each
# lane, and the north row pool0, store0, store1, pool1 under the north strip

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# The one placed block whose name matches
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Put the lower left corner of the macro's outline at x, y
proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] \
    [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus LOCKED
  utl::info FLW 911 [format "%s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

proc width_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }

# First row at or above y where an SRAM's top edge lands 0.3 to 1.5 um above
# a multiple of 6.9 um. An edge 0.8 um above routed its pins cleanly, where
# 2.5 and 3.6 um overflowed.
proc sram_row {y height} {
  upvar #0 core_bottom bottom row_height row
  set y [expr {$bottom + ceil(($y - $bottom) / $row - 1e-6) * $row}]
  while {fmod($y + $height - 0.3 + 1e-6, 6.9) > 1.2} {
    set y [expr {$y + $row}]
  }
  return $y
}

proc snap {x} {
  upvar #0 core_left left site_width site
  return [expr {$left + round(($x - $left) / $site) * $site}]
}

# Lane row: flush with the core's sides, with the channels that remain, over
# a south strip of about 40 um
set lanes {}
for {set index 0} {$index < 4} {incr index} {
  lappend lanes [find_macro u_lane$index]
}
set lane_width [width_of [lindex $lanes 0]]
set lane_height [height_of [lindex $lanes 0]]
set channel [expr {floor(($core_right - $core_left - 4 * $lane_width) / 3 / $site_width + 1e-6) * $site_width}]
if {$channel > 40.0} {
  utl::error FLW 912 "Lane channels of $channel um exceed 40 um"
}
set lane_y [expr {$core_bottom + ceil(40.0 / $row_height) * $row_height}]
set index 0
foreach lane $lanes {
  place_at $lane [expr {$core_left + $index * ($lane_width + $channel)}] $lane_y R0
  incr index
}

# Bank row: bankN centred above u_laneN, port 0 down towards the lane, over a
# gap of at least 56 um where the lane pins fan out to the bank gaps
set bank_y [sram_row [expr {$lane_y + $lane_height + 56.0}] [height_of [find_macro bank0/*u_sram]]]
set index 0
foreach lane $lanes {
  set bank [find_macro bank$index/*u_sram]
  set lane_x [ord::dbu_to_microns [[$lane getBBox] xMin]]
  place_at $bank [snap [expr {$lane_x + ($lane_width - [width_of $bank]) / 2.0}]] $bank_y R0
  incr index
}

# North row: pools flush with the core's sides and port 1 up towards the pool
# port; the stores flipped so that port 0 faces the intake, with the widest
# gap between them for the record path to the merge
set pool0 [find_macro pool0/*u_sram]
set pool1 [find_macro pool1/*u_sram]
set store0 [find_macro store0/*u_sram]
set store1 [find_macro store1/*u_sram]
set sram_width [width_of $pool0]
set north_y [sram_row [expr {$core_top - 76.0 - [height_of $pool0]}] [height_of $pool0]]
set side_gap 90.0
place_at $pool0 $core_left $north_y R0
place_at $store0 [snap [expr {$core_left + $sram_width + $side_gap}]] $north_y MX
place_at $store1 [snap [expr {$core_right - 2 * $sram_width - $side_gap}]] $north_y MX
place_at $pool1 [expr {$core_right - $sram_width}] $north_y R0

# Keep the placer out of the lane channels, which carry the clock trunk and
# the wires between the south strip and the bank row; repair may still use them
for {set index 0} {$index < 3} {incr index} {
  set left [[lindex $lanes $index] getBBox]
  set right [[lindex $lanes [expr {$index + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  $blockage setSoft
}
