# Standalone SDC of each level and mode, from the project's SDC on the routed databases
# tclsh scripts/write_standalone_sdc.tcl  (settings: STANDALONE_* environment variables)
#
# Each sdc/LEVEL/MODE.sdc is sourced in openroad on the level's 6_final
# database and parasitics with the clock tree built, and every constraint it
# sets is written out again with variables, port lists and the helper's
# reference pins resolved, under the comment it has in the source. The file is
# then read alone in a fresh sta session. It must read without a warning, add
# no check_setup warning, and give the same worst slack and the same
# constraints, as write_sdc sees them, as the project's SDC.
#
# STANDALONE_EDIT names a command that is given each written file before it is
# read back (see tests/standalone_sdc). Exit status: 0 when every file reads
# back alike, 1 when one differs, 2 when the check cannot run.

set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set pdk_root [setting PDK_ROOT /opt/pdk]
set corner [setting STANDALONE_CORNER ss_100C_1v60]
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_libs [list $root/build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib $root/build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib]
set lane_lib $root/build/lane/views/lane_$corner.lib

# Liberty of a level at the corner
proc read_libraries {level} {
  read_liberty $::cell_lib
  if {$level eq "binner"} {
    foreach path $::sram_libs {
      read_liberty $path
    }
    read_liberty $::lane_lib
  }
}

# Worst setup and hold slack, check_setup and the timer's own view of the
# constraints, for the driver to compare
proc write_figures {prefix} {
  set channel [open $prefix.figures w]
  puts $channel "setup [sta::worst_slack -max]"
  puts $channel "hold [sta::worst_slack -min]"
  puts $channel "setup_tns [sta::total_negative_slack -max]"
  puts $channel "hold_tns [sta::total_negative_slack -min]"
  close $channel
  sta::redirect_string_begin
  check_setup -verbose
  write_text $prefix.check_setup [sta::redirect_string_end]
  write_sdc -no_timestamp -digits 6 $prefix.effective.sdc
}

