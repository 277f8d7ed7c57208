# Reset check of the RTL and of a netlist, included by the top Makefile

include tools/simulate.mk

RESET_XCHECK_DIR ?= $(BUILD)/reset_xcheck
RESET_XCHECK_NETLIST ?= $(SYNTH_NETLIST)
RESET_XCHECK_SEEDS ?= 1 2 3
RESET_XCHECK_BENCH := tests/reset_xcheck/reset_xcheck_tb.sv
RESET_XCHECK_MODELS := tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_L.sv
RESET_XCHECK_CELL_MODELS := $(RESET_XCHECK_DIR)/cells.v

# Flop that loses its reset in the broken copy, and the output that must show it
RESET_XCHECK_BROKEN_FILE ?= rtl/tnr_axil.sv
RESET_XCHECK_BROKEN_FLOP ?= aw_ready_q
RESET_XCHECK_BROKEN_OUTPUT ?= axi_awready

.PHONY: reset-xcheck reset-xcheck-netlist reset-xcheck-broken

# One run: $(1) folder with files.f, $(2) start, $(3) log name, $(4) simulator options
reset_xcheck_run = { $(call simulate,$(1)/files.f,reset_xcheck_tb,+start=$(2) $(4),$(1)) > $(1)/$(3).log 2>&1; \
	status=$$?; echo "== $(1)/$(3).log"; cat $(1)/$(3).log; \
	test $$status -eq 0 && grep -q '^reset xcheck PASSED' $(1)/$(3).log; } || exit 1

# From an unknown start, then from random starts
reset_xcheck_runs = $(call reset_xcheck_run,$(1),unknown,unknown,); \
	$(foreach seed,$(RESET_XCHECK_SEEDS),$(call reset_xcheck_run,$(1),random,random_$(seed),$(call simulate_random_start,tnr,$(seed)));)

# Functional cell models from the slow-corner Liberty; the clock gate comes from tb/models
$(RESET_XCHECK_CELL_MODELS): $(CELL_LIBS)
	@test -n "$(CELL_LIBS)" || (echo "reset xcheck: no cell libraries"; exit 1)
	mkdir -p $(RESET_XCHECK_DIR)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib); ) write_verilog -noattr $@"

reset-xcheck:
	@test -n "$(DESIGN_FILES)" || (echo "reset xcheck: no design files"; exit 1)
	mkdir -p $(RESET_XCHECK_DIR)/rtl
	printf '%s\n' $(RESET_XCHECK_MODELS) $(DESIGN_FILES) $(RESET_XCHECK_BENCH) > $(RESET_XCHECK_DIR)/rtl/files.f
	@$(call reset_xcheck_runs,$(RESET_XCHECK_DIR)/rtl)

reset-xcheck-netlist: $(RESET_XCHECK_CELL_MODELS)
	@test -s "$(RESET_XCHECK_NETLIST)" || (echo "reset xcheck: no netlist '$(RESET_XCHECK_NETLIST)'"; exit 1)
	mkdir -p $(RESET_XCHECK_DIR)/netlist
	printf '%s\n' $(RESET_XCHECK_CELL_MODELS) $(RESET_XCHECK_MODELS) $(RESET_XCHECK_NETLIST) $(RESET_XCHECK_BENCH) \
		> $(RESET_XCHECK_DIR)/netlist/files.f
	@$(call reset_xcheck_runs,$(RESET_XCHECK_DIR)/netlist)

# A copy of the RTL with one ready flop left without reset must fail on its output alone
reset-xcheck-broken:
	@test -n "$(DESIGN_FILES)" || (echo "reset xcheck: no design files"; exit 1)
	mkdir -p $(RESET_XCHECK_DIR)/broken
	python3 tests/reset_xcheck/drop_reset.py $(RESET_XCHECK_BROKEN_FILE) $(RESET_XCHECK_BROKEN_FLOP) \
		$(RESET_XCHECK_DIR)/broken/$(notdir $(RESET_XCHECK_BROKEN_FILE))
	printf '%s\n' $(RESET_XCHECK_MODELS) \
		$(patsubst $(RESET_XCHECK_BROKEN_FILE),$(RESET_XCHECK_DIR)/broken/$(notdir $(RESET_XCHECK_BROKEN_FILE)),$(DESIGN_FILES)) \
		$(RESET_XCHECK_BENCH) > $(RESET_XCHECK_DIR)/broken/files.f
	@grep -qx '$(RESET_XCHECK_DIR)/broken/$(notdir $(RESET_XCHECK_BROKEN_FILE))' $(RESET_XCHECK_DIR)/broken/files.f \
		|| (echo "reset xcheck: $(RESET_XCHECK_BROKEN_FILE) is not a design file"; exit 1)
	@$(call simulate,$(RESET_XCHECK_DIR)/broken/files.f,reset_xcheck_tb,+start=unknown,$(RESET_XCHECK_DIR)/broken) \
		> $(RESET_XCHECK_DIR)/broken/unknown.log 2>&1; status=$$?; \
		echo "== $(RESET_XCHECK_DIR)/broken/unknown.log"; cat $(RESET_XCHECK_DIR)/broken/unknown.log; \
		test $$status -ne 0 && grep -q '^reset xcheck FAILED' $(RESET_XCHECK_DIR)/broken/unknown.log \
		&& test "$$(grep -E '^FAIL ' $(RESET_XCHECK_DIR)/broken/unknown.log | awk '{ print $$NF }')" = "$(RESET_XCHECK_BROKEN_OUTPUT)" \
		&& grep -Eq '^$(RESET_XCHECK_BROKEN_OUTPUT) = [xz] in ' $(RESET_XCHECK_DIR)/broken/unknown.log \
		&& echo "reset xcheck: $(RESET_XCHECK_BROKEN_FLOP) without reset was found on $(RESET_XCHECK_BROKEN_OUTPUT)"
