# Full sign-off and hand-off: make signoff, make handoff

# The top is built on the lane's routed views
.PHONY: signoff signoff-build signoff-lane signoff-binner own-checks handoff
signoff-build:
	$(MAKE) lane-final
	$(MAKE) LANE_VIEW_STAGE=final binner-eco

# Each run writes its figures to runs/signoff.csv. SIGNOFF_FLAGS=--release
# applies the release bars at both levels, and then the figures are compared
# with that record instead, since the command takes no --record in a release.
SIGNOFF_FLAGS ?= --record

signoff-lane:
	signoff run signoff/lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-binner:
	signoff run signoff/binner.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks:
	sh scripts/own_checks.sh

# Every check runs, and the target fails if any of them failed
signoff: signoff-build
	@status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-binner || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Views for chip integration: make handoff rebuilds both levels to GDS and
# then collects; make handoff-collect takes the build as it stands
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
# Names of the runs that made the databases, for the manifest
HANDOFF_RUNS ?=
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: handoff-collect
.NOTPARALLEL: handoff
handoff: signoff-build handoff-collect

# destination|source|content|made by. The netlists and SPEF are the sign-off
# export and extraction of the same databases, which the collection checks.
define handoff_files
binner/binner.gds|$(eco_results)/6_final.gds|top layout with the four lane instances and the eight SRAM macros merged|flow stage binner-eco
binner/binner.v|$(SIGNOFF_OUT)/binner/layout/final.v|top netlist, lanes and SRAMs as cells, antenna diodes kept|signoff export of binner eco/6_final.odb
binner/binner.pg.v|$(SIGNOFF_OUT)/binner/layout/final.pg.v|top netlist with supply connections|signoff export of binner eco/6_final.odb
binner/binner_ss_100C_1v60.spef|$(SIGNOFF_OUT)/binner/parasitics/ss_100C_1v60.spef|top parasitics, max RC, for ss_100C_1v60|signoff extraction of binner eco/6_final.odb
binner/binner_ff_n40C_1v95.spef|$(SIGNOFF_OUT)/binner/parasitics/ff_n40C_1v95.spef|top parasitics, min RC, for ff_n40C_1v95|signoff extraction of binner eco/6_final.odb
binner/binner_tt_025C_1v80.spef|$(SIGNOFF_OUT)/binner/parasitics/tt_025C_1v80.spef|top parasitics, nominal RC, for tt_025C_1v80|signoff extraction of binner eco/6_final.odb
lane/lane.gds|$(call results,lane)/6_final.gds|lane layout|flow stage lane-final
lane/lane.v|$(SIGNOFF_OUT)/lane/layout/final.v|lane netlist, antenna diodes kept|signoff export of lane 6_final.odb
lane/lane.pg.v|$(SIGNOFF_OUT)/lane/layout/final.pg.v|lane netlist with supply connections|signoff export of lane 6_final.odb
lane/lane_ss_100C_1v60.spef|$(SIGNOFF_OUT)/lane/parasitics/ss_100C_1v60.spef|lane parasitics, max RC, for ss_100C_1v60|signoff extraction of lane 6_final.odb
lane/lane_ff_n40C_1v95.spef|$(SIGNOFF_OUT)/lane/parasitics/ff_n40C_1v95.spef|lane parasitics, min RC, for ff_n40C_1v95|signoff extraction of lane 6_final.odb
lane/lane_tt_025C_1v80.spef|$(SIGNOFF_OUT)/lane/parasitics/tt_025C_1v80.spef|lane parasitics, nominal RC, for tt_025C_1v80|signoff extraction of lane 6_final.odb
lane/lane.lef|$(LANE_VIEWS)/lane.lef|lane abstract: pins, obstructions, met4 supply pins|make lane-views
lane/lane_ss_100C_1v60.lib|$(LANE_VIEWS)/lane_ss_100C_1v60.lib|lane timing model at ss_100C_1v60|make lane-views
lane/lane_ff_n40C_1v95.lib|$(LANE_VIEWS)/lane_ff_n40C_1v95.lib|lane timing model at ff_n40C_1v95|make lane-views
lane/lane_tt_025C_1v80.lib|$(LANE_VIEWS)/lane_tt_025C_1v80.lib|lane timing model at tt_025C_1v80|make lane-views
lane/lane_budgets.tcl|sdc/lane/budgets.tcl|lane port budgets, max and min per port and mode, in ns from the mean register clock arrival|scripts/port_budgets.sh on the routed top
endef
export handoff_files

