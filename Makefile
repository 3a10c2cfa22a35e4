SHELL := /bin/bash

# The flow scripts and the kit, where this machine has them.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/trunk.mk
include scripts/checks.mk
include flow/eco.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/laxfield_ctx.toml
SIGNOFF_CORES ?= 4
PLACED_DEF = $(LAYOUT_RESULTS)/3_3_place_gp.def

.PHONY: ci bench model function early equiv layout signoff release clean

# FUNCTION
# The bench runs in the simulator and in Verilator, which the sign-off command uses,
# and a failure in either fails the target.
bench:
	status=0; \
	BENCH_SIM="$(SIM_BENCH_CMD)" tb/run_all.sh simulator || status=1; \
	tb/run_all.sh verilator || status=1; \
	exit $$status

model:
	$(MAKE) -C model

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# LAYOUT CHECKS
early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff/early

equiv: equiv-flow

# ROUTED LEVEL AND SIGN-OFF
# The routed level is built in its own folder on 8 cores, so that the CI
# placement in build/flow is left alone.
ROUTED_DIR = build/layout

layout:
	$(MAKE) LAYOUT_DIR=$(ROUTED_DIR) LAYOUT_CORES=8 syn place gds layout-picture overview-picture route-check

# ECO 1
# Release 1.1 is the v1.0 database changed by a scripted ECO. The RTL and
# test change is a patch, applied to a copy of the v1.0 sources under
# build/eco/src, so that rtl/ and tb/ still build the v1.0 database. The
# copy's design file is written again with paths from the project's root,
# for the sign-off configuration.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/flush_pending.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_RTL = $(ECO_SRC)/rtl/ctx_pkg.sv $(filter-out $(ECO_SRC)/rtl/ctx_pkg.sv,$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv))))
ECO_SYN_DIR = $(ECO_DIR)/syn
ECO_CONFIG = signoff/laxfield_ctx_eco1.toml
ECO_LAYOUT_RESULTS = $(abspath $(ROUTED_DIR))/results/asap7/laxfield_ctx/eco1

.PHONY: eco-source eco-syn eco-equiv eco-bench eco-function eco-early

$(ECO_DIR)/stamps/SOURCE.inputs: FORCE
	@$(CONTENT_STAMP) $@ $(ECO_PATCH) design.json $(sort $(wildcard rtl/*.sv tb/* models/*.v tests/cases/* tests/*/*.sv))

# A patched copy: the sources are copied to $(1), the patches $(2) applied in
# order, and the design file written again to $(3).
patched_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb models tests design.json $(1)/ && \
  $(foreach patch,$(2),patch -p1 --no-backup-if-mismatch -d $(1) < $(patch) && ) \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  d["files"] = [sys.argv[2] + f for f in d["files"]]; d["inc"] = [sys.argv[2] + f for f in d["inc"]]; \
  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [sys.argv[2] + f for f in d["bench"]["inc"]]; \
  d["model"] = sys.argv[2] + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
  $(1)/design.json $(1)/ $(3)

$(ECO_DESIGN): $(ECO_DIR)/stamps/SOURCE.inputs
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCH),$@)

eco-source: $(ECO_DESIGN)

eco-syn: $(ECO_DESIGN)
	$(MAKE) --no-print-directory SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$(ECO_RTL)" syn

# The ECO netlist against the patched RTL, scan held off as in the flow's proof.
eco-equiv: eco-syn
	$(EQUIV_CMD) -netlist $(ECO_LAYOUT_RESULTS)/6_final.v -work $(ECO_SYN_DIR)/equiv_eco -depth $(FWD_DEPTH) -scan 1 \
	  -stages $(ECO_SYN_DIR)/depth$(FWD_DEPTH)/stages $(ECO_RTL)

eco-bench: $(ECO_DESIGN)
	status=0; \
	BENCH_SIM="$(SIM_BENCH_CMD)" $(ECO_SRC)/tb/run_all.sh simulator || status=1; \
	$(ECO_SRC)/tb/run_all.sh verilator || status=1; \
	exit $$status

eco-function: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco_function

eco-early: eco-syn
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYN_DIR)/laxfield_ctx.v -j $(SIGNOFF_CORES) --out build/signoff/eco_early

