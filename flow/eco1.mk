# ECO 1 (make ECO=1 ...): a metal-only change on a base's final layout, the same scripts for
# both grades. The base is built by its own rules in build/tnr or build/tnr_1250 and must match
# its committed tape-out record. The patched RTL is synthesized, its change is mapped onto spare
# cells, and only the ECO's nets are routed. Included by the top Makefile after flow/layout.mk.

# Inputs that differ between the grades: the base's build folder and tape-out record, the
# design description and flow configuration (set in the Makefile) and the periods
BASE_BUILD := build/$(BASE_NAME)
BASE_RESULTS := $(CURDIR)/$(BASE_BUILD)/flow/results/asap7/$(TOP)/base
BASE_DEF := $(BASE_RESULTS)/6_final.def
BASE_DIGEST := eco/base$(if $(GRADE),_$(GRADE)).digest
ECO_RECORD := eco/eco1$(if $(GRADE),_$(GRADE)).digest
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DIR := $(BUILD)/eco
ECO_SCRIPTS := flow/eco_logic.py flow/json_to_tcl.py flow/eco_apply.tcl flow/eco_route.tcl flow/eco_splice.py \
	flow/eco_repair.tcl flow/eco_final.tcl

# Spares by name, and the layers that the ECO's wires may use. M6 and above stay as the
# base has them, which the frozen check holds.
export TNR_ECO_SPARE_PATTERN ?= spare_*
export TNR_ECO_MIN_LAYER ?= M2
export TNR_ECO_MAX_LAYER ?= M5

.PHONY: eco-src eco-base eco-digest eco-digest-broken eco-logic eco-logic-broken eco-check eco-check-broken \
	eco-periods eco-periods-broken eco-record eco-record-write eco-logic-unpatched eco-gate-copy-broken \
	eco-repair-case

# Patched copy of the sources
# The copy is made in a scratch folder, and only files whose content changed replace the
# old ones, so the stages after it keep their stamps.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl model tb $(BASE_DESIGN_JSON) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; patch -s -d $(ECO_SRC).new -p1 < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; path, prefix = sys.argv[1], sys.argv[2] + "/"; \
		design = json.load(open(path)); design["files"] = [prefix + f for f in design["files"]]; \
		design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]; \
		design["model"] = prefix + design["model"]; \
		json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC).new/$(BASE_DESIGN_JSON) $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# The base's final layout, made by the base's own rules, and its tape-out record
eco-base:
	$(MAKE) --no-print-directory ECO= GRADE=$(GRADE) BUILD=$(BASE_BUILD) finish

eco-digest: eco-base
	python3 flow/def_digest.py $(BASE_DEF) --name $(BASE_NAME) --check $(BASE_DIGEST)

# The check must refuse a base with one cell moved.
eco-digest-broken: eco-base
	mkdir -p $(ECO_DIR)
	python3 tests/cases/base_change.py $(BASE_DEF) $(ECO_DIR)/base_changed.def
	@if python3 flow/def_digest.py $(ECO_DIR)/base_changed.def --name $(BASE_NAME) --check $(BASE_DIGEST); then \
		echo "the digest check passed a changed base"; exit 1; fi
	@echo "eco-digest-broken: the changed base was refused"

# The ECO stage
ECO_RUN = $(FLOW_RUN) TNR_ECO_LEFS="$(CELL_LEFS)" TNR_ECO_BASE_DEF=$(BASE_DEF) \
	TNR_ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl TNR_ECO_NETS=$(CURDIR)/$(ECO_DIR)/nets.txt \
	TNR_ECO_CELLS=$(CURDIR)/$(ECO_DIR)/cells.txt TNR_ECO_PATCHED_DEF=$(CURDIR)/$(ECO_DIR)/patched.def \
	TNR_ECO_ROUTED_DEF=$(CURDIR)/$(ECO_DIR)/routed.def TNR_ECO_DRC=$(CURDIR)/$(ECO_DIR)/route_drc.rpt

$(STAMPS)/eco1.sha256: $(SYNTH_NETLIST) eco-digest FORCE
	$(call stamp,eco1,$(BASE_DEF) $(SYNTH_NETLIST) $(ECO_SCRIPTS) $(LAYOUT_INPUTS),$(FLOW_SETTINGS))

eco-logic: $(ECO_DIR)/patch.json

$(ECO_DIR)/patch.json: $(STAMPS)/eco1.sha256
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	python3 flow/eco_logic.py --base $(BASE_RESULTS)/6_final.v --new $(SYNTH_NETLIST) --def $(BASE_DEF) \
		--liberty $(CELL_LIBS) $(MACRO_LIBS) --out $(ECO_DIR)/logic > $(ECO_DIR)/logic.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logic.log; exit 1; }
	grep -i 'self-check' $(ECO_DIR)/logic.log
	cp $(ECO_DIR)/logic/eco_patch.json $@

# The patch's self-check must reject a patch with one gate's type flipped.
eco-logic-broken: $(ECO_DIR)/patch.json
	sh tests/cases/eco_logic_fault.sh $(BASE_RESULTS)/6_final.v $(SYNTH_NETLIST) $(ECO_DIR)/logic_fault \
		$(CELL_LIBS) $(MACRO_LIBS)

# The logic step on the base's own synthesis must find no changed register. On the grade
# the tree step has split large clock gates, and each copy must count as its original.
eco-logic-unpatched: eco-digest
	rm -rf $(ECO_DIR)/logic_unpatched
	python3 flow/eco_logic.py --base $(BASE_RESULTS)/6_final.v --new $(BASE_BUILD)/synth/$(TOP).v --def $(BASE_DEF) \
		--liberty $(CELL_LIBS) $(MACRO_LIBS) --out $(ECO_DIR)/logic_unpatched > $(ECO_DIR)/logic_unpatched.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/logic_unpatched.log | cut -c1-300; exit 1; }
	@grep -E '^clock gates|proved:|self-check' $(ECO_DIR)/logic_unpatched.log
	@grep -q 'proved: 0 registers changed, 0 new' $(ECO_DIR)/logic_unpatched.log \
		|| { echo "the logic step finds changes between the base and its own synthesis"; exit 1; }

# A gate copy whose enable has moved must not count as its original (the grade's base only,
# since the 1.0625 GHz base has no copies).
eco-gate-copy-broken: eco-digest
	python3 tests/cases/eco_gate_copy_fault.py $(BASE_RESULTS)/6_final.v $(BASE_BUILD)/synth/$(TOP).v \
		$(ECO_DIR)/gate_copy_fault ENA $(CELL_LIBS) $(MACRO_LIBS)

# The ECO's netlist before layout, which sign-off's equivalence compares the final layout
# with: the base's synthesis with the same change, proved equal to the patched RTL's own
# synthesis by the same script. That synthesis restructures logic that the patch leaves
# alone (u_alpha), and its equivalence with the base's layout stays undecided.
ECO_SYNTH := $(BUILD)/eco_synth/$(TOP).v

$(ECO_SYNTH): $(ECO_DIR)/patch.json
	rm -rf $(dir $@) $(ECO_DIR)/logic_synth
	python3 flow/eco_logic.py --base $(BASE_BUILD)/synth/$(TOP).v --new $(SYNTH_NETLIST) --register-names \
		--liberty $(CELL_LIBS) $(MACRO_LIBS) --out $(ECO_DIR)/logic_synth > $(ECO_DIR)/logic_synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logic_synth.log; exit 1; }
	grep -i 'self-check' $(ECO_DIR)/logic_synth.log
	mkdir -p $(dir $@)
	cp $(ECO_DIR)/logic_synth/patched.v $@

# Repair of the ECO's own paths, setup at the slow corner and hold at the fast one, with spare
# buffers and inverter pairs only. Each change is routed and spliced like the ECO's nets, and
# both corners are timed again until a round changes nothing. The timer runs outside the flow,
# with sign-off's order of parasitics and constraints.
ECO_REPAIR_ROUNDS := 3
eco_repair_session = TNR_REPAIR_LEFS="$(CELL_LEFS)" TNR_REPAIR_CORNER=$$corner TNR_REPAIR_DEF=$(FINAL_DEF) \
	TNR_REPAIR_SDC=$(FUNC_SDC) TNR_REPAIR_RCX=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
	TNR_REPAIR_CELLS=$(ECO_DIR)/cells.txt TNR_REPAIR_NETS=$(ECO_DIR)/nets.txt TNR_REPAIR_REPORT=$(ECO_DIR)/repair.rpt \
	TNR_REPAIR_OUT_DEF=$(ECO_DIR)/repaired.def TNR_REPAIR_OUT_NETS=$(ECO_DIR)/repair.nets \
	TNR_REPAIR_OUT_CELLS=$(ECO_DIR)/repair_cells.txt \
	openroad -exit -no_splash -threads $(THREADS) flow/eco_repair.tcl
define eco_repair
rm -f $(ECO_DIR)/repair.rpt
@for round in $$(seq $(ECO_REPAIR_ROUNDS)); do \
	changed=0; \
	for corner in slow fast; do \
		libs="$(call corner_libs,SS)"; test $$corner = slow || libs="$(call corner_libs,FF)"; \
		TNR_REPAIR_LIBS="$$libs" $(eco_repair_session) > $(ECO_DIR)/repair_$${round}_$$corner.log 2>&1 \
			|| { tail -5 $(ECO_DIR)/repair_$${round}_$$corner.log; exit 1; }; \
		test -s $(ECO_DIR)/repair.nets || continue; \
		changed=1; \
		$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_repair_route_$${round}_$$corner \
			TNR_ECO_PATCHED_DEF=$(CURDIR)/$(ECO_DIR)/repaired.def TNR_ECO_NETS=$(CURDIR)/$(ECO_DIR)/repair.nets \
			TNR_ECO_ROUTED_DEF=$(CURDIR)/$(ECO_DIR)/repair_routed.def TNR_ECO_DRC=$(CURDIR)/$(ECO_DIR)/repair_drc.rpt \
			|| exit 1; \
		test ! -s $(ECO_DIR)/repair_drc.rpt || { echo "the repair's routing left violations"; exit 1; }; \
		python3 flow/eco_splice.py $(ECO_DIR)/repaired.def $(ECO_DIR)/repair_routed.def $(ECO_DIR)/repair.nets \
			--out $(FINAL_DEF) || exit 1; \
		cp $(ECO_DIR)/repair_cells.txt $(ECO_DIR)/cells.txt; \
		sort -u $(ECO_DIR)/nets.txt $(ECO_DIR)/repair.nets > $(ECO_DIR)/nets.new && mv $(ECO_DIR)/nets.new $(ECO_DIR)/nets.txt; \
	done; \
	test $$changed -eq 1 || break; \
done
cat $(ECO_DIR)/repair.rpt
endef

finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds $(FINAL_DEF) &: $(ECO_DIR)/patch.json $(ECO_SYNTH)
	rm -rf $(FLOW_DIR)
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/scan_chains.txt $(BASE_RESULTS)/spare_islands.txt $(RESULTS)/
	python3 flow/json_to_tcl.py $(ECO_DIR)/patch.json $(ECO_DIR)/patch.tcl gates flops rewires
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=eco_apply
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	@test ! -s $(ECO_DIR)/route_drc.rpt || { echo "the ECO's routing left violations: $(ECO_DIR)/route_drc.rpt"; exit 1; }
	python3 flow/eco_splice.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def $(ECO_DIR)/nets.txt --out $(FINAL_DEF)
	$(eco_repair)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=eco_final
	$(MAKE) --no-print-directory $(FLOW_ARGS) do-gds

# The views' stamp follows the ECO's final layout.
$(STAMPS)/finish.sha256: $(RESULTS)/6_final.gds FORCE
	$(call stamp,finish,$(FINAL_DEF) $(LAYOUT_INPUTS),$(FLOW_SETTINGS))

# Constraints on the patched netlist: every object that they name exists, and every
# endpoint and port is constrained
eco-check: eco-check-func eco-check-shift

eco-check-%: $(SYNTH_NETLIST)
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_netlist_$* \
		TNR_CHECK_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) TNR_CHECK_SDC=$(CURDIR)/constraints/$(TOP)_$*.sdc
	@awk '/^SDC READ BEGIN/ { inside = 1 } /^SDC READ END/ { inside = 0 } \
		inside && /(WARNING|ERROR)/ { print; found = 1 } END { exit found }' $(LOGS)/check_netlist_$*.log \
		|| (echo "constraints/$(TOP)_$*.sdc names objects that the patched netlist lacks"; exit 1)
	@grep -q '^CHECK PASS' $(LOGS)/check_netlist_$*.log

# The check must fail on constraints that name a port the design lacks.
eco-check-broken: $(SYNTH_NETLIST)
	mkdir -p $(ECO_DIR)
	cp constraints/$(TOP)_func.sdc $(ECO_DIR)/broken_func.sdc
	echo 'set_input_delay 0 -clock core_clk [get_ports no_such_port]' >> $(ECO_DIR)/broken_func.sdc
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_netlist_broken \
		TNR_CHECK_NETLIST=$(CURDIR)/$(SYNTH_NETLIST) TNR_CHECK_SDC=$(CURDIR)/$(ECO_DIR)/broken_func.sdc > /dev/null
	@if awk '/^SDC READ BEGIN/ { inside = 1 } /^SDC READ END/ { inside = 0 } \
		inside && /(WARNING|ERROR)/ { found = 1 } END { exit found }' $(LOGS)/check_netlist_broken.log; then \
		echo "the constraint check passed constraints that name a missing port"; exit 1; fi
	@echo "eco-check-broken: the missing port was caught"

# Worst paths through the spare cells that the ECO uses, setup at SS and hold at FF, with the
# last sign-off run's parasitics (after make ECO=1 signoff)
.PHONY: eco-paths

eco-paths: $(foreach corner,slow fast,$(PATHS_DIR)/eco_$(corner).rpt)

$(PATHS_DIR)/eco_%.rpt: $(FINAL_DEF)
	@test -f $(call paths_spef,$*) || { echo "no sign-off parasitics, run make ECO=1 signoff first"; exit 1; }
	mkdir -p $(PATHS_DIR)
	awk 'NR > 1 { print $$3 }' $(ECO_DIR)/cells.txt > $(PATHS_DIR)/eco_cells.txt
	PATHS_LEFS="$(CELL_LEFS)" PATHS_LAYOUT=$(FINAL_DEF) PATHS_LIBS="$(call corner_libs,$(call corner_kind,$*))" \
		PATHS_SPEF=$(call paths_spef,$*) PATHS_SDC=$(FUNC_SDC) PATHS_CHECK=$(call paths_check,$*) PATHS_COUNT=5 \
		PATHS_THROUGH=$(PATHS_DIR)/eco_cells.txt PATHS_REPORT=$@ \
		openroad -exit -no_splash -threads $(THREADS) flow/report_paths.tcl > $(PATHS_DIR)/eco_$*.log 2>&1 \
		|| { tail -5 $(PATHS_DIR)/eco_$*.log; exit 1; }
	python3 flow/summarize_paths.py $@ --label "$(call paths_check,$*) through the ECO's cells, $*" --def $(FINAL_DEF) --arrivals

# The ECO's bench must fail on the base's RTL: the bench and model patches alone are applied
# to a copy, and sign-off's bench group runs on it from a configuration that names that copy.
ECO_BASE_SRC := $(BUILD)/src_base
.PHONY: eco-bench-base

eco-bench-base:
	rm -rf $(ECO_BASE_SRC)
	mkdir -p $(ECO_BASE_SRC)
	cp -r rtl model tb $(BASE_DESIGN_JSON) $(ECO_BASE_SRC)/
	@for patch in $(filter-out eco/rtl.patch,$(ECO_PATCHES)); do \
		echo "applying $$patch"; patch -s -d $(ECO_BASE_SRC) -p1 < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; path, prefix = sys.argv[1], sys.argv[2] + "/"; \
		design = json.load(open(path)); design["files"] = [prefix + f for f in design["files"]]; \
		design["bench"]["files"] = [prefix + f for f in design["bench"]["files"]]; \
		design["model"] = prefix + design["model"]; \
		json.dump(design, open(path, "w"), indent=2)' $(ECO_BASE_SRC)/$(BASE_DESIGN_JSON) $(ECO_BASE_SRC)
	sed -e 's|^design = .*|design = "$(ECO_BASE_SRC)/$(BASE_DESIGN_JSON)"|' $(SIGNOFF_CONFIG) > $(ECO_BASE_SRC)/$(GRADE_NAME).toml
	@if signoff run $(ECO_BASE_SRC)/$(GRADE_NAME).toml --only bench -j $(THREADS) \
		--out build/signoff/$(GRADE_NAME).bench_base > $(ECO_BASE_SRC)/bench.log 2>&1; then \
		echo "the ECO's bench passed on the base's RTL"; exit 1; fi
	@grep -q '^FAIL  bench' $(ECO_BASE_SRC)/bench.log || { tail -5 $(ECO_BASE_SRC)/bench.log; exit 1; }
	@grep -E '^FAIL  bench|error run' $(ECO_BASE_SRC)/bench.log | cut -c1-220
	@echo "eco-bench-base: the ECO's bench fails on the base's RTL"

# The repair must act once the ECO's hold paths are pushed below zero by a larger hold
# uncertainty, route its changes clean and leave none of them below zero. It works on copies.
eco-repair-case: $(FINAL_DEF)
	TNR_REPAIR_LEFS="$(CELL_LEFS)" TNR_REPAIR_LIBS="$(call corner_libs,FF)" \
		TNR_REPAIR_RCX=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
		sh tests/cases/eco_repair_case.sh $(FINAL_DEF) $(ECO_DIR)/cells.txt $(ECO_DIR)/nets.txt $(FUNC_SDC) \
		$(ECO_DIR)/repair_case

# The ECO's own checks on bad inputs, after its sign-off: a changed base, the bench on the
# base's RTL, and a patch with one gate flipped
.PHONY: eco-final-checks
eco-final-checks: eco-periods eco-periods-broken eco-record eco-digest-broken eco-bench-base eco-logic-broken \
	eco-logic-unpatched $(if $(GRADE),eco-gate-copy-broken) eco-repair-case

# The ECO level's design description, its limits, its modes and the build must give the same
# periods, and the description must name the build's flow configuration.
OTHER_DESIGN_JSON := $(if $(GRADE),design.json,design_1250.json)

eco-periods: eco-src
	python3 flow/check_periods.py $(SIGNOFF_CONFIG) --core-ps $(TNR_CORE_PERIOD) --cfg-ps $(TNR_CFG_PERIOD) \
		--flow-config $(FLOW_CONFIG)

# The check must fail on the other grade's design description.
eco-periods-broken: eco-src
	@if python3 flow/check_periods.py $(SIGNOFF_CONFIG) --design $(OTHER_DESIGN_JSON) --core-ps $(TNR_CORE_PERIOD) \
		--cfg-ps $(TNR_CFG_PERIOD) --flow-config $(FLOW_CONFIG); then \
		echo "the period check passed $(OTHER_DESIGN_JSON) for $(GRADE_NAME)"; exit 1; fi
	@echo "eco-periods-broken: $(OTHER_DESIGN_JSON) was refused for $(GRADE_NAME)"

# The ECO's own tape-out record: a digest of its final DEF, written once when the ECO is
# released and committed. A rebuild must give the same DEF.
eco-record: $(FINAL_DEF)
	@test -f $(ECO_RECORD) || { echo "$(GRADE_NAME) has no record $(ECO_RECORD)"; exit 1; }
	python3 flow/def_digest.py $(FINAL_DEF) --name $(GRADE_NAME) --check $(ECO_RECORD)

eco-record-write: $(FINAL_DEF)
	@test ! -f $(ECO_RECORD) || { echo "$(ECO_RECORD) exists; a released record is not written again"; exit 1; }
	python3 flow/def_digest.py $(FINAL_DEF) --name $(GRADE_NAME) --write $(ECO_RECORD)
