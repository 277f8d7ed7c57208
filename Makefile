# Daffodil-TNR build: synthesis, the flow through placement, checks and sign-off

TOP := tnr
THREADS ?= 4

# Level. Both products build revision 2 from one RTL: an empty GRADE builds the 1.0625 GHz
# product (tnr_r2, 941 ps), GRADE=1250 the 1.25 GHz one (tnr_1250_r2, 800 ps), and OUTLINE=small
# the 1.0625 GHz product in the derivative's smaller outline (tnr_r2s, 941 ps). Each level has
# its own build folder, design description, flow settings, periods and view names. Release
# 1.3's levels rebuild from commit c007690 (doc/release-1.3.rst, section Rebuilding release 1.3).
GRADE ?=
OUTLINE ?=
ifeq ($(GRADE)/$(OUTLINE),/)
LEVEL := $(TOP)_r2
DESIGN_JSON := design.json
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
export TNR_CORE_PERIOD := 941
export TNR_CFG_PERIOD := 1882
export TNR_RESET_BOUND := 941
else ifeq ($(GRADE)/$(OUTLINE),1250/)
LEVEL := $(TOP)_1250_r2
DESIGN_JSON := design_1250.json
FLOW_CONFIG ?= $(CURDIR)/flow/config_1250.mk
export TNR_CORE_PERIOD := 800
export TNR_CFG_PERIOD := 1600
export TNR_RESET_BOUND := 800
else ifeq ($(GRADE)/$(OUTLINE),/small)
LEVEL := $(TOP)_r2s
DESIGN_JSON := design_r2s.json
FLOW_CONFIG ?= $(CURDIR)/flow/config_r2s.mk
export TNR_CORE_PERIOD := 941
export TNR_CFG_PERIOD := 1882
export TNR_RESET_BOUND := 941
else
$(error GRADE=$(GRADE) OUTLINE=$(OUTLINE) is no level: give neither, GRADE=1250 or OUTLINE=small)
endif

# Frozen levels: make signoff checks their final DEF against the tape-out record
FROZEN_LEVELS := $(TOP)_r2 $(TOP)_1250_r2 $(TOP)_r2s

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# Hand-off views carry the level's name (tnr_r2.gds, tnr_1250_r2.lef); the cell is tnr.
VIEW := $(LEVEL)

# Each SRAM's power beside its Liberty, as the level's limits count it (2.5 mW at 941 ps,
# 3.0 mW at 800 ps). The IR drop comparison and the power breakdown take it from there.
LEVEL_MACRO_MW := $(shell python3 flow/level_figure.py $(SIGNOFF_CONFIG) power.macro_mw.fakeram7_64x256)
ifeq ($(LEVEL_MACRO_MW),)
$(error $(SIGNOFF_CONFIG) gives no SRAM power)
endif
# Figures of the project's own checks that follow the outline: the level's flow settings may
# give its own, and revision 2's outline takes these defaults.
level_setting = $(shell python3 flow/flow_setting.py $(FLOW_CONFIG) $(1) --default '$(2)')
CHECK_MAX_PLACED := $(call level_setting,TNR_CHECK_MAX_PLACED,60)
VIEW_OUTLINE := $(call level_setting,TNR_CHECK_VIEW_OUTLINE,234.36 117.18)
CHECK_PORT_LAG_MAX := $(call level_setting,TNR_CHECK_PORT_LAG_MAX,)
ifeq ($(CHECK_MAX_PLACED),)
$(error $(FLOW_CONFIG) cannot be read)
endif

PERIOD_SDC_VALUES = core $(TNR_CORE_PERIOD) cfg $(TNR_CFG_PERIOD) reset $(TNR_RESET_BOUND)

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources in the order of the design description
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

# Slow-corner cell libraries: LVT first, then SLVT
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
CELL_LIBS := $(call lib_set,LVT) $(call lib_set,SLVT)
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef

include tools/tools.mk

# Build folders
BUILD ?= build/$(LEVEL)
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := $(BUILD)/flow
RESULTS := $(CURDIR)/$(FLOW_DIR)/results/asap7/$(TOP)/base
LOGS := $(CURDIR)/$(FLOW_DIR)/logs/asap7/$(TOP)/base
PLACED_DEF := $(FLOW_DIR)/$(TOP)_place.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP)_place.v
PLACED_FUNCTIONAL_NETLIST := $(FLOW_DIR)/$(TOP)_place_functional.v
EQUIV_DIR := $(BUILD)/equiv

