# Clock-gate and port-path reports of the final layout, read with the last sign-off run's parasitics.
# They read the layout as it stands and never start a build, so a missing input fails them.

.PHONY: clock-gates clock-gates-slow clock-gates-fast port-paths port-paths-slow port-paths-fast

CLOCK_GATES_DIR = $(BUILD)/clock_gates
report_inputs = for file in $(FINAL_DEF) $(call paths_spef,$(1)) $(FUNC_SDC); do \
	test -f $$file || { echo "$$file is missing"; exit 1; }; done

# Clock gates and the sinks behind them, late arrivals at the slow corner and early at the fast one
clock-gates: clock-gates-slow clock-gates-fast

clock-gates-slow clock-gates-fast: clock-gates-%:
	@$(call report_inputs,$*)
	mkdir -p $(CLOCK_GATES_DIR)
	rm -f $(CLOCK_GATES_DIR)/$*.rpt
	GATES_LEFS="$(CELL_LEFS)" GATES_LAYOUT=$(FINAL_DEF) GATES_LIBS="$(call corner_libs,$(call corner_kind,$*))" \
		GATES_SPEF=$(call paths_spef,$*) GATES_SDC=$(FUNC_SDC) GATES_CORNER=$* GATES_REPORT=$(CLOCK_GATES_DIR)/$*.rpt \
		openroad -exit -no_splash -threads $(THREADS) flow/report_clock_gates.tcl \
		> $(CLOCK_GATES_DIR)/$*.log 2>&1 || { tail -5 $(CLOCK_GATES_DIR)/$*.log; exit 1; }
	@grep -q '^clock gates: [1-9]' $(CLOCK_GATES_DIR)/$*.rpt 2>/dev/null \
		|| { echo "$(CLOCK_GATES_DIR)/$*.rpt holds no clock gate"; exit 1; }
	@sed -n '/^Units/,/^$$/p' $(CLOCK_GATES_DIR)/$*.rpt
	@grep -E '^(gating checks|clock gates):' $(CLOCK_GATES_DIR)/$*.rpt

# Five worst paths from the data inputs and to the outputs: setup at the slow corner, hold at the fast one
port-paths: port-paths-slow port-paths-fast

port-paths-slow port-paths-fast: port-paths-%:
	@$(call report_inputs,$*)
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/ports-$*.rpt
	PATHS_LEFS="$(CELL_LEFS)" PATHS_LAYOUT=$(FINAL_DEF) PATHS_LIBS="$(call corner_libs,$(call corner_kind,$*))" \
		PATHS_SPEF=$(call paths_spef,$*) PATHS_SDC=$(FUNC_SDC) PATHS_CHECK=$(call paths_check,$*) PATHS_COUNT=5 \
		PATHS_PORTS=1 PATHS_REPORT=$(PATHS_DIR)/ports-$*.rpt \
		openroad -exit -no_splash -threads $(THREADS) flow/report_paths.tcl \
		> $(PATHS_DIR)/ports-$*.log 2>&1 || { tail -5 $(PATHS_DIR)/ports-$*.log; exit 1; }
	python3 flow/summarize_paths.py $(PATHS_DIR)/ports-$*.rpt --ports --label "$(call paths_check,$*), func, $*" \
		> $(PATHS_DIR)/ports-$*.txt || { cat $(PATHS_DIR)/ports-$*.txt; exit 1; }
	@cat $(PATHS_DIR)/ports-$*.txt

# Picture of the placement with the spare islands marked, cfg_clk flops apart
# (doc/images/spare-islands.png)
.PHONY: spare-picture

spare-picture: $(FINAL_DEF)
	python3 flow/mark_picture.py --def $(FINAL_DEF) $(foreach lef,$(filter-out %tech%,$(CELL_LEFS)),--lef $(lef)) \
		--mark 'spare_*=e07000' --mark 'spare_*_cfgflop*=c00060' \
		--grow 0.4 --width 1200 --out $(BUILD)/$(VIEW)-spares.png

# Macro clocks: each macro's lead on the registers, hold and setup at its inputs, hold buffers
# at its pins and its clock gate's enable, with sign-off's parasitics (after make signoff)
.PHONY: macro-pins macro-pins-slow macro-pins-fast macro-pins-fault

macro-pins: macro-pins-slow macro-pins-fast

# The pixel inputs' port registers may lag the registers' mean at FF by at most release 1.3's
# grade's 2.7 ps plus 5 ps, since their hold margin shrinks by what the lag grows. The
# derivative's bound is in its flow settings.
MACRO_PINS_PORT_OFFSET_MAX = $(if $(GRADE),7.7,$(CHECK_PORT_LAG_MAX))

# macro_pins corner, SPEF, log
macro_pins = PATHS_LEFS="$(CELL_LEFS)" PATHS_LAYOUT=$(FINAL_DEF) PATHS_LIBS="$(call corner_libs,$(call corner_kind,$(1)))" \
	PATHS_SPEF=$(2) PATHS_SDC=$(FUNC_SDC) PATHS_PORT_OFFSET_MAX=$(if $(filter fast,$(1)),$(MACRO_PINS_PORT_OFFSET_MAX)) \
	openroad -exit -no_splash -threads $(THREADS) flow/report_macro_pins.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|core_clk|Error)' $(3); test $$status -eq 0

macro-pins-slow macro-pins-fast: macro-pins-%: $(FINAL_DEF)
	@test -f $(call paths_spef,$*) || { echo "no sign-off parasitics, run make signoff first"; exit 1; }
	mkdir -p $(PATHS_DIR)
	$(call macro_pins,$*,$(call paths_spef,$*),$(PATHS_DIR)/macros-$*.log)

# The lag bound must fail on a copy of the FF parasitics in which the port registers' clock
# nets carry twenty times their capacitance, and on the lag line
macro-pins-fault: $(FINAL_DEF)
	@test -n "$(MACRO_PINS_PORT_OFFSET_MAX)" || { echo "$(LEVEL) has no bound on the port registers' lag"; exit 1; }
	@test -f $(call paths_spef,fast) || { echo "no sign-off parasitics, run make signoff first"; exit 1; }
	mkdir -p $(PATHS_DIR)
	python3 tests/cases/port_lag_fault.py --def $(FINAL_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
		$(call paths_spef,fast) $(PATHS_DIR)/port_lag_fault.spef
	@if $(call macro_pins,fast,$(PATHS_DIR)/port_lag_fault.spef,$(PATHS_DIR)/macros-fault.log); then \
		echo "macro-pins passed the port registers' clock nets at twenty times their capacitance"; exit 1; fi
	@grep -q "^core_clk port registers: .*; FAIL, bound" $(PATHS_DIR)/macros-fault.log \
		|| { echo "macro-pins failed, but not on the port registers' lag"; exit 1; }