switch [setting STANDALONE_ROLE driver] {
  write {
    set level $::env(STANDALONE_LEVEL)
    set mode $::env(STANDALONE_MODE)
    set source_sdc sdc/$level/$mode.sdc
    set output $::env(STANDALONE_SDC)
    cd $root

    read_libraries $level
    read_db $::env(STANDALONE_DB)
    read_spef $::env(STANDALONE_SPEF)

    # Netlist for the check, with the antenna diodes that the parasitics
    # name; taps, fill and decaps have no signal pin and are left out
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
          if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical $::env(STANDALONE_NETLIST)

    # Commands that set constraints, recorded where an SDC file calls them
    # directly; calls from inside a helper's procedures are its own business
    set recorded {}
    set commands {
      create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
      set_clock_uncertainty set_propagated_clock set_clock_sense set_sense set_input_delay
      set_output_delay set_input_transition set_driving_cell set_drive set_load set_fanout_load
      set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
      set_logic_zero set_logic_one set_logic_dc set_disable_timing set_timing_derate
      set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
      set_max_time_borrow set_data_check set_clock_gating_check set_ideal_network
      set_ideal_latency set_ideal_transition set_wire_load_model set_wire_load_mode
      set_operating_conditions group_path set_port_fanout_number set_resistance set_units
    }
    # The timer reads the command text of every frame as a list, so each
    # line of the wrapper must be one
    foreach command $commands {
      if {[info commands ::$command] eq ""} continue
      rename ::$command ::standalone_real_$command
      proc ::$command {args} [format {
        set caller [info frame -1]
        if {[dict get $caller type] eq "source" && [string match */sdc/*.sdc [dict get $caller file]]} {
          lappend ::recorded [list %1$s [dict get $caller file] [dict get $caller line] $args]
        }
        set call [linsert $args 0 ::standalone_real_%1$s]
        uplevel 1 $call
      } $command]
    }

    # Sign-off form: test pins held, clock tree built
    unset -nocomplain ::env(SDC_TEST_PINS)
    set ::clock_tree_built 1
    if {[catch {source $source_sdc} message]} {
      give_up "$source_sdc: $message"
    }
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    write_figures $::env(STANDALONE_PREFIX).original

    # Objects back to SDC words. A port list that holds a whole bus names the
    # bus, and lib cells are named in any library.
    proc bus_words {names} {
      set bits {}
      set words {}
      foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
          dict lappend bits $bus $bit
        } else {
          lappend words $name
        }
      }
      dict for {bus present} $bits {
        if {[llength $present] == [llength [get_ports -quiet "$bus\[*\]"]]} {
          lappend words "$bus\[*\]"
        } else {
          foreach bit [lsort -integer $present] { lappend words "$bus\[$bit\]" }
        }
      }
      return $words
    }

    proc name_list {command names} {
      if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
        return "\[$command [lindex $names 0]\]"
      }
      return "\[$command {[join $names { }]}\]"
    }

    proc object_words {objects} {
      set groups {}
      foreach object $objects {
        dict lappend groups [sta::object_type $object] $object
      }
      set parts {}
      dict for {type members} $groups {
        switch $type {
          Port { lappend parts [name_list get_ports [bus_words [lmap object $members {get_full_name $object}]]] }
          Pin { lappend parts [name_list get_pins [lmap object $members {get_full_name $object}]] }
          Instance { lappend parts [name_list get_cells [lmap object $members {get_full_name $object}]] }
          Net { lappend parts [name_list get_nets [lmap object $members {get_full_name $object}]] }
          Clock { lappend parts [name_list get_clocks [lmap object $members {get_name $object}]] }
          LibertyCell { lappend parts [name_list get_lib_cells [lsort -unique [lmap object $members {string cat */ [get_name $object]}]]] }
          default { give_up "cannot write a $type object" }
        }
      }
      if {[llength $parts] == 1} {
        return [lindex $parts 0]
      }
      return "\[concat [join $parts { }]\]"
    }

    proc is_object_list {word} {
      if {[catch {llength $word} count] || $count == 0} { return 0 }
      foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} { return 0 }
      }
      return 1
    }

    proc command_line {command arguments} {
      set words [list $command]
      foreach word $arguments {
        if {[is_object_list $word]} {
          lappend words [object_words $word]
        } elseif {$command in {set_max_transition set_max_capacitance set_max_fanout} && $word eq [current_design]} {
          lappend words {[current_design]}
        } else {
          lappend words [list $word]
        }
      }
      return [join $words " "]
    }

    # Comment block right above a call in its file. Blank lines, variable
    # settings and the braces of an if are passed over; any other command
    # ends the block.
    proc comment_above {file line} {
      global source_lines
      if {![info exists source_lines($file)]} {
        set source_lines($file) [split [read_text $file] "\n"]
      }
      set block {}
      for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $source_lines($file) $index]]
        if {[string match "#*" $text]} {
          set block [linsert $block 0 $text]
        } elseif {$text eq "" || [regexp {^(set\s|if\s|\}\s*else|\}$)} $text]} {
          continue
        } else {
          break
        }
      }
      return $block
    }

    set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis
                    set_disable_timing set_clock_groups set_logic_zero set_logic_one set_sense set_clock_sense}

    # Output: the source's order and comments, one command a line
    set commit [string trim [exec git -C $root rev-parse --short HEAD]]
    if {[string trim [exec git -C $root status --porcelain -- sdc]] ne ""} {
      append commit " with uncommitted changes in sdc/"
    }
    set lines [list \
      "# Generated by scripts/write_standalone_sdc.tcl from $source_sdc (commit $commit); do not edit" \
      "# Level $level, mode $mode, resolved on [file tail $::env(STANDALONE_DB)] with its parasitics at $corner." \
      "# The port budgets count from the register that the clock reaches nearest its mean arrival" \
      "# in this layout, named as -reference_pin. Clocks are propagated."]
    set last_block {}
    set previous {}
    set clocks_done 0
    foreach call $recorded {
      lassign $call command file line arguments
      set block [comment_above $file $line]
      if {![llength $block] && $command in $exceptions && $previous ni $exceptions} {
        # An exception without a comment of its own joins the exceptions
        # right above it, or else repeats the last reason
        set block $last_block
      }
      if {[llength $block]} {
        lappend lines "" {*}$block
        set last_block $block
      }
      lappend lines [command_line $command $arguments]
      set previous $command

      # Propagated clocks once the clocks are defined
      if {!$clocks_done && $command eq "create_clock"} {
        set next_index [expr {[lsearch -exact $recorded $call] + 1}]
        if {[lindex $recorded $next_index 0] ne "create_clock"} {
          lappend lines "set_propagated_clock \[all_clocks\]"
          set clocks_done 1
        }
      }
    }
    write_text $output "[join $lines \n]\n"
    exit 0
  }

  check {
    set level $::env(STANDALONE_LEVEL)
    read_libraries $level
    read_verilog $::env(STANDALONE_NETLIST)
    link_design $level
    read_spef $::env(STANDALONE_SPEF)
    # A file that stops read_sdc is a finding, not a session that cannot run
    if {[catch {read_sdc $::env(STANDALONE_SDC)} message]} {
      write_text $::env(STANDALONE_PREFIX).standalone.read_error $message
      exit 0
    }
    write_figures $::env(STANDALONE_PREFIX).standalone
    exit 0
  }

  driver {}
  default {
    give_up "unknown STANDALONE_ROLE [setting STANDALONE_ROLE {}]"
  }
}

