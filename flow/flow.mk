# LAYOUT THROUGH GLOBAL PLACEMENT
LAYOUT_DIR ?= build/flow
LAYOUT_CORES ?= 4
LAYOUT_SDC ?= constraints/laxfield_ctx.sdc
LAYOUT_VIEWER ?= openroad
LAYOUT_RESULTS = $(abspath $(LAYOUT_DIR))/results/asap7/laxfield_ctx/base
LAYOUT_REPORTS = $(abspath $(LAYOUT_DIR))/reports/asap7/laxfield_ctx/base
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# The netlist and constraints are put in place of the flow's own synthesis,
# and -o keeps make from rebuilding them.
LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) NUM_CORES=$(LAYOUT_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

FLOORPLAN_CHECK = LEF_FILES="$(LAYOUT_LEFS)" $(LAYOUT_VIEWER) -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_CHECK_PLACED = FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_floorplan.def PLACED_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def \
  $(FLOORPLAN_CHECK) > $(LAYOUT_REPORTS)/floorplan_check.txt; status=$$?; cat $(LAYOUT_REPORTS)/floorplan_check.txt; exit $$status

.PHONY: place floorplan-check floorplan-check-cases

place: $(SYNTH_NETLIST) $(LAYOUT_SDC)
	rm -rf $(addprefix $(LAYOUT_DIR)/,results logs reports objects)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) $(LAYOUT_RESULTS)/3_3_place_gp.odb
	LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def \
	  PICTURE=$(LAYOUT_REPORTS)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_splash -exit -gui flow/picture.tcl
	$(FLOORPLAN_CHECK_PLACED)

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