# RELEASE 1.2
# Release 1.2 is a new layout of the release 1.1 sources, from synthesis on,
# in a flow variant of its own with the same outline, pins and grid. A
# second patch, applied after the 1.1 patch, gates each SRAM clock by the
# macro's enable. Synthesis puts a clock gate in place of the hold
# multiplexers of each register group with a common enable. A third patch
# clears ECC_INJECT at the edge that registers the bank read that takes it,
# with its bench run.
LP_DIR = build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCH = eco/macro_clock_gates.patch
LP_MEND_PATCH = eco/inject_clear.patch
LP_DESIGN = $(LP_DIR)/design.json
LP_RTL = $(LP_SRC)/rtl/ctx_pkg.sv $(filter-out $(LP_SRC)/rtl/ctx_pkg.sv,$(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*.sv))))
LP_SYN_DIR = $(LP_DIR)/syn
LP_LAYOUT_DIR = $(LP_DIR)/layout
LP_VARIANT = lp
LP_LAYOUT_CONFIG = flow/config_lp.mk
LP_CONFIG = signoff/laxfield_ctx_lp.toml
LP_GATE_CELL = ICGx5_ASAP7_75t_L
LP_GATE_BITS = 4:8
LP_LAYOUT_RESULTS = $(abspath $(LP_LAYOUT_DIR))/results/asap7/laxfield_ctx/$(LP_VARIANT)
LP_MAKE = $(MAKE) --no-print-directory SYN_DIR=$(LP_SYN_DIR) RTL_FILES="$(LP_RTL)" \
  SYNTH_GATE_CELL=$(LP_GATE_CELL) SYNTH_GATE_BITS=$(LP_GATE_BITS) \
  LAYOUT_DIR=$(LP_LAYOUT_DIR) LAYOUT_VARIANT=$(LP_VARIANT) LAYOUT_CONFIG=$(LP_LAYOUT_CONFIG) LAYOUT_CORES=8 \
  LAYOUT_PLACE_INPUTS="flow/pins_frozen.tcl $(ROUTED_DIR)/results/asap7/laxfield_ctx/eco1/6_final.def"

.PHONY: lp-source lp-syn lp-layout lp-bench lp-function lp-equiv lp-checks lp-checks-cases

$(LP_DIR)/stamps/SOURCE.inputs: FORCE
	@$(CONTENT_STAMP) $@ $(ECO_PATCH) $(LP_PATCH) $(LP_MEND_PATCH) design.json $(sort $(wildcard rtl/*.sv tb/* models/*.v tests/cases/* tests/*/*.sv))

$(LP_DESIGN): $(LP_DIR)/stamps/SOURCE.inputs
	$(call patched_copy,$(LP_SRC),$(ECO_PATCH) $(LP_PATCH) $(LP_MEND_PATCH),$@)

lp-source: $(LP_DESIGN)

lp-syn: $(LP_DESIGN)
	$(LP_MAKE) syn

# The pins are taken from the release 1.1 database, which is built first.
lp-layout: lp-syn eco-layout
	$(LP_MAKE) place gds layout-picture overview-picture route-check

lp-bench: $(LP_DESIGN)
	status=0; \
	BENCH_SIM="$(SIM_BENCH_CMD)" $(LP_SRC)/tb/run_all.sh simulator || status=1; \
	$(LP_SRC)/tb/run_all.sh verilator || status=1; \
	exit $$status

lp-function: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/lp_function

# The routed netlist against the patched RTL, in three proofs with scan held
# off: the patched RTL against its synthesis without inferred gates, that
# netlist against the gated synthesis with each inferred gate read as the
# enable it stands for, and the gated synthesis against the routed netlist
# with every gate compared as a cell. tools/README.rst gives the reasons.
LP_PLAIN_DIR = $(LP_SYN_DIR)/plain

.PHONY: lp-syn-plain
lp-syn-plain: $(LP_DESIGN)
	$(MAKE) --no-print-directory SYN_DIR=$(LP_PLAIN_DIR) RTL_FILES="$(LP_RTL)" syn

