# Binning lane, hardened once and placed four times at the top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export VERILOG_FILES = $(PROJECT_DIR)/rtl/binner_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)
export SDC_FILE = $(PROJECT_DIR)/sdc/lane/func.sdc

# Scan
export SCAN_CHAINS = 4

# Floorplan: 715.3 x 522.24 um, so that the six-evaluator lane with its scan
# chains, taps and repair buffers fills 50% of the core at placement
# (182,300 um2 of cells and taps in run lane_place_5, on the larger core)
export DIE_AREA = 0 0 715.3 522.24
export CORE_AREA = 4.6 2.72 710.7 519.52
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# The top crosses the lane on met5 only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

export PLACE_DENSITY = 0.60

# After global placement the scan chains are stitched and every output
# port's driver is fixed against its pin
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/lane_place.tcl

# Clock tree: the clock gates and the gated branches are balanced against the
# free tree before timing repair
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts.tcl
