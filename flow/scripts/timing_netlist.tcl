# Netlist of a routed level for flat timing, antenna diodes kept
#
# The flow's 6_final.v leaves the diodes out as physical-only cells, so the
# capacitance that the SPEF puts on their pins was dropped in flat sessions.

read_db $::env(NETLIST_DB)

# Taps, fill and decap have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_\d+$} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *__diode_* [[$inst getMaster] getName]]} {
    incr diodes
  }
}
puts "$::env(NETLIST_OUT): $diodes antenna diodes"