# Scan shift simulation of the placed netlist through every chain
SCAN_NETLIST ?= $(PLACED_NETLIST)
include tests/scan_shift/scan_shift.mk

# Four-state reset check of the RTL and of a netlist
include tests/reset_xcheck/reset_xcheck.mk

# Formal equivalence runs for the mutants that sign-off leaves as survivors
include tests/mutant_proofs/mutant_proofs.mk

# The bench's core reset run in the four-state simulator at the level's period
include tests/grade_bench/grade_bench.mk

# Content stamps
# The checkout is new in every session while build/ stays, so file dates say nothing about
# the sources. An expensive stage depends on a stamp that holds the hash of its inputs'
# content and settings, and the stamp is written again only when that hash changes.
STAMPS := $(BUILD)/stamps
# Settings given on make's command line count too, but not the thread count, the
# outputs of our own checks or where the checkout and the build folder lie. GRADE selects a
# build folder of its own, and so does OUTLINE, so neither counts.
FLOW_SETTINGS = $(subst $(CURDIR)/$(BUILD)/,,$(filter-out NUM_CORES=%,$(FLOW_ARGS))) \
	$(sort $(filter-out THREADS=% BUILD=% SCAN_% RESET_XCHECK_% SIGNOFF_ARGS=% SPARES_% GRADE=% OUTLINE=% MACRO_PINS_% CLOCK_GATES_% POWER_BASE%,$(MAKEOVERRIDES))) \
	$(PERIOD_SDC_VALUES)

# $(call stamp,NAME,FILES,SETTINGS)
# Only the files' content counts, not their names, so a build folder copied elsewhere
# or a checkout at another path keeps its stamps.
stamp = @mkdir -p $(STAMPS); \
	hash=$$({ for file in $(2); do sha256sum < $$file; done; echo '$(subst $(CURDIR)/,,$(3))'; } \
		| sha256sum | cut -c1-64); \
	if [ "$$hash" != "$$(cat $(STAMPS)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs changed"; echo "$$hash" > $(STAMPS)/$(1).sha256; fi

comma := ,
space := $() $()
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),"$(lib)"))

.PHONY: all tools synth floorplan place check congestion measure-spares-final floorplan-check floorplan-check-faults check-faults equiv early bench ci signoff \
	final-checks scan-shift-final reset-xcheck-final clean FORCE

FORCE:

all: ci

# Installed tools and flow scripts
tools:
	@for command in $(TOOL_COMMANDS) signoff; do \
		command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@test -f $(FLOW_HOME)/Makefile || { echo "missing flow scripts in $(FLOW_HOME)"; exit 1; }

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): export SYNTH_TOP = $(TOP)
$(SYNTH_NETLIST): export SYNTH_OUT_DIR = $(SYNTH_DIR)
$(SYNTH_NETLIST): export SYNTH_THREADS = $(THREADS)
$(SYNTH_NETLIST): export SYNTH_CELL_LIBS = $(CELL_LIBS)
$(SYNTH_NETLIST): export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
$(SYNTH_NETLIST): export SYNTH_LEFS = $(CELL_LEFS)
$(SYNTH_NETLIST): export SYNTH_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
$(SYNTH_NETLIST): export SYNTH_RTL_FILES = $(DESIGN_FILES)
$(SYNTH_NETLIST): export SYNTH_SDC = $(FUNC_SDC)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synth_run) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	@if $(call synth_sdc_warnings,$(SYNTH_DIR)/synth.log); then echo "$(FUNC_SDC) does not apply in synthesis"; exit 1; fi
	cat $(SYNTH_DIR)/vt_share.txt

$(STAMPS)/synth.sha256: FORCE
	$(call stamp,synth,$(DESIGN_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP) $(PERIOD_SDC_VALUES) $(CELL_LIBS) $(MACRO_LIBS) $(CELL_LEFS))

# Flow through placement
# The flow starts from our netlist and constraints. Its own synthesis step is skipped by
# marking both files old, so a new netlist or new flow scripts empty the flow's folder first.
FLOW_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) FLOW_VARIANT=base NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(RESULTS)/1_2_yosys.v \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW_RUN = $(MAKE) --no-print-directory $(FLOW_ARGS) run \
	TNR_FUNC_SDC=$(CURDIR)/$(FUNC_SDC) TNR_SHIFT_SDC=$(CURDIR)/$(SHIFT_SDC)