# Driver
set out [file normalize [setting STANDALONE_OUT $root/build/standalone_sdc]]
set work [file normalize [setting STANDALONE_WORK $out/work]]
set levels [setting STANDALONE_LEVELS {lane binner}]
set modes [setting STANDALONE_MODES {func shift bist}]
set jobs [setting STANDALONE_JOBS 2]
set edit [setting STANDALONE_EDIT ""]
set results [dict create \
  lane [setting STANDALONE_LANE_RESULTS $root/build/lane/results/sky130hd/lane/base] \
  binner [setting STANDALONE_TOP_RESULTS $root/build/binner/results/sky130hd/binner/base]]
set started [clock seconds]

foreach tool {openroad sta git} {
  if {[auto_execok $tool] eq ""} {
    give_up "$tool is not on PATH"
  }
}
foreach level $levels {
  if {![dict exists $results $level]} {
    give_up "unknown level $level"
  }
  set needed [list $cell_lib]
  if {$level eq "binner"} {
    lappend needed {*}$sram_libs $lane_lib
  }
  foreach suffix {odb spef} {
    lappend needed [dict get $results $level]/6_final.$suffix
  }
  foreach mode $modes {
    lappend needed $root/sdc/$level/$mode.sdc
  }
  foreach path $needed {
    if {![file readable $path]} {
      give_up "cannot read $path"
    }
  }
}
file mkdir $work

# Runs sessions JOBS at a time; each is {name role level mode tool}
proc run_sessions {sessions} {
  global jobs work script results out
  set failed {}
  for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
      lassign $session name role level mode tool
      set directory [dict get $results $level]
      set ::env(STANDALONE_ROLE) $role
      set ::env(STANDALONE_LEVEL) $level
      set ::env(STANDALONE_MODE) $mode
      set ::env(STANDALONE_DB) $directory/6_final.odb
      set ::env(STANDALONE_NETLIST) $work/${level}_$mode.v
      set ::env(STANDALONE_SPEF) $directory/6_final.spef
      set ::env(STANDALONE_SDC) $out/$level/$mode.sdc
      set ::env(STANDALONE_PREFIX) $work/${level}_$mode
      dict set running $name [open "|$tool -threads 1 -no_init -no_splash -exit $script >& $work/$name.log" w]
    }
    dict for {name channel} $running {
      if {[catch {close $channel}]} {
        lappend failed $name
      }
    }
  }
  return $failed
}

# Written files
set writes {}
foreach level $levels {
  file mkdir $out/$level
  foreach mode $modes {
    file delete $out/$level/$mode.sdc {*}[glob -nocomplain $work/${level}_$mode.*]
    lappend writes [list ${level}_${mode}_write write $level $mode openroad]
  }
}
set failed [run_sessions $writes]

if {$edit ne ""} {
  foreach level $levels {
    foreach mode $modes {
      if {[file exists $out/$level/$mode.sdc] && [catch {exec {*}$edit $out/$level/$mode.sdc} message]} {
        give_up "STANDALONE_EDIT failed on $level/$mode.sdc: $message"
      }
    }
  }
}

# Read back alone
set checks {}
foreach level $levels {
  foreach mode $modes {
    if {"${level}_${mode}_write" ni $failed && [file exists $out/$level/$mode.sdc]} {
      lappend checks [list ${level}_${mode}_check check $level $mode sta]
    }
  }
}
lappend failed {*}[run_sessions $checks]

