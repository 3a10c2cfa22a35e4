# Release 1.2 keeps the outline, pins, grid and clock structure of release
# 1.1, and takes the netlist with the register group gates.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# PINS
# Every signal pin takes its place in the release 1.1 routed DEF, fixed,
# before the pin placer runs, which then has no pin left to place. The
# pins, their order and their layers are those of release 1.1.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_frozen.tcl
export FROZEN_PINS_DEF ?= $(PROJECT_DIR)/build/layout/results/asap7/laxfield_ctx/eco1/6_final.def

# HOLD REPAIR
# Most hold repair is at the lane save data inputs, whose 0 ps minimum input
# delay lands at the mean clock arrival. Before repair, each register input
# that an input port reaches short of hold gets one of the kit's delay
# cells, which the platform otherwise bars with its weak cells.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# MACRO CLOCKS
# Each SRAM gate hangs one level higher in its region's tree than a macro
# clock buffer would, since the gate's own delay is larger, and the SRAM
# clocks aim 15 ps ahead of the registers. The macros' 50 ps hold time then
# needs no buffers on their inputs, and the bank write data keeps over
# 30 ps of setup at SS.
export MACRO_GATE_LEVELS = 1
export MACRO_CLOCK_ADVANCE = 15

# REGION BALANCE
# The crossbar region, with most of the register group gates, sets the
# target. The bank regions, which get delay buffers to meet it, aim 20 ps
# under it, since their latest flops stand up to 25 ps past their mean.
export REGION_BALANCE_MARGIN = 20

# THRESHOLD RECOVERY
# The register group gates are LVT for their delay, and their leakage would
# take the block over release 1.1's. Logic cells on LVT with over 60 ps of
# setup slack at global route move to RVT, and paths that then fall under
# 30 ps get theirs back.
export VT_RECOVERY_SLACK = 60
export VT_RECOVERY_KEEP = 30