handoff-collect:
	@set -e; \
	printf '%s\n' "$$handoff_files" | while IFS='|' read destination source content maker; do \
	  [ -f "$$source" ] || { echo "handoff: missing $$source ($$destination)" >&2; echo missing; }; \
	done | grep -q missing && { echo "handoff: files missing, nothing collected" >&2; exit 1; }; \
	for level in lane binner; do \
	  variant=base; [ $$level = binner ] && variant=eco; \
	  odb=build/$$level/results/sky130hd/$$level/$$variant/6_final.odb; \
	  hash=$$(sha256sum $$odb | cut -d' ' -f1); \
	  grep -q "\"$$odb\": \"$$hash\"" $(SIGNOFF_OUT)/$$level/report.json || \
	    { echo "handoff: $(SIGNOFF_OUT)/$$level is not from the current $$odb; run signoff on it first" >&2; exit 1; }; \
	done
	@lanes=$$($(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  print(sum(1 for inst in layout.top_cell().each_inst() if layout.cell(inst.cell_index).name == "lane" and not layout.cell(inst.cell_index).bbox().empty()))' \
	  $(eco_results)/6_final.gds) || { echo "handoff: cannot read the top GDS" >&2; exit 1; }; \
	[ "$$lanes" = 4 ] || { echo "handoff: the top GDS holds $$lanes lane instances with a layout, not 4" >&2; exit 1; }
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/binner $(HANDOFF)/lane $(HANDOFF_WORK)
	@printf '%s\n' "$$handoff_files" | while IFS='|' read destination source content maker; do \
	  cp "$$source" $(HANDOFF)/$$destination; \
	done
	STANDALONE_OUT=$(HANDOFF)/sdc STANDALONE_WORK=$(HANDOFF_WORK)/sdc tclsh scripts/write_standalone_sdc.tcl
	TEST_WORK=$(HANDOFF_WORK)/test sh scripts/test_description.sh $(HANDOFF)/test
	@set -e; commit=$$(git rev-parse --short HEAD); \
	changes=$$(git status --porcelain -- rtl sdc flow scripts | wc -l); \
	manifest=$(HANDOFF)/MANIFEST.txt; \
	{ echo "# Generated by make handoff-collect (flow/signoff.mk) from commit $$commit with $$changes changed files in rtl, sdc, flow and scripts"; \
	  echo "# lane: flow key $$(cat $(BUILD)/lane/keys/final 2>/dev/null || echo "not recorded"), sign-off verdict $$(grep -o '"verdict": "[A-Z]*"' $(SIGNOFF_OUT)/lane/report.json | cut -d'"' -f4) of $$(date -r $(SIGNOFF_OUT)/lane/report.json '+%Y-%m-%d %H:%M')"; \
	  echo "# binner: flow key $$(cat $(BUILD)/binner/keys/final 2>/dev/null || echo "not recorded"), sign-off verdict $$(grep -o '"verdict": "[A-Z]*"' $(SIGNOFF_OUT)/binner/report.json | cut -d'"' -f4) of $$(date -r $(SIGNOFF_OUT)/binner/report.json '+%Y-%m-%d %H:%M')"; \
	  [ -z "$(HANDOFF_RUNS)" ] || echo "# runs: $(HANDOFF_RUNS)"; \
	  echo "# file|bytes|sha256|content|made by|date"; \
	  printf '%s\n' "$$handoff_files" | while IFS='|' read destination source content maker; do \
	    echo "$$destination|$$(stat -c %s $(HANDOFF)/$$destination)|$$(sha256sum $(HANDOFF)/$$destination | cut -c1-16)|$$content|$$maker|$$(date -r $$source '+%Y-%m-%d %H:%M')"; \
	  done; \
	  for file in $$(cd $(HANDOFF) && ls sdc/*/*.sdc test/*); do \
	    case $$file in \
	      sdc/*) content="standalone constraints, $$(basename $$file .sdc) mode"; maker="scripts/write_standalone_sdc.tcl at $$commit" ;; \
	      test/bist_timing.csv) content="self-test cycles per macro and per self-test"; maker="scripts/test_description.sh at $$commit" ;; \
	      test/pins.csv) content="signal pins of the top: edge, layer, position"; maker="scripts/test_description.tcl at $$commit" ;; \
	      test/supply_pins.csv) content="supply pin shapes of the top"; maker="scripts/test_description.tcl at $$commit" ;; \
	      test/*) content="scan description: $$(basename $$file | sed 's/^scan_//; s/\..*//; s/_/ /g')"; maker="scripts/test_description.tcl at $$commit" ;; \
	    esac; \
	    echo "$$file|$$(stat -c %s $(HANDOFF)/$$file)|$$(sha256sum $(HANDOFF)/$$file | cut -c1-16)|$$content|$$maker|$$(date -r $(HANDOFF)/$$file '+%Y-%m-%d %H:%M')"; \
	  done; \
	} > $$manifest
	@cat $(HANDOFF)/MANIFEST.txt
