# PROJECT CHECKS ON THE ROUTED DATABASE
CHECKS_LAYOUT_DIR ?= build/layout
CHECKS_DIR ?= build/checks
CHECKS_TOOL ?= $(LAYOUT_VIEWER)
CHECKS_VARIANT ?= base
CHECKS_DESIGN ?= design.json
CHECKS_RESULTS = $(abspath $(CHECKS_LAYOUT_DIR))/results/asap7/laxfield_ctx/$(CHECKS_VARIANT)
CHECKS_LOGS = $(abspath $(CHECKS_LAYOUT_DIR))/logs/asap7/laxfield_ctx/$(CHECKS_VARIANT)
CHECKS_SCAN_REPORT ?= $(CHECKS_LOGS)/3_1_place_gp_skip_io.log
ROUTED_DEF ?= $(CHECKS_RESULTS)/6_final.def
ROUTED_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
ROUTED_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
FLOORPLAN_DEF ?= $(abspath $(CHECKS_LAYOUT_DIR))/results/asap7/laxfield_ctx/base/2_floorplan.def

CHECK_LEFS = LEF_FILES="$(LAYOUT_LEFS)"
CHECK_OPENROAD = $(CHECKS_TOOL) -no_splash -exit

# Both corners read every threshold voltage, so that a cell of any flavor
# is timed. The macros have a typical view only, which both corners share.
CELL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(CELL_LIB_DIR)/fakeram_256x128.lib $(CELL_LIB_DIR)/fakeregfile_128x64.lib

# Simulation
CELL_MODELS = $(CHECKS_DIR)/cell_models.v
MACRO_MODELS = models/fakeram_256x128.v models/fakeregfile_128x64.v
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
SIM_GATES = $(SIM_NETLIST_CMD) $(abspath $(CELL_MODELS)) $(abspath $(MACRO_MODELS))
RESET_SEED ?= 11

# The tool include must say how the simulator runs a netlist, names a top
# and starts a module from random state.
SIM_SETUP = @[ -n "$(SIM_NETLIST_CMD)" ] && [ -n "$(call sim_top,x)" ] && [ -n "$(call sim_random_start,1,x)" ] || \
  { echo "FAIL simulator setup: SIM_NETLIST_CMD, sim_top or sim_random_start is not set"; false; }

.PHONY: checks check-scan check-reset check-clocks check-cells check-reservation checks-cases

checks:
	@status=0; \
	for check in check-scan check-reset check-clocks check-cells check-reservation; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# SCAN SHIFT
