# HAND-OFF VIEWS
# Every view is written from the routed database into build/views, and then
# checked. The views are those of release 1.2, from its own database.
VIEWS_LAYOUT_DIR ?= build/lp/layout
VIEWS_VARIANT ?= lp
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_RESULTS = $(abspath $(VIEWS_LAYOUT_DIR))/results/asap7/laxfield_ctx/$(VIEWS_VARIANT)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_STAMPS = $(VIEWS_WORK)/stamps
VIEWS_TOOL = $(OPENROAD_EXE) -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEW_GDS = $(VIEWS_DIR)/laxfield_ctx.gds
VIEW_LEF = $(VIEWS_DIR)/laxfield_ctx.lef
VIEW_NETLIST = $(VIEWS_DIR)/laxfield_ctx.v
VIEW_SPEFS = $(VIEWS_DIR)/laxfield_ctx_ss.spef $(VIEWS_DIR)/laxfield_ctx_tt.spef $(VIEWS_DIR)/laxfield_ctx_ff.spef
VIEW_SDCS = $(VIEWS_DIR)/laxfield_ctx_func.sdc $(VIEWS_DIR)/laxfield_ctx_shift.sdc
VIEW_LIBS = $(foreach view,func_ss func_tt func_ff shift_ss shift_ff,$(VIEWS_DIR)/laxfield_ctx_$(view).lib)
VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

# A session's output goes to its log, whose end is shown if it fails.
views_session = mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS); \
  $(2) $(VIEWS_TOOL) flow/views/$(1).tcl > $(VIEWS_LOGS)/$(3).log 2>&1 || { tail -5 $(VIEWS_LOGS)/$(3).log; false; }

.PHONY: views views-check views-cases

views: $(VIEW_FILES)

# VIEW INPUTS
# A view is written again when the content of the routed database or of its
# own scripts changes. The database is read once into routed.digest, which
# every other stamp takes as one of its inputs.
VIEWS_LEF_INPUTS = flow/views/abstract.tcl flow/views/lef_obstructions.py flow/config.mk
VIEWS_NETLIST_INPUTS = flow/views/netlist.tcl
VIEWS_SPEF_INPUTS = flow/views/extract.tcl --text "rules $(VIEWS_RCX_RULES)"
VIEWS_SDC_INPUTS = flow/views/reference_pins.tcl flow/views/flatten_sdc.py $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
VIEWS_LIB_INPUTS = flow/views/timing_model.tcl

$(VIEWS_STAMPS)/routed.digest: FORCE
	@$(CONTENT_STAMP) $@ $(VIEWS_ODB) $(VIEWS_RESULTS)/6_final.gds --text "tool $(OPENROAD_EXE)"

$(VIEWS_STAMPS)/%.inputs: $(VIEWS_STAMPS)/routed.digest FORCE
	@$(CONTENT_STAMP) $@ $(VIEWS_STAMPS)/routed.digest $(VIEWS_$*_INPUTS)

# GDS
$(VIEW_GDS): $(VIEWS_STAMPS)/routed.digest
	cp $(VIEWS_RESULTS)/6_final.gds $@

# LEF ABSTRACT
# The abstract blocks every layer that the block uses. Its M7 and M9
# obstructions are then redrawn to leave the reserved tracks and the supply
# pins open to the cluster top.
$(VIEW_LEF): $(VIEWS_STAMPS)/LEF.inputs
	$(call views_session,abstract,VIEWS_ODB=$(VIEWS_ODB) VIEWS_RAW_LEF=$(VIEWS_WORK)/abstract.lef \
	  VIEWS_SHAPES=$(VIEWS_WORK)/abstract_shapes.txt,abstract)
	python3 flow/views/lef_obstructions.py $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/abstract_shapes.txt $@.new \
	  --tech-lef $(VIEWS_TECH_LEF) --config flow/config.mk
	mv $@.new $@

# RELEASE 1.1 ABSTRACT
# Release 1.1's LEF alone, written from the ECO database into a folder of
# its own by the rule above, as the reference for a later release's view
# check (VIEWS_REFERENCE_LEF=$(VIEWS_ECO1_LEF)).
VIEWS_ECO1_DIR = build/views_eco1
VIEWS_ECO1_LEF = $(VIEWS_ECO1_DIR)/laxfield_ctx.lef

ifneq ($(VIEWS_DIR),$(VIEWS_ECO1_DIR))
$(VIEWS_ECO1_LEF): FORCE
	$(MAKE) --no-print-directory VIEWS_DIR=$(VIEWS_ECO1_DIR) VIEWS_LAYOUT_DIR=build/layout VIEWS_VARIANT=eco1 $@
endif

# NETLIST
$(VIEW_NETLIST): $(VIEWS_STAMPS)/NETLIST.inputs
	$(call views_session,netlist,VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@,netlist)

# PARASITICS
$(VIEW_SPEFS) &: $(VIEWS_STAMPS)/SPEF.inputs
	$(call views_session,extract,VIEWS_ODB=$(VIEWS_ODB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_SPEF_FILES="$(VIEW_SPEFS)",extract)

# CONSTRAINTS
# Each mode's constraints are put into one file, with the register that the
# port budgets count from found on the routed block.
$(VIEWS_DIR)/laxfield_ctx_%.sdc: $(VIEWS_STAMPS)/SDC.inputs $(VIEWS_DIR)/laxfield_ctx_ss.spef
	@echo "reference registers of the $* mode"
	@$(call views_session,reference_pins,VIEWS_LIBS_SS="$(call corner_libs,SS)" VIEWS_LIBS_TT="$(call corner_libs,TT)" \
	  VIEWS_LIBS_FF="$(call corner_libs,FF)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/laxfield_ctx_ss.spef \
	  VIEWS_MODE_SDC=constraints/laxfield_ctx_$*.sdc VIEWS_REFERENCE_PINS=$(VIEWS_WORK)/reference_pins_$*.txt,reference_pins_$*)
	python3 flow/views/flatten_sdc.py --mode $* constraints/laxfield_ctx_$*.sdc $(VIEWS_WORK)/reference_pins_$*.txt $@

# TIMING MODELS
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The constraints
# are read without their driving cells, or the clock port's driver would be
# counted into every arc.
VIEWS_CORNER_ss = SS
VIEWS_CORNER_tt = TT
VIEWS_CORNER_ff = FF

timing_model = echo "timing model of the $(1) mode at $(VIEWS_CORNER_$(2))"; \
  mkdir -p $(VIEWS_WORK); \
  sed '/^set_driving_cell/d' $(VIEWS_DIR)/laxfield_ctx_$(1).sdc > $(VIEWS_WORK)/laxfield_ctx_$(1)_undriven.sdc; \
  $(call views_session,timing_model,VIEWS_LIBS="$(call corner_libs,$(VIEWS_CORNER_$(2)))" VIEWS_ODB=$(VIEWS_ODB) \
    VIEWS_SPEF=$(VIEWS_DIR)/laxfield_ctx_$(2).spef VIEWS_SDC=$(VIEWS_WORK)/laxfield_ctx_$(1)_undriven.sdc \
    VIEWS_LIBRARY=laxfield_ctx_$(1)_$(2) VIEWS_LIB=$(3),timing_model_$(1)_$(2))

$(VIEWS_DIR)/laxfield_ctx_func_%.lib: $(VIEWS_STAMPS)/LIB.inputs $(VIEWS_DIR)/laxfield_ctx_func.sdc $(VIEWS_DIR)/laxfield_ctx_%.spef
	@$(call timing_model,func,$*,$@)

$(VIEWS_DIR)/laxfield_ctx_shift_%.lib: $(VIEWS_STAMPS)/LIB.inputs $(VIEWS_DIR)/laxfield_ctx_shift.sdc $(VIEWS_DIR)/laxfield_ctx_%.spef
	@$(call timing_model,shift,$*,$@)

# VIEW CHECK
# Pins, the M7 reservation and a sample of port paths at SS and FF, with
# the routed block timed by the layout tool and the Liberty views by sta.
# With VIEWS_REFERENCE_LEF set, the abstract must also equal that LEF in
# outline, pins, supplies and obstructions, so that it can replace the
# released block at the cluster top.
VIEWS_REFERENCE_LEF ?= $(VIEWS_ECO1_LEF)
VIEWS_CHECK = python3 scripts/check_views.py --config flow/config.mk --tech-lef $(VIEWS_TECH_LEF) \
  --flat-timer "$(VIEWS_TOOL)" --model-timer "sta -no_splash -exit" \
  --libs-ss "$(call corner_libs,SS)" --libs-ff "$(call corner_libs,FF)"
VIEWS_CHECK_RUN = @mkdir -p $(VIEWS_LOGS); \
  $(VIEWS_CHECK) $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(abspath $(VIEWS_REFERENCE_LEF))) \
  --views $(VIEWS_DIR) --work $(VIEWS_WORK)/check > $(VIEWS_LOGS)/check.log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO)' $(VIEWS_LOGS)/check.log; \
  test $$status -eq 0 && grep -q '^View check: all passed' $(VIEWS_LOGS)/check.log

views-check: $(VIEWS_REFERENCE_LEF)
	$(VIEWS_CHECK_RUN)

# BAD VIEWS
# Each case spoils one view in a folder that links the others, and the
# check must fail on it. The unspoiled abstract is every case's reference
# LEF, so that a spoiled pin is the one difference the comparison can find.
VIEWS_CASES = $(VIEWS_DIR)/cases

views-cases:
	@status=0; \
	for case in tests/cases/views_*.py; do \
	  name=$$(basename $$case .py); bad=$(VIEWS_CASES)/$$name; \
	  rm -rf $$bad; mkdir -p $$bad; ln -s $(abspath $(VIEW_FILES)) $$bad/; \
	  python3 $$case $$bad > $$bad/spoil.txt 2>&1 || { echo "$$name: the case did not run"; tail -3 $$bad/spoil.txt; status=1; continue; }; \
	  if $(VIEWS_CHECK) --reference-lef $(abspath $(VIEW_LEF)) --views $$bad --work $$bad/check > $$bad/check.txt 2>&1; then \
	    echo "$$name: the check passed a bad input"; status=1; continue; \
	  fi; \
	  verdict=$$(grep -m1 '^FAIL' $$bad/check.txt) || { echo "$$name: the check reached no verdict"; status=1; continue; }; \
	  echo "$$name: $$verdict"; \
	done; \
	exit $$status
