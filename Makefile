SHELL := /bin/bash

# The flow scripts and the kit, where this machine has them.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/trunk.mk
include scripts/checks.mk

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

# The hand-off views are written and checked, the sign-off command runs, and
# the project's own checks and the trunk report follow. Each step runs
# whatever an earlier one gave, and any failure fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/laxfield_ctx

signoff: layout
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) CHECKS_LAYOUT_DIR=$(ROUTED_DIR) checks || status=1; \
	$(MAKE) trunk-report || status=1; \
	exit $$status

# The same sequence under the sign-off command's release bars (every check,
# nothing open, figures within 2% of runs/signoff.csv), in a folder of its own.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
