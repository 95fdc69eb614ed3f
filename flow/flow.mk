# Flow targets of both levels: make LEVEL-STAGE, e.g. make lane-place or make binner-floorplan

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export TMPDIR ?= /tmp

BUILD := $(CURDIR)/build
LEVELS := lane binner

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base
results = $(BUILD)/$(1)/results/sky130hd/$(1)/base

# What each stage reads besides the stage before it
rtl_lane := rtl/binner_pkg.sv rtl/lib/*.sv rtl/lane/*.sv
rtl_binner := rtl/binner_pkg.sv rtl/lib/*.sv rtl/top/*.sv
synth_settings := ^export (PLATFORM|DESIGN_|VERILOG_|SDC_|SYNTH_|ABC_|ADDER_|CORNERS|.*LIB_FILES|ADDITIONAL_)
views_binner := build/sram/* build/lane/views/*
synth_inputs = sha256sum $(rtl_$(1)) sdc/$(1)/func.sdc $(views_$(1)); \
  grep -hE '$(synth_settings)' flow/common.mk flow/$(1)/config.mk
stage_inputs = sha256sum flow/common.mk flow/$(1)/config.mk sdc/$(1)/*.sdc $(addprefix flow/scripts/,$(2))
scripts_floorplan_lane := scan_replace.tcl edge_pins.tcl lane_pins.tcl lane_pdn.tcl
scripts_floorplan_binner := scan_replace.tcl edge_pins.tcl binner_pins.tcl binner_pdn.tcl binner_macros.tcl binner_tapcell.tcl
scripts_place_lane := scan_stitch.tcl tie_padding.tcl post_detail_place.tcl pin_cells.tcl lane_place.tcl
scripts_place_binner := scan_stitch.tcl tie_padding.tcl post_detail_place.tcl pin_cells.tcl binner_place.tcl
scripts_cts_lane := tie_padding.tcl post_cts.tcl lane_cts.tcl lane_gate_drive.tcl
scripts_cts_binner := tie_padding.tcl post_cts.tcl binner_cts.tcl
scripts_route_lane := tie_padding.tcl pre_global_route.tcl post_global_route.tcl
scripts_route_binner := $(scripts_route_lane)
scripts_final :=

orfs_synth := do-yosys-canonicalize do-yosys do-1_synth
orfs_floorplan := do-floorplan
orfs_place := do-place
orfs_cts := do-cts
orfs_route := do-route
orfs_final := do-finish do-gds

# A stage runs again only when the content of its inputs or of the stage
# before it has changed. Dates are ignored, because checkouts and the shared
# build folder move them.
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3)) $(4)
	@mkdir -p $(BUILD)/$(1)/keys
	@key=$$$$( { cat $(BUILD)/$(1)/keys/$(3) 2>/dev/null; $(5); } | sha256sum | cut -c1-16 ); \
	if [ "$$$$(cat $(BUILD)/$(1)/keys/$(2) 2>/dev/null)" = "$$$$key" ]; then \
	  echo "$(1)-$(2): up to date"; \
	else \
	  rm -f $(BUILD)/$(1)/keys/$(2); \
	  $(call orfs,$(1)) $(orfs_$(2)) && echo $$$$key > $(BUILD)/$(1)/keys/$(2); \
	fi
endef

$(eval $(call stage_rule,lane,synth,,,$(call synth_inputs,lane)))
$(eval $(call stage_rule,binner,synth,,sram-views lane-views,$(call synth_inputs,binner)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),floorplan,synth,,$(call stage_inputs,$(level),$(scripts_floorplan_$(level))))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),place,floorplan,,$(call stage_inputs,$(level),$(scripts_place_$(level))))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),cts,place,,$(call stage_inputs,$(level),$(scripts_cts_$(level))))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),route,cts,,$(call stage_inputs,$(level),$(scripts_route_$(level))))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),final,route,,$(call stage_inputs,$(level),$(scripts_final)))))

# Run-time copies of the SRAM views
.PHONY: sram-views
sram-views:
	tclsh flow/scripts/sram_views.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(BUILD)/sram

# Lane abstract and timing views, one corner per session, from the lane stage
# that LANE_VIEW_STAGE names. The views need the lane's built clock tree.
LANE_VIEWS := $(BUILD)/lane/views
LANE_VIEW_STAGE ?= cts
lane_view_odb_place := 3_place
lane_view_odb_cts := 4_cts
lane_view_odb_final := 6_final
.PHONY: lane-views
lane-views: lane-$(LANE_VIEW_STAGE)
	@for corner in ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80; do \
	  $(call orfs,lane) VIEW_CORNER=$$corner VIEW_STAGE=$(lane_view_odb_$(LANE_VIEW_STAGE)) \
	    VIEW_DIR=$(LANE_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run >/dev/null || exit 1; \
	done
	@ls $(LANE_VIEWS)

# Reports and checks on the placed database
.PHONY: $(addsuffix -place-report,$(LEVELS)) $(addsuffix -check,$(LEVELS))
$(addsuffix -place-report,$(LEVELS)): %-place-report: %-place
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_IMAGE=$(BUILD)/$*/place.svg run
	convert $(BUILD)/$*/place.svg -strip -colors 32 runs/$*_place.png
