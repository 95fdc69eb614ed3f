#!/usr/bin/env tclsh
# Run-time copies of the SRAM views: sram_views.tcl SRAM_MACRO_DIR OUT_DIR

lassign $argv source_dir out_dir
file mkdir $out_dir

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  # Liberty: no cell meets the 0.04 ns limit on the address and mask pins,
  # and repair_design stops on it; the SDC sets the limit instead
  set in [open $source_dir/lib/${macro}_TT_1p8V_25C.lib]
  set text [read $in]
  close $in
  set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
  if {$removed == 0} {
    error "$macro: no 0.04 ns max_transition found"
  }
  set out [open $out_dir/$macro.lib w]
  puts -nonewline $out $text
  close $out

  # LEF: the kit's abstract has no antenna values, so give every input pin a
  # gate area and let the flow repair the nets into it
  set in [open $source_dir/lef/$macro.lef]
  set text [read $in]
  close $in
  set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
  if {$added == 0} {
    error "$macro: no input pin found"
  }
  set out [open $out_dir/$macro.lef w]
  puts -nonewline $out $text
  close $out

  puts "$macro: $removed pin limits removed, $added input pins given a gate area"
}
