# TRUNK REPORT
# The clock check writes the gate arrivals, the gated share, insertion and
# skew and the gate enables' slack at SS and FF, and the route check gives
# the trunk's layers and length. Both come from the routed level, and the
# report joins them as a hand-off view beside the others.
TRUNK_REPORT = $(VIEWS_DIR)/laxfield_ctx_trunk.rpt
TRUNK_LAYOUT_DIR ?= $(VIEWS_LAYOUT_DIR)
TRUNK_VARIANT ?= $(VIEWS_VARIANT)
TRUNK_CHECKS_DIR ?= $(VIEWS_DIR)/trunk
TRUNK_ROUTE_CHECK = $(abspath $(TRUNK_LAYOUT_DIR))/reports/asap7/laxfield_ctx/$(TRUNK_VARIANT)/route_check.txt

.PHONY: trunk-report

trunk-report:
	$(MAKE) --no-print-directory CHECKS_LAYOUT_DIR=$(TRUNK_LAYOUT_DIR) CHECKS_VARIANT=$(TRUNK_VARIANT) \
	  CHECKS_DIR=$(TRUNK_CHECKS_DIR) check-clocks
	$(MAKE) --no-print-directory LAYOUT_DIR=$(TRUNK_LAYOUT_DIR) ROUTE_CHECK_VARIANT=$(TRUNK_VARIANT) route-check
	mkdir -p $(VIEWS_DIR)
	{ echo "Clock trunk of laxfield_ctx, from the $(TRUNK_VARIANT) database in $(abspath $(TRUNK_LAYOUT_DIR))"; echo; \
	  grep -v '^\(PASS\|FAIL\)' $(TRUNK_CHECKS_DIR)/trunk_report.txt; echo; \
	  echo "Checks against the specification"; grep '^\(PASS\|FAIL\)' $(TRUNK_CHECKS_DIR)/trunk_report.txt; echo; \
	  echo "Trunk route"; grep -E '^(PASS|FAIL) (trunk_layers|clock_m7)' $(TRUNK_ROUTE_CHECK) \
	    || { echo "no trunk route in $(TRUNK_ROUTE_CHECK)"; false; }; } | cat -s > $(TRUNK_REPORT)
	@cat $(TRUNK_REPORT)