FLOW_CONFIG_FILES := $(sort $(FLOW_CONFIG) flow/config.mk flow/backend.mk) tools/tools.mk
PLACE_SCRIPTS := $(addprefix flow/,outline.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl \
	scan_insert.tcl guides.tcl global_place.tcl spares.tcl scan_stitch.tcl)

$(STAMPS)/place.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,place,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG_FILES) $(PLACE_SCRIPTS),$(FLOW_SETTINGS))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/place.sha256
	rm -rf $(FLOW_DIR)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory $(FLOW_ARGS) floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory $(FLOW_ARGS) place

# Tree, routing, ECO, fill, hand-off views and the layout measurements
include flow/layout.mk

# Release 1.3's outline and pins on the placed and the routed abstract
include flow/dropin.mk

# Worst paths on record: setup at the slow corner, hold at the fast one, one corner a session.
# They are read with the last sign-off run's parasitics, with which the slacks equal
# sign-off's; the hand-off views' own extraction reads setup about 7 ps lower.
PATHS_DIR = $(BUILD)/paths
SIGNOFF_REPORT = build/signoff/$(LEVEL)/report.json
paths_spef = build/signoff/$(LEVEL)/parasitics/$(call corner_kind,$(1)).spef
paths_check = $(if $(filter slow,$(1)),setup,hold)
paths_figure = $(if $(filter slow,$(1)),setup_slack_func_SS_ns,hold_slack_func_FF_ns)

.PHONY: paths paths-slow paths-fast ir-compare ir-compare-SS ir-compare-TT freeze-record freeze-check

paths: paths-slow paths-fast

paths-slow paths-fast: paths-%: $(VIEWS)/$(VIEW).gds
	@test -f $(call paths_spef,$*) || { echo "no sign-off parasitics, run make signoff first"; exit 1; }
	mkdir -p $(PATHS_DIR)
	PATHS_LEFS="$(CELL_LEFS)" PATHS_LAYOUT=$(FINAL_DEF) PATHS_LIBS="$(call corner_libs,$(call corner_kind,$*))" \
		PATHS_SPEF=$(call paths_spef,$*) PATHS_SDC=$(FUNC_SDC) PATHS_CHECK=$(call paths_check,$*) PATHS_COUNT=5 \
		PATHS_REPORT=$(PATHS_DIR)/$*.rpt openroad -exit -no_splash -threads $(THREADS) flow/report_paths.tcl \
		> $(PATHS_DIR)/$*.log 2>&1 || { tail -5 $(PATHS_DIR)/$*.log; exit 1; }
	python3 flow/summarize_paths.py $(PATHS_DIR)/$*.rpt --label "$(call paths_check,$*), func, $*" --def $(FINAL_DEF) --arrivals \
		$(if $(wildcard $(SIGNOFF_REPORT)),--signoff $(SIGNOFF_REPORT) --figure $(call paths_figure,$*))

# Static drop under the flow's settings and sign-off's, one factor at a time, at SS and TT.
# The workload's activity comes from the last sign-off run.
IR_COMPARE_DIR = $(BUILD)/ir_compare
IR_ACTIVITY = build/signoff/$(LEVEL)/activity/activity.tcl
IR_SUPPLY_SS = 0.63
IR_SUPPLY_TT = 0.70

ir-compare: ir-compare-SS ir-compare-TT

ir-compare-SS ir-compare-TT: ir-compare-%: $(VIEWS)/$(VIEW).gds
	@test -f $(IR_ACTIVITY) || { echo "no workload activity, run make signoff first: $(IR_ACTIVITY)"; exit 1; }
	mkdir -p $(IR_COMPARE_DIR)
	IR_LEFS="$(CELL_LEFS)" IR_LAYOUT=$(FINAL_DEF) IR_CORNER=$* IR_LIBS="$(call corner_libs,$*)" \
		IR_SUPPLY=$(IR_SUPPLY_$*) IR_SDC=$(FUNC_SDC) IR_SPEF=$(RESULTS)/6_final.spef \
		IR_RC_SCRIPTS="$(PLATFORM_DIR)/setRC.tcl flow/layer_rc.tcl" IR_TOP_SHEET=0.401 IR_MACRO_MW=$(LEVEL_MACRO_MW) \
		IR_ACTIVITY=$(IR_ACTIVITY) IR_OUT=$(IR_COMPARE_DIR)/$* \
		openroad -exit -no_splash -threads 2 flow/ir_compare.tcl > $(IR_COMPARE_DIR)/$*.log 2>&1 \
		|| { tail -5 $(IR_COMPARE_DIR)/$*.log; exit 1; }
	sed -n '/^Static drop/,$$p' $(IR_COMPARE_DIR)/$*.log

