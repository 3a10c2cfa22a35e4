# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYN_DIR ?= build/syn
FWD_DEPTH ?= 4
RTL_FILES ?= rtl/ctx_pkg.sv $(filter-out rtl/ctx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYN_SDC ?= constraints/laxfield_ctx.sdc
SYNTH_GATE_CELL ?=
SYNTH_GATE_BITS ?=
SYNTH_GATING = $(if $(SYNTH_GATE_CELL),-clock_gate $(SYNTH_GATE_CELL) -clock_gate_bits "$(SYNTH_GATE_BITS)")
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl -threads $(SYNTH_THREADS) -sdc $(SYN_SDC) $(SYNTH_GATING)

# The flow reads this netlist in place of its own synthesis.
SYNTH_NETLIST = $(SYN_DIR)/laxfield_ctx.v

# LAYOUT
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

# SIMULATION
SIM_EXE ?= poppy
SIM_CMD = $(SIM_EXE) sim
SIM_VERILATE_CMD = $(SIM_EXE) verilate

# SIMULATION OF THE TESTBENCH
# One call compiles and runs a bench run in four states. The kit's clock gate and
# select cells run from their own models without their timing blocks.
SIM_BENCH_THREADS ?= 4
SIM_BENCH_CMD = $(SIM_CMD) --threads $(SIM_BENCH_THREADS) --timescale 1ns/1ps -nospecify $(call sim_top,laxfield_ctx_tb)

# SIMULATION OF NETLISTS
# Netlists run from X with the kit's cell models and without their timing blocks.
SIM_THREADS ?= 4
SIM_NETLIST_CMD = $(SIM_CMD) --threads $(SIM_THREADS) -nospecify
sim_top = --top $(1)

# Random two-state start of module $(2) with seed $(1). Its assertions fire on
# the random state before the reset, so they are dropped.
sim_random_start = --two-state=random:$(1) --two-state-module $(2) --two-state-no-assert

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_CMD = tclsh tools/equiv.tcl -threads $(EQUIV_THREADS) -checker $(EQUIV_EXE) -reference $(SYNTH_EXE)

# A netlist with inferred clock gates is proved with each library gate read
# as the enable that it stands for.
EQUIV_GATED = -clock_gates as_enables
FLOW_NETLIST ?= build/flow/results/asap7/laxfield_ctx/base/3_3_place_gp.v

# SYNTHESIS RULES
# Synthesis is redone when the content of the RTL, the constraints or the
# script changes, and the flow's copy is replaced only when the netlist differs.
$(SYN_DIR)/stamps/SYN.inputs: FORCE
	@scripts/content_stamp.sh $@ $(RTL_FILES) $(SYN_SDC) tools/synth.tcl --text "threads $(SYNTH_THREADS)" --text "tool $(SYNTH_EXE)" \
	  $(if $(SYNTH_GATING),--text 'gating $(SYNTH_GATING)')

$(SYN_DIR)/depth%/laxfield_ctx.v: $(SYN_DIR)/stamps/SYN.inputs
	mkdir -p $(SYN_DIR)
	$(SYNTH_CMD) -out $(SYN_DIR)/depth$* -depth $* $(RTL_FILES) > $(SYN_DIR)/depth$*.log 2>&1 || (tail -20 $(SYN_DIR)/depth$*.log; false)

$(SYNTH_NETLIST): $(SYN_DIR)/depth$(FWD_DEPTH)/laxfield_ctx.v
	cmp -s $< $@ || cp $< $@

# Cell count by unit, from a synthesis that keeps the units as levels.
SYN_UNITS = ctx_core,ctx_flow_table,ctx_park_queue,ctx_fwd_buffer,ctx_save_xbar,ctx_restore_xbar,ctx_lane_port,ctx_completion_queue,ctx_clock_enables,ctx_bank,ctx_async_fifo,ctx_regs,ctx_completion,ctx_noc_ports,ctx_init
$(SYN_DIR)/units/laxfield_ctx.v: $(SYN_DIR)/stamps/SYN.inputs
	mkdir -p $(SYN_DIR)
	$(SYNTH_CMD) -out $(SYN_DIR)/units -depth $(FWD_DEPTH) -keep $(SYN_UNITS) $(RTL_FILES) > $(SYN_DIR)/units.log 2>&1 || (tail -20 $(SYN_DIR)/units.log; false)

.PHONY: syn syn-sweep syn-units equiv-syn equiv-flow
syn-units: $(SYN_DIR)/units/laxfield_ctx.v
	@cat $(SYN_DIR)/units/cell_usage.txt

syn: $(SYNTH_NETLIST)

syn-sweep: $(SYN_DIR)/depth4/laxfield_ctx.v $(SYN_DIR)/depth8/laxfield_ctx.v $(SYN_DIR)/depth12/laxfield_ctx.v
	@for depth in 4 8 12; do echo "== FWD_DEPTH $$depth"; cat $(SYN_DIR)/depth$$depth/cell_count.txt; done

# EQUIVALENCE RULES
equiv-syn: $(SYN_DIR)/depth$(FWD_DEPTH)/laxfield_ctx.v
	$(EQUIV_CMD) -netlist $< -work $(SYN_DIR)/depth$(FWD_DEPTH) -depth $(FWD_DEPTH) -stages $(SYN_DIR)/depth$(FWD_DEPTH)/stages $(RTL_FILES)

equiv-flow:
	$(EQUIV_CMD) -netlist $(FLOW_NETLIST) -work $(SYN_DIR)/equiv_flow -depth $(FWD_DEPTH) -scan 1 -stages $(SYN_DIR)/depth$(FWD_DEPTH)/stages $(RTL_FILES)
