# Bentong-BIN top level: eight SRAMs, four lane instances and the top's own logic

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = binner
export DESIGN_NICKNAME = binner
export VERILOG_FILES = $(PROJECT_DIR)/rtl/binner_pkg.sv \
                       $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_DIR)/sdc/binner/func.sdc

# The lane is hardened on its own and enters synthesis and layout as its
# abstract and timing views, so its RTL is left out here
LANE_VIEWS = $(PROJECT_DIR)/build/lane/views
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lef) $(LANE_VIEWS)/lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/lane_tt_025C_1v80.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/lane_ss_100C_1v60.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/lane_ff_n40C_1v95.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                        $(PROJECT_DIR)/build/lane/results/sky130hd/lane/base/6_final.gds

# Scan
export SCAN_CHAINS = 8

# Floorplan: twice as wide as tall, derived in the floorplan notes
export DIE_AREA = 0 0 3600 1800
export CORE_AREA = 19.78 10.88 3579.72 1789.12
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/binner_macros.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/binner_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/binner_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/binner_pdn.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export IO_PLACER_H = met3
export IO_PLACER_V = met2

export PLACE_DENSITY = 0.45

# After global placement pool0's capture registers move to the north strip
# between its port 1 and the pool port pins, and the scan chains are stitched
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/binner_place.tcl

# Repair keeps half of the slew and capacitance limits in hand at the top: the
# antenna diodes and detours added after global routing took 251 pins of the
# first routed top past the 1.5 ns slew limit (worst 2.02 ns, an SRAM address
# pin behind its collar) with a fifth in hand
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# Clock tree: the SRAM clock pins leave the tree builder's macro tree and join
# the register tree beside them; the lane pins keep their views' insertion delay
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/binner_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/binner_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware
