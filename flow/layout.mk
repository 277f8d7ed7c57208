# Layout after placement: tree, routing, ECO, fill, hand-off views and the project's own
# measurements. Included by the top Makefile after FLOW_ARGS, FLOW_RUN, RESULTS, BUILD,
# the stamp function and the place stamp.

VIEWS := $(BUILD)/views
VIEW_CORNERS := slow fast
FINAL_DEF := $(RESULTS)/6_final.def

# Cell libraries of a corner (SS or FF): LVT, SLVT and the macro
corner_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)
corner_kind = $(if $(filter slow,$(1)),SS,FF)

.PHONY: cts grt route eco finish views measure measure-cells measure-faults measure-cells-fault measure-cells-fault-placed

LAYOUT_INPUTS := $(FLOW_CONFIG_FILES) $(FUNC_SDC)

# Tree, global and detailed routing
# Each stage runs again when its stamp changes (the stage before it, its scripts, the flow's
# settings or the constraints), so the flow's own targets are called by their do- names.

$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 FORCE
	$(call stamp,cts,$(STAMPS)/place.sha256 $(LAYOUT_INPUTS) flow/tree_before.tcl flow/tree_after.tcl,$(FLOW_SETTINGS))

$(STAMPS)/grt.sha256: $(STAMPS)/cts.sha256 FORCE
	$(call stamp,grt,$(STAMPS)/cts.sha256 $(LAYOUT_INPUTS) flow/route_global.tcl flow/route_global_after.tcl,$(FLOW_SETTINGS))

$(STAMPS)/route.sha256: $(STAMPS)/grt.sha256 FORCE
	$(call stamp,route,$(STAMPS)/grt.sha256 $(LAYOUT_INPUTS),$(FLOW_SETTINGS))

$(STAMPS)/eco.sha256: $(STAMPS)/route.sha256 FORCE
	$(call stamp,eco,$(STAMPS)/route.sha256 $(LAYOUT_INPUTS) flow/eco.tcl $(TNR_ROUTED_REPAIR_TCL),$(FLOW_SETTINGS))

$(STAMPS)/finish.sha256: $(STAMPS)/eco.sha256 FORCE
	$(call stamp,finish,$(STAMPS)/eco.sha256 $(LAYOUT_INPUTS) flow/layer_rc.tcl,$(FLOW_SETTINGS))

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(MAKE) --no-print-directory $(FLOW_ARGS) do-cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha256
	$(MAKE) --no-print-directory $(FLOW_ARGS) do-5_1_grt

# The router's result is kept as 5_2_route_routed.odb. The ECO reads it and writes
# 5_2_route.odb, which fill and the final report then read.
route: $(RESULTS)/5_2_route_routed.odb

$(RESULTS)/5_2_route_routed.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha256
	$(MAKE) --no-print-directory $(FLOW_ARGS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

# ECO on the routed database
eco: $(RESULTS)/5_2_eco.done

$(RESULTS)/5_2_eco.done: $(RESULTS)/5_2_route_routed.odb $(STAMPS)/eco.sha256
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	touch $@

# Fill, final report and GDS
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds $(FINAL_DEF) &: $(RESULTS)/5_2_eco.done $(STAMPS)/finish.sha256
	$(MAKE) --no-print-directory $(FLOW_ARGS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Hand-off views, each written with one corner loaded: SPEF, Liberty and the LEF first,
# then the SDC of each mode from that corner's parasitics, and the scan order
VIEW_MODES := func shift
VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_scan_order.txt $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib \
	$(VIEW)_$(corner).spef $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode)_$(corner).sdc))

views: $(VIEWS)/$(VIEW).gds

$(STAMPS)/views.sha256: $(STAMPS)/finish.sha256 FORCE
	$(call stamp,views,$(STAMPS)/finish.sha256 $(LAYOUT_INPUTS) $(SHIFT_SDC) flow/write_views.tcl \
		flow/scan_order.tcl,$(FLOW_SETTINGS))

$(VIEWS)/$(VIEW).v: $(VIEWS)/$(VIEW).gds

$(VIEWS)/$(VIEW).gds: $(RESULTS)/6_final.gds $(STAMPS)/views.sha256
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
		for part in model $(VIEW_MODES); do \
			$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$${corner}_$$part \
				CORNERS=$$corner TNR_VIEW_PART=$$part TNR_VIEWS_DIR=$(CURDIR)/$(VIEWS) TNR_VIEW_NAME=$(VIEW) \
				TNR_VIEW_CORNERS="$(VIEW_CORNERS)" || exit 1; \
		done; \
	done
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scan_order.tcl RUN_LOG_NAME_STEM=views_scan_order \
		CORNERS=$(firstword $(VIEW_CORNERS)) TNR_SCAN_ORDER=$(CURDIR)/$(VIEWS)/$(VIEW)_scan_order.txt
	cp $(RESULTS)/6_final.v $(VIEWS)/$(VIEW).v
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(VIEW).gds
	@cd $(VIEWS) && ls $(VIEW_FILES) > /dev/null
	@if grep -a -l -E '/(work|var|opt|tmp|home|root)/|build/' $(addprefix $(VIEWS)/,$(VIEW_FILES)); then \
		echo "these views name a path of this machine"; rm $(VIEWS)/$(VIEW).gds; exit 1; fi

# Read-back of every view with the open tools: figures for the integration notes
READBACK := $(BUILD)/views_readback
READBACK_PARTS := lef gds $(foreach corner,$(VIEW_CORNERS),liberty_$(corner) \
	$(foreach mode,$(VIEW_MODES),timing_$(mode)_$(corner)))
readback_run = TNR_VIEWS_DIR=$(VIEWS) TNR_VIEW_NAME=$(VIEW) TNR_READBACK_WRAPPER=$(READBACK)/soc.v TNR_OUTLINE="$(VIEW_OUTLINE)" \
	TNR_READBACK_OUT=$(READBACK)/$(1).txt $(2) flow/read_views.tcl > $(READBACK)/$(1).log 2>&1 \
	|| { tail -5 $(READBACK)/$(1).log; exit 1; }

.PHONY: views-readback views-readback-fault

views-readback: $(VIEWS)/readback.txt

$(VIEWS)/readback.txt: $(VIEWS)/$(VIEW).gds flow/read_views.tcl flow/read_views.py
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	$(MAKE) --no-print-directory -j $(THREADS) $(foreach part,$(READBACK_PARTS),$(READBACK)/$(part).txt)
	cat $(foreach part,$(READBACK_PARTS),$(READBACK)/$(part).txt) > $@
	cat $@

$(READBACK)/lef.txt:
	$(call readback_run,lef,TNR_READBACK_PART=lef TNR_READBACK_LEFS="$(CELL_LEFS)" openroad -exit -no_splash -threads 1)

$(READBACK)/gds.txt:
	python3 flow/read_views.py $(VIEWS)/$(VIEW).gds --outline $(VIEW_OUTLINE) --out $@

# The outline read-back must fail on a copy of the GDS one row taller
views-readback-fault: $(VIEWS)/$(VIEW).gds
	mkdir -p $(BUILD)/outline_fault
	python3 tests/cases/outline_fault.py $(VIEWS)/$(VIEW).gds $(BUILD)/outline_fault/$(VIEW).gds
	@if python3 flow/read_views.py $(BUILD)/outline_fault/$(VIEW).gds --outline $(VIEW_OUTLINE) \
		--out $(BUILD)/outline_fault/gds.txt > $(BUILD)/outline_fault/read.log 2>&1; then \
		echo "read-back passed a GDS one row taller than $(VIEW_OUTLINE)"; exit 1; fi
	@cat $(BUILD)/outline_fault/read.log
	@grep -q '^FAIL outline' $(BUILD)/outline_fault/read.log || { echo "read-back failed, but not on the outline"; exit 1; }

# The Liberty is read beside the corner's buffers only, which drive the ports.
$(READBACK)/liberty_%.txt: $(READBACK)/lef.txt
	$(call readback_run,liberty_$*,TNR_READBACK_PART=liberty TNR_READBACK_CORNER=$* \
		TNR_READBACK_LIBS="$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(call corner_kind,$*)_nldm_220122.lib.gz" \
		sta -exit -no_splash -threads 1)

