# LAYOUT THROUGH GLOBAL PLACEMENT
LAYOUT_DIR ?= build/flow
LAYOUT_CORES ?= 4
LAYOUT_SDC ?= constraints/laxfield_ctx.sdc
LAYOUT_VIEWER ?= openroad
LAYOUT_VARIANT ?= base
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_PLACE_INPUTS ?=
LAYOUT_RESULTS = $(abspath $(LAYOUT_DIR))/results/asap7/laxfield_ctx/$(LAYOUT_VARIANT)
LAYOUT_REPORTS = $(abspath $(LAYOUT_DIR))/reports/asap7/laxfield_ctx/$(LAYOUT_VARIANT)
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# The netlist and constraints are put in place of the flow's own synthesis,
# and -o keeps make from rebuilding them.
LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

FLOORPLAN_CHECK = LEF_FILES="$(LAYOUT_LEFS)" $(LAYOUT_VIEWER) -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_CHECK_PLACED = FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_floorplan.def PLACED_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def \
  $(FLOORPLAN_CHECK) > $(LAYOUT_REPORTS)/floorplan_check.txt; status=$$?; cat $(LAYOUT_REPORTS)/floorplan_check.txt; exit $$status

# STAGE INPUTS
# A stage is redone when the content of its scripts, the settings or the
# previous stage's database changes, never for a newer date alone, because
# a checkout is laid anew while build/ is kept. Each stamp holds a digest of
# its inputs and is rewritten only when that digest changes.
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
CONTENT_STAMP = scripts/content_stamp.sh
LAYOUT_SETTINGS = flow/config.mk $(filter-out flow/config.mk,$(LAYOUT_CONFIG)) --text "cores $(LAYOUT_CORES)" --text "tool $(OPENROAD_EXE)"
PLACE_INPUTS = $(LAYOUT_SETTINGS) $(LAYOUT_SDC) flow/floorplan.tcl flow/reservation.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pdn.tcl flow/pdn_landings.tcl flow/layer_rc.tcl flow/lane_band.tcl flow/pins.tcl \
  flow/scan_stitch.tcl flow/clock_domain.tcl flow/scan_enable.tcl flow/placed.tcl $(LAYOUT_PLACE_INPUTS)
DETAIL_PLACE_INPUTS = $(LAYOUT_SETTINGS) flow/detail_place.tcl flow/clock_figures.tcl
CTS_INPUTS = $(LAYOUT_SETTINGS) flow/clock_trunk.tcl flow/clock_tree.tcl flow/clock_figures.tcl flow/input_hold.tcl
GLOBAL_ROUTE_INPUTS = $(LAYOUT_SETTINGS) flow/route_layers.tcl flow/global_route.tcl flow/clock_figures.tcl flow/vt_recovery.tcl
ROUTE_INPUTS = $(LAYOUT_SETTINGS)
GDS_INPUTS = $(LAYOUT_SETTINGS) flow/final.tcl flow/reservation.tcl flow/clock_figures.tcl

.PHONY: FORCE
FORCE:

$(LAYOUT_STAMPS)/%.inputs: FORCE
	@$(CONTENT_STAMP) $@ $($(subst -,_,$*)_INPUTS)

.PHONY: place floorplan-check floorplan-check-cases

