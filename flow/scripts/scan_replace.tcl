# Scan flops in place of plain ones; the chains are stitched after placement

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# scan_replace picks flops with both outputs although every register uses Q
# alone. Rebuild those as the smaller single-output cells under the same name.
set block [ord::get_db_block]
set single_output {sdfrbp sdfrtp sedfxbp sedfxtp sdfxbp sdfxtp sdfsbp sdfstp}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d)$} [[$inst getMaster] getName] -> kind drive]} continue
  if {![dict exists $single_output $kind]} continue
  if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $single_output $kind]_$drive]
  if {$master eq "NULL"} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $single_output $kind]_1]
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set rebuilt [odb::dbInst_create $block $master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $rebuilt
  }
  dict for {pin net} $nets {
    [$rebuilt findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 902 "Rebuilt $swapped scan flops as single-output cells."