# Clock tree picture of the built tree
.PHONY: $(addsuffix -clock-picture,$(LEVELS))
$(addsuffix -clock-picture,$(LEVELS)): %-clock-picture: %-cts
	CLOCK_DB=$(call results,$*)/4_cts.odb CLOCK_SVG=$(BUILD)/$*/clock.svg CLOCK_WIDTH=700 \
	  openroad -exit -no_splash -no_init flow/scripts/clock_picture.tcl
	convert $(BUILD)/$*/clock.svg -strip +dither -colors 24 PNG8:runs/$*_clock.png
$(addsuffix -check,$(LEVELS)): %-check: %-place
	CHECK_LEVEL=$* CHECK_DB=$(call results,$*)/3_place.odb openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# Constraints and taps before routing: the lane on its placed database, the
# top on its synthesized netlist
.PHONY: lane-early binner-early
lane-early: lane-place
	signoff run signoff/lane.toml --early $(call results,lane)/3_place.odb --out build/signoff_lane_early
binner-early: binner-synth
	signoff run signoff/binner.toml --early $(call results,binner)/1_2_yosys.v --out build/signoff_binner_early

# Hold, slew and setup ECO on the routed top, driven by flat timing of the
# routed levels: the top's ECO
# variant starts from the base variant's final database. Keyed like the stages, on the routed top and lane and the scripts.
ECO_FLAT := $(BUILD)/flat_eco
eco_results := $(BUILD)/binner/results/sky130hd/binner/eco
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/binner/config.mk WORK_HOME=$(BUILD)/binner FLOW_VARIANT=eco
eco_inputs = sha256sum flow/common.mk flow/binner/config.mk sdc/binner/*.sdc flow/scripts/eco.tcl flow/scripts/timing_netlist.tcl \
  scripts/flat_timing.tcl scripts/spef_join.tcl scripts/worst_paths.tcl
.PHONY: binner-eco
binner-eco: binner-final
	@key=$$( { cat $(BUILD)/binner/keys/final $(BUILD)/lane/keys/final; $(eco_inputs); } | sha256sum | cut -c1-16 ); \
	if [ "$$(cat $(BUILD)/binner/keys/eco 2>/dev/null)" = "$$key" ]; then \
	  echo "binner-eco: up to date"; \
	else \
	  rm -f $(BUILD)/binner/keys/eco && \
	  rm -rf $(eco_results) $(BUILD)/binner/objects/sky130hd/binner/eco $(BUILD)/binner/logs/sky130hd/binner/eco \
	    $(BUILD)/binner/reports/sky130hd/binner/eco $(ECO_FLAT) && \
	  mkdir -p $(eco_results) && \
	  cp -r $(BUILD)/binner/objects/sky130hd/binner/base $(BUILD)/binner/objects/sky130hd/binner/eco && \
	  for ext in odb sdc spef; do cp $(call results,binner)/6_final.$$ext $(eco_results)/eco_input.$$ext || exit 1; done && \
	  cp $(eco_results)/eco_input.odb $(eco_results)/5_route.odb && cp $(eco_results)/eco_input.sdc $(eco_results)/5_route.sdc && \
	  mkdir -p $(ECO_FLAT) && \
	  NETLIST_DB=$(call results,binner)/6_final.odb NETLIST_OUT=$(ECO_FLAT)/binner.v \
	    openroad -exit -no_splash -no_init flow/scripts/timing_netlist.tcl > $(ECO_FLAT)/binner_netlist.log 2>&1 && \
	  NETLIST_DB=$(call results,lane)/6_final.odb NETLIST_OUT=$(ECO_FLAT)/lane.v \
	    openroad -exit -no_splash -no_init flow/scripts/timing_netlist.tcl > $(ECO_FLAT)/lane_netlist.log 2>&1 && \
	  { FLAT_SOURCE=final FLAT_WORK=$(ECO_FLAT) FLAT_TOP_NETLIST=$(ECO_FLAT)/binner.v FLAT_LANE_NETLIST=$(ECO_FLAT)/lane.v \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(eco_results)/flat_timing.log 2>&1; \
	    test $$(ls $(ECO_FLAT)/*.hold_endpoints | wc -l) -eq 6; } && \
	  for mode in func shift bist; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    WP_LEVEL=binner WP_MODE=$$mode WP_CORNER=$$corner WP_NETLIST=$(call results,binner)/6_final.v \
	      WP_SPEF=$(call results,binner)/6_final.spef WP_ENDPOINTS=$(eco_results)/own_$${mode}_$$corner.endpoints \
	      WP_ENDPOINT_SLACK=0.08 sta -no_init -no_splash -exit scripts/worst_paths.tcl \
	      > $(eco_results)/own_$${mode}_$$corner.log 2>&1 & \
	  done; done; wait && \
	  test $$(ls $(eco_results)/own_*.endpoints | wc -l) -eq 6 && \
	  cat $(ECO_FLAT)/*.hold_endpoints $(eco_results)/own_*.endpoints > $(eco_results)/hold_endpoints && \
	  $(orfs_eco) ECO_ENDPOINTS=$(eco_results)/hold_endpoints RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	    RUN_LOG_NAME_STEM=eco run && \
	  $(orfs_eco) do-finish do-gds && \
	  echo $$key > $(BUILD)/binner/keys/eco; \
	fi