lp-equiv: lp-syn lp-syn-plain
	status=0; \
	$(EQUIV_CMD) -netlist $(LP_PLAIN_DIR)/laxfield_ctx.v -work $(LP_SYN_DIR)/equiv_lp_rtl -depth $(FWD_DEPTH) \
	  -stages $(LP_PLAIN_DIR)/depth$(FWD_DEPTH)/stages $(LP_RTL) || status=1; \
	$(EQUIV_CMD) $(EQUIV_GATED) -golden $(LP_PLAIN_DIR)/laxfield_ctx.v -netlist $(LP_SYN_DIR)/laxfield_ctx.v \
	  -work $(LP_SYN_DIR)/equiv_lp_gates -stages $(LP_SYN_DIR)/depth$(FWD_DEPTH)/hints || status=1; \
	$(EQUIV_CMD) -golden $(LP_SYN_DIR)/laxfield_ctx.v -netlist $(LP_LAYOUT_RESULTS)/6_final.v \
	  -work $(LP_SYN_DIR)/equiv_lp_layout -scan 1 || status=1; \
	exit $$status

# Bad inputs of the proof: copies with one gate's enable tied high or
# inverted, an inferred gate (the first that synthesis named) and the gate
# of one SRAM. Each copy must end in exit 1, a point that differs; no
# answer (exit 2) or a pass fails the target.
LP_CASES_DIR = $(LP_SYN_DIR)/equiv_cases
LP_INFERRED_GATE = clockgate$$_1
LP_SRAM_GATE = g_bank[1].u_bank.g_macro[1].u_sram.u_clock_gate.u_icg
lp_equiv_case = python3 scripts/equiv_case.py $(2) $(LP_CASES_DIR)/$(1).v '$(3)' $(4) && \
  { $(EQUIV_CMD) $(5) -netlist $(LP_CASES_DIR)/$(1).v -work $(LP_CASES_DIR)/$(1) > $(LP_CASES_DIR)/$(1).log 2>&1; \
  code=$$?; echo "$(1): exit $$code"; test $$code -eq 1; } || status=1;

.PHONY: lp-equiv-cases
lp-equiv-cases: lp-syn lp-syn-plain
	rm -rf $(LP_CASES_DIR) && mkdir -p $(LP_CASES_DIR)
	status=0; \
	$(call lp_equiv_case,synthesis_gate_high,$(LP_SYN_DIR)/laxfield_ctx.v,$(LP_INFERRED_GATE),high,$(EQUIV_GATED) -golden $(LP_PLAIN_DIR)/laxfield_ctx.v -stages $(LP_SYN_DIR)/depth$(FWD_DEPTH)/hints) \
	$(call lp_equiv_case,synthesis_gate_inverted,$(LP_SYN_DIR)/laxfield_ctx.v,$(LP_INFERRED_GATE),invert,$(EQUIV_GATED) -golden $(LP_PLAIN_DIR)/laxfield_ctx.v -stages $(LP_SYN_DIR)/depth$(FWD_DEPTH)/hints) \
	$(call lp_equiv_case,routed_gate_high,$(LP_LAYOUT_RESULTS)/6_final.v,$(LP_INFERRED_GATE),high,-golden $(LP_SYN_DIR)/laxfield_ctx.v -scan 1) \
	$(call lp_equiv_case,routed_gate_inverted,$(LP_LAYOUT_RESULTS)/6_final.v,$(LP_INFERRED_GATE),invert,-golden $(LP_SYN_DIR)/laxfield_ctx.v -scan 1) \
	$(call lp_equiv_case,routed_sram_gate_high,$(LP_LAYOUT_RESULTS)/6_final.v,$(LP_SRAM_GATE),high,-golden $(LP_SYN_DIR)/laxfield_ctx.v -scan 1) \
	exit $$status

# The project's checks on the release 1.2 database, its equivalence proof
# and the patched bench with its probes.
LP_CHECKS = $(MAKE) --no-print-directory CHECKS_LAYOUT_DIR=$(LP_LAYOUT_DIR) CHECKS_VARIANT=$(LP_VARIANT) \
  CHECKS_DESIGN=$(LP_DESIGN) CHECKS_DIR=$(LP_DIR)/checks FLOORPLAN_DEF=$(LP_LAYOUT_RESULTS)/2_floorplan.def