place: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def \
	  PICTURE=$(LAYOUT_REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_splash -exit -gui flow/picture.tcl
	$(FLOORPLAN_CHECK_PLACED)

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(SYNTH_NETLIST) $(LAYOUT_STAMPS)/PLACE.inputs
	rm -rf $(addprefix $(LAYOUT_DIR)/,results logs reports objects)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $(LAYOUT_RESULTS)/3_3_place_gp.odb

floorplan-check:
	$(FLOORPLAN_CHECK_PLACED)

# Each case spoils the placed design in one way, and the check must fail on it.
floorplan-check-cases:
	mkdir -p $(LAYOUT_DIR)/cases
	for case in tests/cases/floorplan_*.tcl; do \
	  bad=$(abspath $(LAYOUT_DIR))/cases/$$(basename $$case .tcl).def; \
	  LEF_FILES="$(LAYOUT_LEFS)" PLACED_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def BAD_DEF=$$bad \
	    $(LAYOUT_VIEWER) -no_splash -exit $$case > /dev/null || exit 1; \
	  result=$(LAYOUT_DIR)/cases/$$(basename $$case .tcl).txt; \
	  if FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_floorplan.def PLACED_DEF=$$bad $(FLOORPLAN_CHECK) > $$result; then \
	    echo "$$case: the check passed a bad layout"; exit 1; \
	  fi; \
	  verdict=$$(grep -m1 ^FAIL $$result) || { echo "$$case: the check did not run to a verdict"; exit 1; }; \
	  echo "$$case: $$verdict"; \
	done

# LAYOUT FROM DETAILED PLACEMENT TO GDS
# From detailed placement on, every stage times the slow and fast corners.
LAYOUT_LATE = $(LAYOUT_MAKE) CORNERS="slow fast"

.PHONY: detail-place
detail-place: $(LAYOUT_RESULTS)/3_place.odb

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(LAYOUT_STAMPS)/DETAIL_PLACE.inputs
	$(LAYOUT_LATE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: cts
cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_STAMPS)/CTS.inputs
	$(LAYOUT_LATE) do-cts

.PHONY: global-route route gds layout-picture overview-picture route-check

global-route: $(LAYOUT_RESULTS)/5_1_grt.odb

$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/GLOBAL_ROUTE.inputs
	$(LAYOUT_LATE) do-5_1_grt

# Detailed routing starts only when global routing left no overflow and
# timing is close, as 5_1_route_gate.txt records.
route: $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_STAMPS)/ROUTE.inputs
	@grep -q '^ready 1' $(LAYOUT_REPORTS)/5_1_route_gate.txt || \
	  { cat $(LAYOUT_REPORTS)/5_1_route_gate.txt; echo "global route is not ready for detailed routing"; false; }
	$(LAYOUT_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

gds: $(LAYOUT_RESULTS)/6_final.gds

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_STAMPS)/GDS.inputs
	$(LAYOUT_LATE) do-finish do-gds

layout-picture: $(LAYOUT_RESULTS)/6_final.gds
	LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE=$(LAYOUT_REPORTS)/routed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_splash -exit -gui flow/routed_picture.tcl

# The overview shows the macros, the placed cells and the clock trunk with
# the regional gates' outputs, without the signal wiring.
overview-picture: $(LAYOUT_RESULTS)/6_final.gds
	LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/6_final.def \
	  PICTURE=$(LAYOUT_REPORTS)/overview.png PICTURE_HIGHLIGHT='clk_core_trunk*' PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_splash -exit -gui flow/overview_picture.tcl

# The routed DEF must keep the M7 reservation blocked and free of block
# wiring, and the clock trunk on M5.
ROUTE_CHECK_VARIANT ?= $(LAYOUT_VARIANT)
ROUTE_CHECK_RESULTS = $(abspath $(LAYOUT_DIR))/results/asap7/laxfield_ctx/$(ROUTE_CHECK_VARIANT)
ROUTE_CHECK_REPORTS = $(abspath $(LAYOUT_DIR))/reports/asap7/laxfield_ctx/$(ROUTE_CHECK_VARIANT)

route-check:
	LEF_FILES="$(LAYOUT_LEFS)" ROUTED_DEF=$(ROUTE_CHECK_RESULTS)/6_final.def $(LAYOUT_VIEWER) -no_splash -exit flow/route_check.tcl \
	  > $(ROUTE_CHECK_REPORTS)/route_check.txt; status=$$?; cat $(ROUTE_CHECK_REPORTS)/route_check.txt; exit $$status
