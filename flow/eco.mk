# ECO 1 LAYOUT
# The v1.1 layout is the signed-off v1.0 routed database changed by a
# scripted ECO in a flow variant of its own. The v1.0 database is only read.
ECO_LAYOUT_DIR ?= build/layout
ECO_VARIANT = eco1
ECO_CHANGE = flow/eco/flush_pending.tcl
ECO_THREADS = 8
ECO_BASE = $(abspath $(ECO_LAYOUT_DIR))/results/asap7/laxfield_ctx/base
ECO_RESULTS = $(abspath $(ECO_LAYOUT_DIR))/results/asap7/laxfield_ctx/$(ECO_VARIANT)
ECO_REPORTS = $(abspath $(ECO_LAYOUT_DIR))/reports/asap7/laxfield_ctx/$(ECO_VARIANT)
ECO_LOGS = $(abspath $(ECO_LAYOUT_DIR))/logs/asap7/laxfield_ctx/$(ECO_VARIANT)
ECO_STAMPS = $(ECO_LAYOUT_DIR)/stamps/$(ECO_VARIANT)

# The ECO report lists the chains in the stitch report's form.
ECO_REPORT = $(ECO_REPORTS)/6_0_eco.rpt
ECO_SCAN_REPORT = $(ECO_REPORT)

# STAGE INPUTS
# As in the main flow, a stage is redone only when the content of its
# inputs changes. The router's thread count is fixed, so that a run repeats
# exactly.
ECO_SETTINGS = flow/config.mk --text "threads $(ECO_THREADS)" --text "tool $(OPENROAD_EXE)"
ECO_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_SETTINGS) flow/eco/eco.tcl $(ECO_CHANGE) \
  flow/clock_domain.tcl flow/route_layers.tcl flow/layer_rc.tcl
ECO_FINISH_INPUTS = $(ECO_SETTINGS) flow/final.tcl flow/reservation.tcl flow/clock_figures.tcl flow/layer_rc.tcl

$(ECO_STAMPS)/ECO.inputs: FORCE
	@$(CONTENT_STAMP) $@ $(ECO_INPUTS)

$(ECO_STAMPS)/FINISH.inputs: FORCE
	@$(CONTENT_STAMP) $@ $(ECO_FINISH_INPUTS)

# The flow is called as for the main layout, in the ECO variant's folders.
$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds: LAYOUT_DIR = $(ECO_LAYOUT_DIR)
$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds: LAYOUT_CORES = $(ECO_THREADS)
$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds: LAYOUT_VARIANT = $(ECO_VARIANT)

.PHONY: eco-layout

eco-layout: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/eco_region.png

# ECO
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/ECO.inputs
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(abspath $(ECO_LAYOUT_DIR))/objects/asap7/laxfield_ctx/$(ECO_VARIANT)
	ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_BASE_SDC=$(ECO_BASE)/6_final.sdc ECO_CHANGE=$(abspath $(ECO_CHANGE)) \
	  $(LAYOUT_LATE) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	@sed -n '/^cells_added/,/^router_violations/{/^[a-z_]* [0-9]*$$/p}' $(ECO_REPORT)

# FINISH
# The flow's finish takes its constraints from 5_route.sdc, which is here
# the v1.0 constraints as the ECO wrote them.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/FINISH.inputs
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(LAYOUT_LATE) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

# ECO REGION
# The new cells and their nets, framed around the changed registers.
$(ECO_REPORTS)/eco_region.png: $(ECO_RESULTS)/6_final.gds flow/eco/picture.tcl
	LEF_FILES="$(LAYOUT_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(ECO_REPORTS)/eco_region.png \
	  PICTURE_REPORT=$(ECO_REPORT) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_splash -exit -gui flow/eco/picture.tcl