proc read_figures {path} {
  set figures {}
  if {[file readable $path]} {
    foreach line [split [string trim [read_text $path]] "\n"] {
      if {[regexp {^(\S+) (\S+)$} $line -> key value]} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

proc constraint_lines {path} {
  lsort [lsearch -all -inline -not -regexp [split [read_text $path] "\n"] {^\s*(#.*)?$}]
}

# Table
set differ 0
set undecided 0
set notes {}
puts [format "%-7s %-6s %11s %11s %11s %11s %9s  %s" level mode "setup orig" "setup alone" "hold orig" "hold alone" lines result]
foreach level $levels {
  foreach mode $modes {
    set prefix $work/${level}_$mode
    set name "$level $mode"
    set problems {}
    foreach role {write check} {
      if {"${level}_${mode}_$role" in $failed} {
        lappend problems "the $role session failed, see $work/${level}_${mode}_$role.log"
      }
    }
    if {[file exists $prefix.standalone.read_error]} {
      incr differ
      puts [format "%-7s %-6s %11s %11s %11s %11s %9s  %s" $level $mode - - - - - "read_sdc stops: [read_text $prefix.standalone.read_error]"]
      continue
    }
    set original [read_figures $prefix.original.figures]
    set alone [read_figures $prefix.standalone.figures]
    foreach figures [list $original $alone] {
      foreach key {setup hold} {
        if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
          lappend problems "figures missing"
          break
        }
      }
    }
    if {[llength $problems]} {
      incr undecided
      puts [format "%-7s %-6s %11s %11s %11s %11s %9s  %s" $level $mode - - - - - "cannot run: [join [lsort -unique $problems] {; }]"]
      continue
    }

    set result {}
    set setup_original [dict get $original setup]
    set setup_alone [dict get $alone setup]
    set hold_original [dict get $original hold]
    set hold_alone [dict get $alone hold]
    if {abs($setup_original - $setup_alone) > 1e-6 || abs($hold_original - $hold_alone) > 1e-6} {
      lappend result "slack differs"
    }

    # Warnings of the session that read the written file alone
    set warnings [lsearch -all -inline -regexp [split [read_text $work/${level}_${mode}_check.log] "\n"] {^(Warning|Error|ERROR)}]
    if {[llength $warnings]} {
      lappend result "[llength $warnings] warnings on reading, first: [lindex $warnings 0]"
    }
    # check_setup must be clean, or else warn exactly as on the project's
    # SDC, which is then reported as a note
    set unclean [string trim [read_text $prefix.standalone.check_setup]]
    if {$unclean ne ""} {
      if {$unclean eq [string trim [read_text $prefix.original.check_setup]]} {
        set warnings [lmap line [lsearch -all -inline [split $unclean \n] Warning*] {string range $line 9 end}]
        lappend notes "$level $mode: check_setup warns on the project's SDC too: [join $warnings { }]"
      } else {
        lappend result "check_setup: [lindex [split $unclean \n] 0]"
      }
    }

    # The constraints as the timer holds them, line for line
    set written [constraint_lines $prefix.original.effective.sdc]
    set read_back [constraint_lines $prefix.standalone.effective.sdc]
    if {$written ne $read_back} {
      set only_original {}
      set only_alone {}
      foreach line $written { if {$line ni $read_back} { lappend only_original $line } }
      foreach line $read_back { if {$line ni $written} { lappend only_alone $line } }
      lappend result "constraints differ ([llength $only_original] lines only in the original, [llength $only_alone] only read back; first: [lindex [concat $only_original $only_alone] 0])"
    }
    if {[llength $result]} {
      incr differ
    } else {
      set result same
    }
    set count [llength [lsearch -all -inline -not -regexp [split [read_text $out/$level/$mode.sdc] "\n"] {^\s*(#.*)?$}]]
    puts [format "%-7s %-6s %11.3f %11.3f %11.3f %11.3f %9d  %s" $level $mode $setup_original $setup_alone $hold_original $hold_alone $count [join $result ", "]]
  }
}
puts ""
foreach note $notes {
  puts "NOTE  $note"
}
puts "Slack in ns at $corner, on each level's 6_final database and parasitics; lines are the written file's commands"
puts "Files: $out/LEVEL/MODE.sdc; logs and the timer's constraints: $work"
puts [format "Elapsed: %d s with %d sessions at a time" [expr {[clock seconds] - $started}] $jobs]

if {$undecided} {
  puts "write_standalone_sdc: $undecided level and mode pair(s) could not be checked"
  exit 2
}
if {$differ} {
  puts "write_standalone_sdc: $differ file(s) do not read back as the project's SDC"
  exit 1
}
puts "write_standalone_sdc: every file stands alone and reads back as the project's SDC"
exit 0
