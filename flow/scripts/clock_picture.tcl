# Clock tree picture as SVG: every clock net drawn as a star from its driver
# to its loads, coloured by the driver's depth below the clock port; macros
# grey. openroad -exit clock_picture.tcl with CLOCK_DB and CLOCK_SVG set.

proc clock_picture_depths {block} {
  # Depth of each clock net's driver: the port's net is 0
  set depth {}
  set frontier {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      dict set depth [$net getName] 0
      lappend frontier $net
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set level [dict get $depth [$net getName]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach out [[$iterm getInst] getITerms] {
          if {![$out isOutputSignal]} continue
          set child [$out getNet]
          if {$child eq "NULL" || [$child getSigType] ne "CLOCK" || [dict exists $depth [$child getName]]} continue
          dict set depth [$child getName] [expr {$level + 1}]
          lappend next $child
        }
      }
    }
    set frontier $next
  }
  return $depth
}

# A line as a thin polygon: ImageMagick's own SVG renderer draws every
# stroke black, but fills polygons in their colour
proc clock_picture_line {x0 y0 x1 y1 colour width} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  if {$length < 0.01} { set length 0.01 }
  set nx [expr {-($y1 - $y0) / $length * $width / 2.0}]
  set ny [expr {($x1 - $x0) / $length * $width / 2.0}]
  return [format "<polygon points='%.2f,%.2f %.2f,%.2f %.2f,%.2f %.2f,%.2f' fill='%s'/>" \
    [expr {$x0 + $nx}] [expr {$y0 + $ny}] [expr {$x1 + $nx}] [expr {$y1 + $ny}] \
    [expr {$x1 - $nx}] [expr {$y1 - $ny}] [expr {$x0 - $nx}] [expr {$y0 - $ny}] $colour]
}

proc write_clock_picture {path {width 900}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double($width) / [$die dx]}]
  set height [expr {round([$die dy] * $scale)}]
  set colours {#000000 #1f77b4 #ff7f0e #2ca02c #d62728 #9467bd #8c564b #e377c2 #17becf #bcbd22 #7f7f7f #393b79 #637939}
  set depth [clock_picture_depths $block]
  set out [open $path w]
  puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='[expr {$width + 120}]' height='[expr {max($height, 180)}]'>"
  puts $out "<rect width='[expr {$width + 120}]' height='[expr {max($height, 180)}]' fill='white'/>"
  puts $out "<rect width='$width' height='$height' fill='white' stroke='black'/>"
  proc ::clock_picture_xy {x y} {
    upvar 1 die die scale scale
    return [list [expr {($x - [$die xMin]) * $scale}] [expr {[$die dy] * $scale - ($y - [$die yMin]) * $scale}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [clock_picture_xy [$box xMin] [$box yMax]] x y
    puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#e0e0e0' stroke='#808080'/>" \
      $x $y [expr {[$box getDX] * $scale}] [expr {[$box getDY] * $scale}]]
  }
  set deepest 0
  dict for {name level} $depth {
    set net [$block findNet $name]
    set colour [lindex $colours [expr {$level % [llength $colours]}]]
    set deepest [expr {max($deepest, $level)}]
    set source ""
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$source eq ""} continue
    lassign [clock_picture_xy {*}$source] x0 y0
    # Leaf nets, which reach only sinks, in thin grey; the trunk and branches
    # in their depth's colour
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    set stroke [expr {$leaf ? "#b8b8b8" : $colour}]
    set stroke_width [expr {$leaf ? 0.5 : 1.4}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lassign [clock_picture_xy [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x1 y1
      lappend lines($leaf) [clock_picture_line $x0 $y0 $x1 $y1 $stroke $stroke_width]
    }
    if {$driver ne "NULL" && !$leaf} {
      lappend lines(0) [format "<rect x='%.1f' y='%.1f' width='3' height='3' fill='%s'/>" [expr {$x0 - 1.5}] [expr {$y0 - 1.5}] $colour]
    }
  }
  # Leaves first, so that the branches are drawn over them
  foreach leaf {1 0} {
    if {[info exists lines($leaf)]} { puts $out [join $lines($leaf) \n] }
  }
  puts $out [clock_picture_line [expr {$width + 8}] [expr {9 + 12 * ($deepest + 1)}] [expr {$width + 18}] [expr {9 + 12 * ($deepest + 1)}] #b8b8b8 2]
  puts $out "<text x='[expr {$width + 22}]' y='[expr {13 + 12 * ($deepest + 1)}]' font-family='DejaVu Sans' font-size='11'>leaf nets</text>"
  for {set level 0} {$level <= $deepest} {incr level} {
    set colour [lindex $colours [expr {$level % [llength $colours]}]]
    puts $out "<rect x='[expr {$width + 8}]' y='[expr {4 + 12 * $level}]' width='10' height='10' fill='$colour'/>"
    puts $out "<text x='[expr {$width + 22}]' y='[expr {13 + 12 * $level}]' font-family='DejaVu Sans' font-size='11'>net depth $level</text>"
  }
  puts $out "</svg>"
  close $out
}

if {[info exists ::env(CLOCK_DB)]} {
  read_db $::env(CLOCK_DB)
  write_clock_picture $::env(CLOCK_SVG) [expr {[info exists ::env(CLOCK_WIDTH)] ? $::env(CLOCK_WIDTH) : 900}]
}
