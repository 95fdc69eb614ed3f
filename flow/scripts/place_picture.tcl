# Placement picture as SVG: cells coloured by the unit that holds them, macros grey

proc write_place_picture {path {width 900}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double($width) / [$die dx]}]
  set height [expr {max(round([$die dy] * $scale), 420)}]
  set legend_x [expr {$width + 8}]
  set colours {#1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #7f7f7f #bcbd22 #17becf #393b79 #637939 #8c6d31 #843c39 #7b4173}
  set units {}

  set out [open $path w]
  puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='[expr {$width + 190}]' height='$height'>"
  puts $out "<rect width='[expr {$width + 190}]' height='$height' fill='white'/>"
  puts $out "<rect width='$width' height='[expr {round([$die dy] * $scale)}]' fill='white' stroke='black'/>"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] - [$die xMin]) * $scale}]
    set y [expr {[$die dy] * $scale - ([$box yMax] - [$die yMin]) * $scale}]
    set w [expr {max(0.6, [$box getDX] * $scale)}]
    set h [expr {max(0.6, [$box getDY] * $scale)}]
    if {[$master isBlock]} {
      puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#d0d0d0' stroke='black'/>" $x $y $w $h]
      puts $out [format "<text x='%.1f' y='%.1f' font-family='DejaVu Sans' font-size='12'>%s</text>" [expr {$x + 4}] [expr {$y + 14}] [$inst getName]]
      continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    if {[llength [split [$inst getName] /]] == 1} { set unit top }
    regsub {^u_march_\w+$} $unit {march engines} unit
    regsub {^(bank|pool|store)\d$} $unit {collars} unit
    regsub {^u_\w*reset\w*$} $unit {reset synchronizers} unit
    regsub {^u_allocator\d$} $unit {allocators} unit
    if {![dict exists $units $unit]} {
      dict set units $unit [lindex $colours [expr {[dict size $units] % [llength $colours]}]]
    }
    puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='%s'/>" $x $y $w $h [dict get $units $unit]]
  }

  set row 0
  dict for {unit colour} $units {
    puts $out "<rect x='$legend_x' y='[expr {4 + 12 * $row}]' width='10' height='10' fill='$colour'/>"
    puts $out "<text x='[expr {$legend_x + 14}]' y='[expr {13 + 12 * $row}]' font-family='DejaVu Sans' font-size='11'>$unit</text>"
    incr row
  }
  puts $out "</svg>"
  close $out
}
