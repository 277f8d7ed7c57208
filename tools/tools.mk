# Tools of the flow and how the Makefile calls them

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Constraint lines that synthesis could not apply, such as names that match nothing
synth_sdc_warnings = grep -E '\[SDC-[0-9]+\]' $(1)

# Reference model of the RTL for the equivalence check: one flat module, scan outputs left out
# since the RTL ties them low and the layout drives them from the chains.
reference_run = $(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) -o $(1) $(DESIGN_FILES)

# Place and route: the flow takes OpenROAD's command line.
export OPENROAD_EXE := /usr/local/bin/laypnr

# The ECO on the routed database runs the router's own repair loop.
export TNR_ROUTED_REPAIR_TCL := $(CURDIR)/tools/routed_repair.tcl

# Equivalence
EQUIV_EXE := eqcheck
EQUIV_JOB := tools/eqcheck.yaml
equiv_run = $(EQUIV_EXE) --config $(1)

# Simulation
SIM_EXE := poppy

TOOL_COMMANDS := $(SYNTH_EXE) $(OPENROAD_EXE) $(EQUIV_EXE) $(SIM_EXE)

# Routability of a layout database by the router's trial route, run through the flow's
# own make target so that it gets the flow's layer settings, and the router's line that
# names the tightest area
ROUTABILITY_SCRIPT := tools/routability.tcl
routability_summary = grep -E 'GRT-9041|ROUTABILITY' $(1)