check-scan: $(CELL_MODELS)
	$(SIM_SETUP)
	mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(ROUTED_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.args \
	  --report $(CHECKS_SCAN_REPORT) | tee $(CHECKS_DIR)/scan/chains.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	$(SIM_GATES) $(abspath $(ROUTED_NETLIST)) tests/scan/scan_shift_tb.sv $(call sim_top,scan_shift_tb) \
	  $$(cat $(CHECKS_DIR)/scan/chains.args) > $(CHECKS_DIR)/scan/shift.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/scan/shift.log; \
	  test $$status -eq 0 && test $$(grep -c '^PASS scan_shift_' $(CHECKS_DIR)/scan/shift.log) -eq 16

# FOUR-STATE RESET
# RTL from power-up and from a random start, then the routed netlist from
# power-up and after a scan load. The staggered power-up asserts rst_noc_n
# 4 ns after rst_core_n, with the least overlap that the power-up rule
# allows.
RESET_RUNS = rtl_powerup rtl_staggered rtl_random netlist_powerup netlist_staggered netlist_scan
RESET_rtl_powerup = $(SIM_GATES) $(CHECK_RTL) +start=powerup
RESET_rtl_staggered = $(SIM_GATES) $(CHECK_RTL) +start=staggered
RESET_rtl_random = $(SIM_GATES) $(CHECK_RTL) +start=random $(call sim_random_start,$(RESET_SEED),laxfield_ctx)
RESET_netlist_powerup = $(SIM_GATES) $(abspath $(ROUTED_NETLIST)) +start=powerup
RESET_netlist_staggered = $(SIM_GATES) $(abspath $(ROUTED_NETLIST)) +start=staggered
RESET_netlist_scan = $(SIM_GATES) $(abspath $(ROUTED_NETLIST)) +start=scan $$(cat $(CHECKS_DIR)/scan/chains.args)

check-reset: $(CELL_MODELS)
	$(SIM_SETUP)
	mkdir -p $(CHECKS_DIR)/reset $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(ROUTED_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.args > /dev/null
	@status=0; \
	$(foreach run,$(RESET_RUNS),$(RESET_$(run)) tests/reset/reset_tb.sv $(call sim_top,reset_tb) \
	  > $(CHECKS_DIR)/reset/$(run).log 2>&1 || status=1; \
	  sed -n 's/^\(PASS\|FAIL\) reset_[a-z]*_/\1 $(run)_/p' $(CHECKS_DIR)/reset/$(run).log; \
	  grep -q '^PASS' $(CHECKS_DIR)/reset/$(run).log || { echo "FAIL $(run): no verdict"; status=1; };) \
	exit $$status

# CLOCK TREE AND TRUNK REPORT
# Each corner is timed in a session of its own, the slow one first, and
# both must pass. The fast session reads the figures that the slow one
# saved and writes the trunk report of both corners. The arguments are the
# logs' path without the corner, the design's variables and the report.
CLOCK_CHECK = $(CHECK_LEFS) ROUTED_SPEF=$(ROUTED_SPEF) $(CHECK_OPENROAD) scripts/check_clocks.tcl
clock_sessions = { rm -f $(1)_slow.figures $(1)_fast.figures $(3); \
  CORNER=slow LIB_FILES="$(call corner_libs,SS)" FIGURES=$(1)_slow.figures $(2) \
    $(CLOCK_CHECK) > $(1)_slow.log 2>&1; slow=$$?; \
  CORNER=fast LIB_FILES="$(call corner_libs,FF)" FIGURES=$(1)_fast.figures JOIN_FIGURES=$(1)_slow.figures \
    TRUNK_REPORT=$(3) $(2) $(CLOCK_CHECK) > $(1)_fast.log 2>&1; fast=$$?; \
  grep -hE '^(PASS|FAIL)' $(1)_slow.log $(1)_fast.log; \
  test $$slow -eq 0 && test $$fast -eq 0 && grep -q '^Clock check: all passed' $(1)_slow.log && \
    grep -q '^Clock check: all passed' $(1)_fast.log; }

check-clocks:
	mkdir -p $(CHECKS_DIR)
	$(call clock_sessions,$(abspath $(CHECKS_DIR))/clocks,ROUTED_DEF=$(ROUTED_DEF),$(abspath $(CHECKS_DIR))/trunk_report.txt)

# VT MIX AND UTILIZATION
check-cells:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_LEFS) ROUTED_DEF=$(ROUTED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  $(CHECK_OPENROAD) scripts/check_cells.tcl > $(CHECKS_DIR)/cells.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO)' $(CHECKS_DIR)/cells.log; \
	  test $$status -eq 0 && grep -q '^Cell check: all passed' $(CHECKS_DIR)/cells.log

# M7 RESERVATION
check-reservation:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_LEFS) ROUTED_DEF=$(ROUTED_DEF) $(CHECK_OPENROAD) flow/route_check.tcl > $(CHECKS_DIR)/reservation.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/reservation.log; \
	  test $$status -eq 0 && grep -q '^Route check: all passed' $(CHECKS_DIR)/reservation.log

# BAD INPUTS
# Each case spoils the routed database or netlist in one way, and its check
# must fail on it. A case fails when the check passes or reaches no verdict.
CASES_DIR = $(abspath $(CHECKS_DIR))/cases

define expect_failure
	@$(2) > $(CASES_DIR)/$(1).txt 2>&1; status=$$?; \
	verdict=$$(grep -m1 '^FAIL' $(CASES_DIR)/$(1).txt); \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	if [ -z "$$verdict" ]; then echo "$(1): the check reached no verdict"; exit 1; fi; \
	echo "$(1): $$verdict"
endef

.PHONY: checks-case-scan checks-case-reset checks-case-clocks checks-case-cells checks-case-reservation checks-case-gates
checks-cases: checks-case-scan checks-case-reset checks-case-clocks checks-case-cells checks-case-reservation