# Power by group, unit, cell class and register group from the last sign-off run, each SRAM at
# the level's figure. Its totals must equal sign-off's power_mw and macro_power_mw, or it fails.
# POWER_BASE (a sign-off output folder) and POWER_BASE_DEF put another layout beside it.
.PHONY: power-breakdown

power-breakdown:
	@test -f build/signoff/$(LEVEL)/report.json || { echo "no sign-off run of $(LEVEL), run make signoff first"; exit 1; }
	python3 flow/power_breakdown.py --run build/signoff/$(LEVEL) --def $(FINAL_DEF) --macro-mw $(LEVEL_MACRO_MW) \
		$(if $(POWER_BASE),--base $(POWER_BASE) --base-def $(POWER_BASE_DEF))

# Placed design as DEF and Verilog, for sign-off's early run and the equivalence check
$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_FUNCTIONAL_NETLIST) &: $(RESULTS)/3_place.odb flow/write_place_views.tcl
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_place_views.tcl RUN_LOG_NAME_STEM=write_place_views \
		TNR_PLACED_DEF=$(CURDIR)/$(PLACED_DEF) TNR_PLACED_NETLIST=$(CURDIR)/$(PLACED_NETLIST) \
		TNR_PLACED_FUNCTIONAL_NETLIST=$(CURDIR)/$(PLACED_FUNCTIONAL_NETLIST)

# Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
check: check-func check-shift

check-%: $(RESULTS)/3_place.odb
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$* \
		TNR_CHECK_ODB=3_place.odb TNR_CHECK_SDC=$(CURDIR)/constraints/$(TOP)_$*.sdc
	@awk '/^SDC READ BEGIN/ { inside = 1 } /^SDC READ END/ { inside = 0 } \
		inside && /(WARNING|ERROR)/ { print; found = 1 } END { exit found }' $(LOGS)/check_place_$*.log \
		|| (echo "constraints/$(TOP)_$*.sdc names objects that the design lacks"; exit 1)
	@grep -q '^CHECK PASS' $(LOGS)/check_place_$*.log

# Floorplan and scan targets on the placed design
floorplan-check: $(PLACED_DEF) $(SYNTH_NETLIST)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --config $(FLOW_CONFIG)

# The checker must reject each of four faulty copies of the placed design, and the
# derivative's copy with the west stack lowered into its strip on the strip line
FLOORPLAN_FAULTS := flip pin keepout chain $(if $(OUTLINE),strip)

floorplan-check-faults: $(PLACED_DEF) $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/floorplan_faults
	@for fault in $(FLOORPLAN_FAULTS); do \
		python3 tests/cases/floorplan_fault.py $$fault $(PLACED_DEF) $(BUILD)/floorplan_faults/$$fault.def || exit 1; \
		if python3 flow/check_floorplan.py --def $(BUILD)/floorplan_faults/$$fault.def --netlist $(SYNTH_NETLIST) \
			--config $(FLOW_CONFIG) \
			> $(BUILD)/floorplan_faults/$$fault.log 2>&1; then \
			echo "floorplan check passed the faulty layout $$fault"; exit 1; \
		fi; \
		echo "floorplan check rejected $$fault:"; grep '^FAIL' $(BUILD)/floorplan_faults/$$fault.log; \
		if [ $$fault = strip ] && ! grep -q '^FAIL west strip:' $(BUILD)/floorplan_faults/$$fault.log; then \
			echo "floorplan check rejected strip, but not on the west strip"; exit 1; \
		fi; \
	done

# Spare cell islands: count, reach from every cell and the spare flops' chains. The
# measurement must fail on a copy without the four islands nearest the middle.
SPARES_DEF ?= $(PLACED_DEF)
measure_spares = python3 flow/measure_spares.py --def $(1) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	--max-island-distance 15 --max-flop-distance 15 --island-cells 14 --share 1.0 2.5

.PHONY: measure-spares measure-spares-fault

measure-spares: $(SPARES_DEF)
	$(call measure_spares,$(SPARES_DEF))

