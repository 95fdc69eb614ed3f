# Lane pins: the bank interface on the north edge, clock, reset and scan on the south edge

source $::env(FLOW_SCRIPTS)/edge_pins.tcl

set die [ord::get_die_area]
set width [lindex $die 2]

# The bank sits centred above the lane with port 0 on its south edge and the
# port 1 address on its east side. Wires from pins under the bank can only run
# sideways in the gap below it, so only the bank's own pins are placed under
# it, and the rest go to the two ends, below the gaps between the banks.
set bank_width 479.78
set bank_left [expr {($width - $bank_width) / 2.0}]
set bank_right [expr {$bank_left + $bank_width}]

# West end: broadcast and allocator
place_edge_pins [bus_bits {cmd_valid cmd_ready cmd_data
  link_grant_valid link_grant_addr link_exhausted link_valid link_addr link_data link_done}] \
  north 8.0 [expr {$bank_left - 4.0}] met2

# Under the bank: write port on the west half, read address on the east side
place_edge_pins [bus_bits {state_write state_write_addr state_write_data}] \
  north [expr {$bank_left + 10.0}] [expr {$bank_left + 290.0}] met2
place_edge_pins [bus_bits {state_read state_read_addr}] \
  north [expr {$bank_right - 80.0}] [expr {$bank_right - 10.0}] met2

# East end: captured read data, records and status
place_edge_pins [bus_bits {state_read_data record_valid record_data record_almost_full
  status_busy status_frame status_push_error status_pop_error status_pool_error}] \
  north [expr {$bank_right + 4.0}] [expr {$width - 8.0}] met2

# South, around the clock in the middle
set south [bus_bits {lane_index scan_in scan_en clk rst_n test_mode scan_out}]
set middle [expr {$width / 2.0}]
place_edge_pins $south south [expr {$middle - 60.0}] [expr {$middle + 60.0}] met2
