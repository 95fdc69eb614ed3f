# Cells fixed against the pins they serve

# Places each {inst x y} entry (x and y in DBU, the pin's centre) in the free
# sites of the rows nearest to the pin, fixed so that the placers and the
# legaliser leave it there. Only fixed cells (taps, end caps and the cells
# placed here) count as taken; placed cells make way in legalisation.
proc place_against_pins {entries {reach_um 60.0}} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # Sites taken in each row, by row origin
  set taken [dict create]
  set row_by_y [dict create]
  foreach row $rows {
    set box [$row getBBox]
    dict lappend row_by_y [$box yMin] $row
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $row_by_y $y]} continue
      foreach row [dict get $row_by_y $y] {
        set origin [[$row getBBox] xMin]
        set first [expr {([$box xMin] - $origin) / $site_width}]
        set last [expr {([$box xMax] - $origin + $site_width - 1) / $site_width}]
        for {set index $first} {$index < $last} {incr index} {
          dict set taken "$row,$index" 1
        }
      }
    }
  }

  set reach [ord::microns_to_dbu $reach_um]
  set moved 0
  set worst 0
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry inst pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set sites [expr {($width + $site_width - 1) / $site_width}]
    # A tie cell keeps one site clear each side, against npc.2
    set pad [expr {[string match *__conb_* [[$inst getMaster] getName]] ? 1 : 0}]

    # Rows within reach, nearest first by their centre's distance from the pin
    set near {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] < $pin_x - $reach || [$box xMin] > $pin_x + $reach} continue
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$distance > $reach} continue
      lappend near [list $distance $row]
    }

    set best {}
    foreach candidate [lsort -integer -index 0 $near] {
      lassign $candidate distance row
      if {[llength $best] && $distance >= [lindex $best 0]} break
      set box [$row getBBox]
      set origin [$box xMin]
      set count [expr {([$box xMax] - $origin) / $site_width}]
      set centre [expr {round(($pin_x - $width / 2.0 - $origin) / double($site_width))}]
      for {set step 0} {$step * $site_width <= $reach} {incr step} {
        if {[llength $best] && $distance + $step * $site_width >= [lindex $best 0]} break
        foreach index [list [expr {$centre - $step}] [expr {$centre + $step}]] {
          if {$index - $pad < 0 || $index + $sites + $pad > $count} continue
          set free 1
          for {set offset -$pad} {$offset < $sites + $pad} {incr offset} {
            if {[dict exists $taken "$row,[expr {$index + $offset}]"]} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list [expr {$distance + $step * $site_width}] $row $index]
            break
          }
        }
        if {[llength $best] && [lindex $best 1] eq $row} break
      }
    }
    if {![llength $best]} {
      utl::error FLW 940 "No free site within [format %.0f $reach_um] um of the pin for [$inst getName]"
    }

    lassign $best distance row index
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $index * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    for {set offset -$pad} {$offset < $sites + $pad} {incr offset} {
      dict set taken "$row,[expr {$index + $offset}]" 1
    }
    set worst [expr {max($worst, $distance)}]
    incr moved
  }
  utl::info FLW 941 [format "%d cells fixed against their pins, the farthest %.1f um from its pin" \
    $moved [ord::dbu_to_microns $worst]]
}