CASE_SHIFT = $(SIM_GATES) $(CASES_DIR)/scan_chain_crossed.v tests/scan/scan_shift_tb.sv \
  $(call sim_top,scan_shift_tb) $$(cat $(CHECKS_DIR)/scan/chains.args)
CASE_RESET = $(SIM_GATES) $(CASES_DIR)/reset_output_without_reset.v +start=powerup \
  tests/reset/reset_tb.sv $(call sim_top,reset_tb)
case_enable = $(call clock_sessions,$(CASES_DIR)/$(1),EXTRA_SDC=tests/cases/$(1).sdc ROUTED_DEF=$(ROUTED_DEF),$(CASES_DIR)/$(1).trunk.txt)
case_clocks = $(call clock_sessions,$(CASES_DIR)/$(1),ROUTED_DEF=$(CASES_DIR)/$(1).def,$(CASES_DIR)/$(1).trunk.txt)
CASE_CELLS = $(CHECK_LEFS) ROUTED_DEF=$(CASES_DIR)/cells_slvt_swap.def FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
  $(CHECK_OPENROAD) scripts/check_cells.tcl
CASE_RESERVATION = $(CHECK_LEFS) ROUTED_DEF=$(CASES_DIR)/reservation_wire_on_track.def \
  $(CHECK_OPENROAD) flow/route_check.tcl

# A case script reads the routed DEF and writes its spoiled copy.
spoil_def = $(CHECK_LEFS) ROUTED_DEF=$(ROUTED_DEF) BAD_DEF=$(CASES_DIR)/$(1).def \
  $(CHECK_OPENROAD) tests/cases/$(1).tcl > $(CASES_DIR)/$(1).spoil.txt 2>&1 || { tail -5 $(CASES_DIR)/$(1).spoil.txt; false; }

checks-case-scan: $(CELL_MODELS)
	$(SIM_SETUP)
	mkdir -p $(CASES_DIR) $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py $(ROUTED_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.args > /dev/null
	python3 tests/cases/scan_chain_crossed.py $(ROUTED_NETLIST) $(CASES_DIR)/scan_chain_crossed.v
	$(call expect_failure,scan_chain_crossed_trace,python3 scripts/scan_chains.py $(CASES_DIR)/scan_chain_crossed.v)
	$(call expect_failure,scan_chain_crossed_shift,$(CASE_SHIFT))

checks-case-reset: $(CELL_MODELS)
	$(SIM_SETUP)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/reset_output_without_reset.py $(ROUTED_NETLIST) $(CASES_DIR)/reset_output_without_reset.v
	$(call expect_failure,reset_output_without_reset,$(CASE_RESET))

checks-case-clocks:
	mkdir -p $(CASES_DIR)
	$(call spoil_def,clocks_flop_on_clock_port)
	$(call expect_failure,clocks_flop_on_clock_port,$(call case_clocks,clocks_flop_on_clock_port))
	$(call spoil_def,clocks_crossbar_gate_bypassed)
	$(call expect_failure,clocks_crossbar_gate_bypassed,$(call case_clocks,clocks_crossbar_gate_bypassed))
	$(call expect_failure,clocks_enable_multicycle,$(call case_enable,clocks_enable_multicycle))

# Only a database with register group gates has a case here.
checks-case-gates:
	mkdir -p $(CASES_DIR)
	$(call spoil_def,clocks_group_gates_ungated)
	$(call expect_failure,clocks_group_gates_ungated,$(call case_clocks,clocks_group_gates_ungated))
	$(call expect_failure,clocks_group_enable_multicycle,$(call case_enable,clocks_group_enable_multicycle))
	$(call expect_failure,clocks_sram_enable_multicycle,$(call case_enable,clocks_sram_enable_multicycle))

checks-case-cells:
	mkdir -p $(CASES_DIR)
	$(call spoil_def,cells_slvt_swap)
	$(call expect_failure,cells_slvt_swap,$(CASE_CELLS))

checks-case-reservation:
	mkdir -p $(CASES_DIR)
	$(call spoil_def,reservation_wire_on_track)
	$(call expect_failure,reservation_wire_on_track,$(CASE_RESERVATION))