# Each bad input of the project's checks, on the release 1.2 database.
lp-checks-cases:
	$(LP_CHECKS) checks-cases checks-case-gates

lp-checks:
	status=0; \
	$(LP_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	$(MAKE) --no-print-directory lp-bench || status=1; \
	exit $$status

# ANALYSIS OF RELEASE 1.1
# Cells by kind and unit, threshold voltages, slack and leakage of the ECO
# database; the register enables over the workload; and the SRAM input and
# read timing, each corner in a session of its own. The power figures
# come from the sign-off command's power check.
ANALYSIS_DIR = build/analysis
SRAM_HOLD = LEF_FILES="$(LAYOUT_LEFS)" ROUTED_DEF=$(ECO_LAYOUT_RESULTS)/6_final.def ROUTED_SPEF=$(ECO_LAYOUT_RESULTS)/6_final.spef \
  OUT_DIR=$(ANALYSIS_DIR)/sram_hold/eco1 $(LAYOUT_VIEWER) -no_splash -threads 1 -exit scripts/analysis/sram_hold.tcl

.PHONY: analysis analysis-power

analysis: layout eco-layout eco-source
	mkdir -p $(ANALYSIS_DIR)/sram_hold/eco1
	python3 scripts/analysis/cell_census.py --results $(ECO_LAYOUT_RESULTS) --out $(ANALYSIS_DIR)/cells
	python3 scripts/analysis/enable_duty.py --design $(ECO_DESIGN) --netlist $(ECO_LAYOUT_RESULTS)/6_final.v \
	  --out $(ANALYSIS_DIR)/enables
	LIB_FILES="$(call corner_libs,SS)" CORNER=SS $(SRAM_HOLD) > $(ANALYSIS_DIR)/sram_hold/eco1/session_SS.log 2>&1
	LIB_FILES="$(call corner_libs,FF)" CORNER=FF $(SRAM_HOLD) > $(ANALYSIS_DIR)/sram_hold/eco1/session_FF.log 2>&1
	python3 scripts/analysis/sram_hold.py $(ANALYSIS_DIR)/sram_hold/eco1

analysis-power: layout eco-layout eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only power -j $(SIGNOFF_CORES) --out build/signoff/eco1_power

# SIGN-OFF OF RELEASES 1.2 AND 1.1
# The hand-off views of release 1.2 are written from its database and
# checked, its LEF against release 1.1's. The sign-off command then runs on
# the release 1.2 and 1.1 configurations side by side, and the project's own
# checks follow on both databases. Each step runs whatever an earlier one
# gave, and any failure fails the target. SIGNOFF_FLAGS applies to both
# runs, LP_SIGNOFF_FLAGS to the release 1.2 run alone (--record there writes
# its figures to runs/signoff.csv). Release 1.0's configuration runs under
# make signoff-base.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
LP_SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/laxfield_ctx
ECO_SIGNOFF_OUT ?= build/signoff/laxfield_ctx-eco1
LP_SIGNOFF_OUT ?= build/signoff/laxfield_ctx-lp
ECO_CHECKS = $(MAKE) --no-print-directory CHECKS_LAYOUT_DIR=$(ROUTED_DIR) CHECKS_VARIANT=eco1 \
  CHECKS_DESIGN=$(ECO_DESIGN) CHECKS_DIR=$(ECO_DIR)/checks CHECKS_SCAN_REPORT=$(ECO_SCAN_REPORT)

.PHONY: signoff-base signoff-eco signoff-lp eco-checks

signoff-base: layout
	mkdir -p $(dir $(SIGNOFF_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 40 $(SIGNOFF_OUT).log; exit $$status

signoff-eco:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 40 $(ECO_SIGNOFF_OUT).log; exit $$status

signoff-lp:
	$(SIGNOFF) run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(LP_SIGNOFF_FLAGS) --out $(LP_SIGNOFF_OUT) \
	  > $(LP_SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 40 $(LP_SIGNOFF_OUT).log; exit $$status

# The project's checks on the ECO database, its equivalence proof against
# the patched RTL, and the patched bench with its probes.
eco-checks:
	status=0; \
	$(ECO_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	exit $$status

signoff: layout eco-layout eco-syn lp-layout
	mkdir -p $(dir $(LP_SIGNOFF_OUT)) $(dir $(ECO_SIGNOFF_OUT))
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) -j 2 --output-sync=target signoff-lp signoff-eco || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) trunk-report || status=1; \
	exit $$status

# Release 1.2 under the sign-off command's release bars (every check,
# nothing open, figures within 2% of runs/signoff.csv), with its views and
# its own checks, in a folder of its own.
release: layout eco-layout lp-layout
	mkdir -p build/signoff
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) signoff-lp SIGNOFF_FLAGS=--release LP_SIGNOFF_OUT=build/signoff/release || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) trunk-report || status=1; \
	exit $$status

# DRC ON FURTHER WINDOWS
# The sign-off DRC check runs its deck on a draw of the die's windows. Each
# seed of DRC_SEEDS runs the check on the ECO database with its own draw, in
# a folder of its own, and the windows that all runs checked are counted and
# mapped. DRC_DRAW_SEEDS are only screened for the windows that they draw,
# and how often each window was drawn is set against the logic cells and the
# macro area that it holds.
DRC_SEEDS ?= default 1 2 3 4 5 6 7 8 31 32 \
  33 13 66 160 81 198 174 190 93 83 80 113 199 192 185 171 169 44 29 240 228 208 11 82 \
  70 61 27 236 232 213 202 137 97 9 87 78 77 74 72 68 54 48 47 231 46 26 25 238 \
  23 210 178 176 163 153
DRC_DRAW_SEEDS ?= default $(shell seq 1 240)
DRC_JOBS ?= 4
DRC_CORES ?= 3
DRC_CONFIG ?= $(ECO_CONFIG)
DRC_OUT ?= build/signoff/drc

.PHONY: drc-seeds drc-draws drc-wiring

drc-seeds: layout eco-layout eco-source
	mkdir -p $(DRC_OUT)
	status=0; \
	$(MAKE) -j $(DRC_JOBS) $(addprefix $(DRC_OUT)/seed,$(addsuffix .log,$(DRC_SEEDS))) || status=1; \
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(addprefix $(DRC_OUT)/seed,$(DRC_SEEDS)) --save $(DRC_OUT)/checked.json || status=1; \
	exit $$status

$(DRC_OUT)/seed%.log:
	$(SIGNOFF) run $(DRC_CONFIG) --only drc $(if $(filter default,$*),,--seed $*) -j $(DRC_CORES) --out $(DRC_OUT)/seed$* > $@.part 2>&1; \
	status=$$?; tail -n 2 $@.part; if [ $$status = 0 ]; then mv $@.part $@; fi; exit $$status

# The same seeds on the release 1.2 GDS, in a folder of their own.
.PHONY: lp-drc-seeds
lp-drc-seeds: layout eco-layout lp-layout
	$(MAKE) --no-print-directory drc-seeds DRC_CONFIG=$(LP_CONFIG) DRC_OUT=build/signoff/lp_drc

drc-draws: layout eco-layout eco-source
	scripts/drc_draw.sh $(ECO_CONFIG) build/signoff/drc_draw $(DRC_DRAW_SEEDS)
	$(or $(PYTHON_EXE),python3) scripts/drc_draw_weight.py --def $(ECO_LAYOUT_RESULTS)/6_final.def \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeregfile_128x64.lef) \
	  --draws $(foreach seed,$(DRC_DRAW_SEEDS),build/signoff/drc_draw/seed$(seed).json)

# The wiring in the windows that no draw reaches and that no run checked,
# from the draws of make drc-draws and the runs of make drc-seeds.
drc-wiring: layout eco-layout
	$(or $(PYTHON_EXE),python3) scripts/drc_wiring.py --def $(ECO_LAYOUT_RESULTS)/6_final.def --lef $(LAYOUT_LEFS) \
	  --draws $(foreach seed,$(DRC_DRAW_SEEDS),build/signoff/drc_draw/seed$(seed).json) \
	  --checked $(DRC_OUT)/checked.json --out build/signoff/drc_wiring

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