measure-spares-fault: $(SPARES_DEF)
	mkdir -p $(BUILD)/spares_fault
	python3 tests/cases/spares_fault.py $(SPARES_DEF) $(BUILD)/spares_fault/spares.def
	@if $(call measure_spares,$(BUILD)/spares_fault/spares.def) > $(BUILD)/spares_fault/measure.log 2>&1; then \
		echo "measure-spares passed a layout without four islands"; exit 1; fi
	@grep '^FAIL' $(BUILD)/spares_fault/measure.log

# Our own checks fail on known bad inputs
check-faults: floorplan-check-faults scan-shift-broken reset-xcheck-broken measure-spares-fault

scan-shift: $(SCAN_NETLIST)

# Routability of the tree database, the stage at which layout changes are judged: the
# tightest area against what detailed routing fills with ease
congestion: $(RESULTS)/4_cts.odb
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/$(ROUTABILITY_SCRIPT) RUN_LOG_NAME_STEM=routability \
		TNR_ROUTABILITY_ODB=$(RESULTS)/4_cts.odb TNR_ROUTABILITY_REPORT=$(CURDIR)/$(BUILD)/routability.rpt \
		> /dev/null
	@$(call routability_summary,$(LOGS)/routability.log)

# Equivalence of the placed netlist with the RTL
equiv: $(PLACED_FUNCTIONAL_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call reference_run,$(EQUIV_DIR)/in/ref.v) > $(EQUIV_DIR)/reference.log 2>&1 || (tail -20 $(EQUIV_DIR)/reference.log; exit 1)
	cp $(PLACED_FUNCTIONAL_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
		-e 's|@LIBS@|$(EQUIV_LIBS)|' \
		$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(call equiv_run,job.yaml)

# Sign-off
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL).bench

ci: tools check-figures bench reset-xcheck check floorplan-check measure-spares scan-shift equiv early check-faults \
	mutant-proofs-ci dropin-check-placed dropin-check-broken ci-grade ci-outline

# The 1.25 GHz product: its flow through placement with the constraint and supply checks, the
# floorplan and spare checks, sign-off's early run, the drop-in check against release 1.3's
# grade with its failing case, and the four-state reset bench at 800 ps with its failing case
.PHONY: ci-grade

ci-grade:
	$(MAKE) --no-print-directory GRADE=1250 check floorplan-check measure-spares early dropin-check-placed \
		dropin-check-broken grade-bench grade-bench-broken

# The derivative in the smaller outline: its flow through placement with the constraint and
# supply checks, the floorplan and spare checks, sign-off's early run, the abstract check with its
# failing case, and the failing cases of the floorplan check and the cell check at its figures
.PHONY: ci-outline outline-faults

ci-outline:
	$(MAKE) --no-print-directory OUTLINE=small check floorplan-check measure-spares early abstract-check-placed \
		abstract-check-broken floorplan-check-faults measure-cells-fault-placed

# Every check that takes the derivative's own figures, each on a bad input at those figures.
# All but the first two need the routed layout and the last one sign-off's parasitics.
outline-faults:
	$(MAKE) --no-print-directory OUTLINE=small floorplan-check-faults measure-cells-fault-placed measure-cells-fault \
		views-readback-fault macro-pins-fault

# Figures of our own checks at each level, read from the level's settings as the checks read
# them. The frozen levels must keep those they were signed off with.
.PHONY: check-figures level-figures

FROZEN_FIGURES_$(TOP)_r2 := starting utilization 46.0 %, placed at most 51.5 %, strip 18.0 um; \
	cells at most 60 %; view outline 234.36 x 117.18 um; port lag at most none
FROZEN_FIGURES_$(TOP)_1250_r2 := starting utilization 46.0 %, placed at most 51.5 %, strip 18.0 um; \
	cells at most 60 %; view outline 234.36 x 117.18 um; port lag at most 7.7 ps
FROZEN_FIGURES_$(TOP)_r2s := starting utilization 57.7 %, placed at most 70.0 %, strip 8.8 um; \
	cells at most 70 %; view outline 209.52 x 104.76 um; port lag at most 6.2 ps

check-figures:
	@for level in GRADE= GRADE=1250 OUTLINE=small; do \
		$(MAKE) --no-print-directory GRADE= OUTLINE= $$level level-figures || exit 1; \
	done

