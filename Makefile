# Laxfield-CTX: RTL to placed database, checks and sign-off.
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/laxfield_ctx.toml
SIGNOFF_CORES ?= 4
PLACED_DEF = $(LAYOUT_RESULTS)/3_3_place_gp.def

.PHONY: ci bench model function early equiv signoff clean

# FUNCTION
bench:
	tb/run_all.sh

model:
	$(MAKE) -C model

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# LAYOUT CHECKS
early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff/early

equiv: equiv-flow

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/*
