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

$(ECO_DESIGN): $(ECO_DIR)/stamps/SOURCE.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models tests design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + f for f in d["files"]]; d["inc"] = [sys.argv[2] + f for f in d["inc"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [sys.argv[2] + f for f in d["bench"]["inc"]]; \
	  d["model"] = sys.argv[2] + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(ECO_SRC)/ $@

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

# SIGN-OFF OF BOTH RELEASES
# The v1.1 hand-off views are written from the ECO database and checked.
# The sign-off command then runs on the v1.0 and the ECO configuration side
# by side, and the project's own checks follow on both databases. Each step
# runs whatever an earlier one gave, and any failure fails the target.
# SIGNOFF_FLAGS applies to both runs, ECO_SIGNOFF_FLAGS to the ECO run alone
# (--record there writes the ECO's figures to runs/signoff.csv).
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/laxfield_ctx
ECO_SIGNOFF_OUT ?= build/signoff/laxfield_ctx-eco1
ECO_CHECKS = $(MAKE) --no-print-directory CHECKS_LAYOUT_DIR=$(ROUTED_DIR) CHECKS_VARIANT=eco1 \
  CHECKS_DESIGN=$(ECO_DESIGN) CHECKS_DIR=$(ECO_DIR)/checks CHECKS_SCAN_REPORT=$(ECO_SCAN_REPORT)

.PHONY: signoff-base signoff-eco eco-checks

signoff-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 40 $(SIGNOFF_OUT).log; exit $$status

signoff-eco:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 40 $(ECO_SIGNOFF_OUT).log; exit $$status

# The project's checks on the ECO database, its equivalence proof against
# the patched RTL, and the patched bench with its probes.
eco-checks:
	status=0; \
	$(ECO_CHECKS) checks || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
	exit $$status

signoff: layout eco-layout eco-syn
	mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(ECO_SIGNOFF_OUT))
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) -j 2 --output-sync=target signoff-base signoff-eco || status=1; \
	$(MAKE) CHECKS_LAYOUT_DIR=$(ROUTED_DIR) checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) trunk-report || status=1; \
	exit $$status

# The ECO configuration under the sign-off command's release bars (every
# check, nothing open, figures within 2% of runs/signoff.csv), with its
# views and its own checks, in a folder of its own.
release: layout eco-layout eco-syn
	mkdir -p build/signoff
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) signoff-eco SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=build/signoff/release || status=1; \
	$(MAKE) eco-checks || status=1; \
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
  70 61 27 236 232 213 202 137 97 9 87 78 77 74 72 68 54 48 47 231 46 26 25 238
DRC_DRAW_SEEDS ?= default $(shell seq 1 240)
DRC_JOBS ?= 4
DRC_OUT = build/signoff/drc

.PHONY: drc-seeds drc-draws

drc-seeds: layout eco-layout eco-source
	mkdir -p $(DRC_OUT)
	status=0; \
	$(MAKE) -j $(DRC_JOBS) $(addprefix $(DRC_OUT)/seed,$(addsuffix .log,$(DRC_SEEDS))) || status=1; \
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(addprefix $(DRC_OUT)/seed,$(DRC_SEEDS)) --save $(DRC_OUT)/checked.json || status=1; \
	exit $$status

$(DRC_OUT)/seed%.log:
	$(SIGNOFF) run $(ECO_CONFIG) --only drc $(if $(filter default,$*),,--seed $*) -j 3 --out $(DRC_OUT)/seed$* > $@.part 2>&1; \
	status=$$?; tail -n 2 $@.part; if [ $$status = 0 ]; then mv $@.part $@; fi; exit $$status

drc-draws: layout eco-layout eco-source
	scripts/drc_draw.sh $(ECO_CONFIG) build/signoff/drc_draw $(DRC_DRAW_SEEDS)
	$(or $(PYTHON_EXE),python3) scripts/drc_draw_weight.py --def $(ECO_LAYOUT_RESULTS)/6_final.def \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeregfile_128x64.lef) \
	  --draws $(foreach seed,$(DRC_DRAW_SEEDS),build/signoff/drc_draw/seed$(seed).json)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