level-figures:
	@floorplan=$$(python3 flow/check_floorplan.py --config $(FLOW_CONFIG) --figures) || exit 1; \
	lag="$(if $(MACRO_PINS_PORT_OFFSET_MAX),$(MACRO_PINS_PORT_OFFSET_MAX) ps,none)"; \
	figures="$$floorplan; cells at most $(CHECK_MAX_PLACED) %; view outline $(subst $(space), x ,$(VIEW_OUTLINE)) um; port lag at most $$lag"; \
	echo "$(LEVEL): $$figures"; \
	$(if $(filter $(LEVEL),$(FROZEN_LEVELS)), \
		if [ "$$figures" != "$(FROZEN_FIGURES_$(LEVEL))" ]; then \
			echo "FAIL $(LEVEL) is frozen with: $(FROZEN_FIGURES_$(LEVEL))"; exit 1; fi)

# Everything from the sources: the layout and its views, the sign-off command, then our own
# checks on the final layout and every mutant proof. SIGNOFF_ARGS=--record renews the figures
# in runs/signoff.csv.
# Each part runs even when an earlier one fails, and the target
# fails if any did. SIGNOFF OPEN exits 0.
signoff: views
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory -k final-checks $(FINAL_HELD) || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; else echo "make signoff: passed"; fi; \
	exit $$status

# The checks judge the layout that sign-off has just read, so none of it is made again
# under them, even if a source changed meanwhile.
FINAL_HELD = -o $(VIEWS)/$(VIEW).gds -o $(VIEWS)/$(VIEW).v -o $(FINAL_DEF)

final-checks: scan-shift-final reset-xcheck-final measure measure-spares-final $(if $(OUTLINE),abstract-check,dropin-check) \
	$(if $(filter $(LEVEL),$(FROZEN_LEVELS)),freeze-check) $(if $(GRADE),grade-bench) mutant-proofs

# The spare islands' reach and chains on the final layout
measure-spares-final: $(FINAL_DEF)
	$(call measure_spares,$(FINAL_DEF))

# Scan shift through every chain and the four-state reset check, on the final netlist
scan-shift-final: $(VIEWS)/$(VIEW).v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(VIEWS)/$(VIEW).v SCAN_SHIFT_DIR=$(BUILD)/scan_shift_final

reset-xcheck-final: $(VIEWS)/$(VIEW).v
	$(MAKE) --no-print-directory reset-xcheck-netlist RESET_XCHECK_NETLIST=$(VIEWS)/$(VIEW).v \
		RESET_XCHECK_DIR=$(BUILD)/reset_xcheck_final

# Probe of sign-off's coverage build (after make signoff): every core_clk edge and reset change
# around the beat where the reset run fails at the grade's period, in a copy of that build
.PHONY: coverage-probe

coverage-probe:
	JOBS=$(THREADS) tests/coverage_probe/run_probe.sh build/signoff/$(LEVEL)/coverage/line0 \
		$(GRADE_BENCH_PERIOD) $(BUILD)/coverage_probe

# Tape-out record of a frozen level: a digest of its final DEF, which a metal-only ECO checks
# before it starts. It is written once, when the level is frozen, and committed.
FREEZE_RECORD := eco/$(LEVEL).digest

freeze-record: $(FINAL_DEF)
	@test ! -f $(FREEZE_RECORD) || { echo "$(FREEZE_RECORD) exists and is not written again"; exit 1; }
	python3 flow/def_digest.py $(FINAL_DEF) --name $(LEVEL) --write $(FREEZE_RECORD)

# The rebuilt final DEF against the tape-out record
freeze-check: $(FINAL_DEF)
	python3 flow/def_digest.py $(FINAL_DEF) --name $(LEVEL) --check $(FREEZE_RECORD)

# Picture of the routed layout, build/LEVEL/LEVEL-routed.png, copied to doc/images by hand
picture: $(VIEWS)/$(VIEW).gds
	QT_QPA_PLATFORM=offscreen WIRES=1 WIDTH=800 DEF=$(FINAL_DEF) PNG=$(BUILD)/$(VIEW)-routed.png \
		LEFS="$(CELL_LEFS)" openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
		|| (tail -5 $(BUILD)/picture.log; exit 1)
	@test -s $(BUILD)/$(VIEW)-routed.png

clean:
	rm -rf $(BUILD)

# Reports on clock gates and port paths for the run records
-include flow/reports.mk
