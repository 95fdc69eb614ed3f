# Top pins: the hub's three interfaces on the north edge in its order, APB,
# clocks, resets and test on the south edge

source $::env(FLOW_SCRIPTS)/edge_pins.tcl

# North, least significant bit first from the west
place_edge_pins [bus_bits {hub_valid hub_ready hub_data}] north 60.0 1000.0 met2
place_edge_pins [bus_bits {bin_valid bin_ready bin_data}] north 1100.0 2300.0 met2
place_edge_pins [bus_bits {pool_read pool_ready pool_addr pool_data}] north 2450.0 3140.0 met2

# South: APB to the west, the clock at the foot of the channel between lanes 1
# and 2, test to the east
place_edge_pins [bus_bits {psel penable pwrite paddr pwdata prdata pready pslverr pclk presetn}] south 200.0 1400.0 met2
place_edge_pins [bus_bits {rst_n clk}] south 1590.0 1600.0 met2
place_edge_pins [bus_bits {test_mode scan_en scan_in scan_out}] south 1800.0 3000.0 met2
