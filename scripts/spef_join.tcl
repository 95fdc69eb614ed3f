# Top and lane SPEF joined at the lane pins, for flat sessions in sta

namespace eval spef_join {
  variable top_totals {}
  variable lane_totals {}
  variable instances {}
  variable tolerance 1e-4
}

proc spef_join::cap_scale {line} {
  if {![regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> scale unit]} {
    error "unknown capacitance unit: $line"
  }
  return [expr {$scale * ($unit eq "FF" ? 1e-3 : 1.0)}]
}

# D_NET totals in pF by net name
proc spef_join::net_totals {path} {
  set channel [open $path]
  set names {}
  set totals {}
  set scale {}
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[string match {\*C_UNIT *} $line]} {
      set scale [cap_scale $line]
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index [regsub -all {\\(.)} $name {\1}]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set totals $net [expr {$total * $scale}]
    }
  }
  close $channel
  return $totals
}

# One D_NET with ports: the ports' capacitors moved to new nodes
proc spef_join::move_port_caps {lines ports out} {
  set net [lindex [regexp -all -inline {\S+} [lindex $lines 0]] 1]
  set highest 0
  set devices 0
  set section {}
  set moved {}
  set text {}
  foreach line $lines {
    if {[string index $line 0] eq "*"} {
      set section [lindex [regexp -all -inline {\S+} $line] 0]
    } elseif {$section in {*CAP *RES}} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] < 3} continue
      if {$section eq "*RES"} {
        set devices [expr {max($devices, [lindex $fields 0])}]
      }
      foreach node [lrange $fields 1 end-1] {
        if {[string first $net: $node] == 0 && [string is digit -strict [string range $node [string length $net:] end]]} {
          set highest [expr {max($highest, [string range $node [string length $net:] end])}]
        }
      }
    }
  }
  foreach port $ports {
    dict set moved $port $net:[incr highest]
  }

  set section {}
  set used {}
  foreach line $lines {
    if {[string trimright $line] eq "*END"} {
      if {$section ne "*RES" && [dict size $used]} {
        lappend text *RES
      }
      dict for {port node} $used {
        lappend text "[incr devices] $port $node 0.001"
      }
      lappend text $line
      continue
    }
    if {[string index $line 0] eq "*"} {
      set section [lindex [regexp -all -inline {\S+} $line] 0]
    } elseif {$section eq "*CAP"} {
      set fields [regexp -all -inline {\S+} $line]
      set changed 0
      for {set position 1} {$position < [llength $fields] - 1} {incr position} {
        set node [lindex $fields $position]
        if {[dict exists $moved $node]} {
          lset fields $position [dict get $moved $node]
          dict set used $node [dict get $moved $node]
          set changed 1
        }
      }
      if {$changed} {
        set line [join $fields " "]
      }
    }
    lappend text $line
  }
  puts $out [join $text "\n"]
}

# Copy of a lane SPEF for reading with -path, and its port nets' totals
proc spef_join::lane_copy {source target} {
  variable lane_totals
  set lane_totals {}
  set in [open $source]
  set out [open $target w]
  set scale {}
  set lines {}
  set ports {}
  set section {}
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set lines [list $line]
      set ports {}
      set section *D_NET
      continue
    }
    if {$section eq ""} {
      if {[string match {\*C_UNIT *} $line]} {
        set scale [cap_scale $line]
      }
      puts $out $line
      continue
    }
    lappend lines $line
    if {[string index $line 0] eq "*"} {
      set fields [regexp -all -inline {\S+} $line]
      set section [lindex $fields 0]
      if {$section eq "*P"} {
        lappend ports [lindex $fields 1]
        set section *CONN
      }
    }
    if {[string trimright $line] eq "*END"} {
      if {[llength $ports]} {
        lassign [regexp -all -inline {\S+} [lindex $lines 0]] -> net total
        foreach port $ports {
          dict set lane_totals [regsub -all {\\(.)} $port {\1}] [list $net [expr {$total * $scale}]]
        }
        move_port_caps $lines $ports $out
      } else {
        puts $out [join $lines "\n"]
      }
      set section {}
      set lines {}
    }
  }
  close $in
  close $out
  if {[llength $lines]} {
    error "$source ends inside a D_NET"
  }
  if {![dict size $lane_totals]} {
    error "no port nets in $source"
  }
}

# OpenSTA keeps a coupling capacitor only on a node whose net is the D_NET
# being read. Under -path a lane port node is the instance's hierarchical pin,
# whose net is the top's net, so the coupling on every lane port node was
# dropped. We read a copy of the lane SPEF with each port's capacitors moved
# to a new internal node 0.001 ohm from the port. The top is read first,
# because reading a top net replaces the network that lane nets joined.
proc spef_join::read_lane_spef {top_spef lane_spef lanes} {
  variable top_totals
  variable instances $lanes
  if {[catch {set top_totals [net_totals $top_spef]} message]} {
    puts "ERROR spef join: $message"
    exit 2
  }
  read_spef $top_spef

  set directory [expr {[info exists ::env(TMPDIR)] && $::env(TMPDIR) ne "" ? $::env(TMPDIR) : "/tmp"}]
  if {[catch {
    close [file tempfile copy [file join $directory lane_join.spef]]
    lane_copy $lane_spef $copy
  } message]} {
    puts "ERROR spef join: $message"
    exit 2
  }
  foreach instance $lanes {
    read_spef -path $instance $copy
  }
  file delete $copy
}

# A top net that only joins lane pins has no D_NET in the top SPEF
proc spef_join::top_loads {net} {
  set count [llength [get_ports -quiet -of_objects $net]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      incr count
    }
  }
  return $count
}

# Every net at a lane pin must load its driver with the top's D_NET total
# plus those of the lane nets on it.
proc spef_join::check {} {
  variable top_totals
  variable lane_totals
  variable instances
  variable tolerance
  if {![dict size $lane_totals]} {
    puts "ERROR spef join: no lane SPEF was read"
    exit 2
  }
  set scene [sta::cmd_scene]
  set expected {}
  set nets {}
  set counted {}
  set problems {}
  foreach instance $instances {
    dict for {port entry} $lane_totals {
      lassign $entry lane_net total
      set pin [sta::find_pin $instance/$port]
      if {$pin eq "NULL"} {
        lappend problems "$instance/$port: no such pin"
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} continue
      set name [get_full_name $net]
      if {![dict exists $expected $name]} {
        set plain [regsub -all {\\(.)} $name {\1}]
        if {[dict exists $top_totals $plain]} {
          dict set expected $name [dict get $top_totals $plain]
        } elseif {[top_loads $net]} {
          lappend problems "$name: not in the top SPEF"
          continue
        } else {
          dict set expected $name 0.0
        }
        dict set nets $name $net
      }
      if {![dict exists $counted $instance $lane_net]} {
        dict set counted $instance $lane_net 1
        dict set expected $name [expr {[dict get $expected $name] + $total}]
      }
    }
  }

  set largest 0.0
  dict for {name want} $expected {
    set have [expr {[[dict get $nets $name] wire_capacitance $scene max] * 1e12}]
    set difference [expr {$have - $want}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s: driver sees %.5f pF of wire, SPEF totals %.5f pF (%+.2f fF)" \
        $name $have $want [expr {$difference * 1e3}]]
    }
  }
  puts [format "spef join: %d nets at the lane pins of %s, largest difference %+.4f fF" \
    [dict size $expected] $instances [expr {$largest * 1e3}]]
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    puts "ERROR spef join: [llength $problems] nets lose or gain capacitance where the lane and top SPEF join"
    exit 2
  }
}