$(READBACK)/timing_%.txt:
	$(call readback_run,timing_$*,TNR_READBACK_PART=timing TNR_READBACK_MODE=$(word 1,$(subst _, ,$*)) \
		TNR_READBACK_CORNER=$(word 2,$(subst _, ,$*)) \
		TNR_READBACK_LIBS="$(call corner_libs,$(call corner_kind,$(word 2,$(subst _, ,$*))))" \
		sta -exit -no_splash -threads 1)

# Measurements beside sign-off
# measure_clocks DEF, mode, corner, log: the clock measurement of one mode and corner
MEASURE_LIMITS = TNR_MAX_SKEW=94 TNR_MAX_IMBALANCE=20 TNR_PORT_WINDOW_SHARE=0.05 TNR_PORT_WINDOW_LEAST=30
MEASURE_MODES := func shift
measure_clocks = TNR_MEASURE_DEF=$(1) TNR_MEASURE_LEFS="$(CELL_LEFS)" \
	TNR_MEASURE_LIBS="$(call corner_libs,$(call corner_kind,$(3)))" \
	TNR_MEASURE_SPEF=$(VIEWS)/$(VIEW)_$(3).spef TNR_MEASURE_SDC=constraints/$(TOP)_$(2).sdc \
	TNR_MEASURE_CORNER=$(3) TNR_MEASURE_MODE=$(2) $(MEASURE_LIMITS) \
	openroad -exit -no_splash -threads $(THREADS) flow/measure_clocks.tcl > $(4) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|  skew|read|clocks)' $(4); test $$status -eq 0
measure_cells = python3 flow/measure_cells.py --def $(1) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	--max-utilization $(CHECK_MAX_PLACED) --max-slvt 25

measure: measure-cells $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(VIEW_CORNERS),measure-clocks-$(mode)-$(corner)))

measure-clocks-%: $(VIEWS)/$(VIEW).gds
	@$(call measure_clocks,$(FINAL_DEF),$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(BUILD)/measure_clocks_$*.log)

measure-cells: $(FINAL_DEF)
	@$(call measure_cells,$(FINAL_DEF))

# The cell check must fail on a copy with every logic cell placed twice, and on the
# utilization. The placed DEF serves where nothing is routed.
cells_fault = mkdir -p $(BUILD)/cells_fault; \
	python3 tests/cases/utilization_fault.py $(1) $(BUILD)/cells_fault/$(2).def || exit 1; \
	if $(call measure_cells,$(BUILD)/cells_fault/$(2).def) > $(BUILD)/cells_fault/$(2).log 2>&1; then \
		echo "measure-cells passed a layout with every logic cell twice"; exit 1; fi; \
	grep -E '^(read|FAIL)' $(BUILD)/cells_fault/$(2).log; \
	grep -q '^FAIL utilization' $(BUILD)/cells_fault/$(2).log || { echo "measure-cells failed, but not on the utilization"; exit 1; }

measure-cells-fault: $(FINAL_DEF)
	@$(call cells_fault,$(FINAL_DEF),final)

measure-cells-fault-placed: $(PLACED_DEF)
	@$(call cells_fault,$(PLACED_DEF),placed)

# Each measurement must fail on a layout with a known fault: a port register clocked off
# the tree, and a third of the LVT cells swapped to SLVT.
measure-faults: $(VIEWS)/$(VIEW).gds
	@python3 tests/cases/cells_fault.py $(FINAL_DEF) $(BUILD)/fault_cells.def
	@if $(call measure_cells,$(BUILD)/fault_cells.def); then echo "measure-cells passed a faulty layout"; exit 1; fi
	@TNR_MEASURE_LEFS="$(CELL_LEFS)" TNR_MEASURE_LIBS="$(call corner_libs,SS)" TNR_MEASURE_DEF=$(FINAL_DEF) \
		TNR_MEASURE_SDC=constraints/$(TOP)_func.sdc TNR_FAULT_DEF=$(BUILD)/fault_clock.def \
		openroad -exit -no_splash tests/cases/clock_fault.tcl > $(BUILD)/fault_clock.log 2>&1 \
		|| { tail -5 $(BUILD)/fault_clock.log; exit 1; }
	@grep '^fault' $(BUILD)/fault_clock.log
	@if $(call measure_clocks,$(BUILD)/fault_clock.def,func,slow,$(BUILD)/measure_clocks_fault.log); then \
		echo "measure-clocks passed a faulty layout"; exit 1; fi
	@echo "measure-faults: both faults were caught"
