# Settings after global placement: tree, routing, ECO, fill and views

BACKEND_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Clock tree
export TNR_CLOCK_SLEW ?= 60
export CTS_BUF_LIST    ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL      = $(BACKEND_DIR)/tree_before.tcl
export POST_CTS_TCL     = $(BACKEND_DIR)/tree_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TNR_BALANCE_CELL      ?= BUFx2_ASAP7_75t_L
export TNR_BALANCE_TOLERANCE ?= 8
export HOLD_SLACK_MARGIN     ?= 10
export SETUP_SLACK_MARGIN    ?= 0
# A BUFx4 at an SRAM clock pin gave 64 to 67 ps of slew at SS, over the 60 ps limit. A BUFx12
# keeps the pin's slew low also where it stands part of the way towards its tree net's driver.
export TNR_MACRO_CLOCK_CELL  ?= BUFx12_ASAP7_75t_L
export TNR_MACRO_CLOCK_ADVANCE ?= 60
# Slew aim at the macro clock gate's, feed's and buffer's pins and at the macro pin in the
# placement estimate at SS. It is the tree's own aim: at 55 ps no early net near the west
# macros passed, and the clock slew limit holds at TT, where slews are lower.
export TNR_MACRO_CLOCK_SLEW  ?= 60
export TNR_PORT_BUFFER_CELL  ?= BUFx2_ASAP7_75t_L
# Most registers on one clock gate before it is split; empty keeps every gate whole
export TNR_GATE_SPLIT        ?=

# Global route
export TNR_LAYER_ADJUSTMENTS ?= M2 0.15 M3 0.15 M4 0.05 M5 0.10 M6 0.05 M7 0.10
export TNR_ROUTE_HOLD_MARGIN ?= 0
export PRE_GLOBAL_ROUTE_TCL   = $(BACKEND_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL  = $(BACKEND_DIR)/route_global_after.tcl

# ECO on the routed database (flow/eco.tcl, run by the top Makefile between routing and fill)
export TNR_ECO_HOLD_MARGIN ?= 10
