# Scan shift simulation of the stitched netlist, included by the top Makefile

include tools/simulate.mk

SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
SCAN_NETLIST ?= $(RESULTS)/3_3_place_gp.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
SCAN_BROKEN_CHAIN ?= 7
SCAN_SIMULATE ?= simulate
SCAN_CELL_MODELS := $(SCAN_SHIFT_DIR)/cells.v
SCAN_BENCH_FILES := $(SCAN_CELL_MODELS) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv

.PHONY: scan-shift scan-shift-broken

# Functional cell models from the slow-corner Liberty. The clock gate has no function
# there and comes from the testbench's own model.
$(SCAN_CELL_MODELS): $(CELL_LIBS)
	mkdir -p $(SCAN_SHIFT_DIR)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib); ) write_verilog -noattr $@"

# Every chain shifts a random stream with its length and inversion
scan-shift: $(SCAN_CELL_MODELS)
	@test -s $(SCAN_NETLIST) || (echo "scan shift: no netlist $(SCAN_NETLIST)"; exit 1)
	@test -s $(SCAN_CHAINS) || (echo "scan shift: no chain report $(SCAN_CHAINS)"; exit 1)
	printf '%s\n' $(SCAN_BENCH_FILES) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/files.f
	$(call $(SCAN_SIMULATE),$(SCAN_SHIFT_DIR)/files.f,scan_shift_tb,+chains=$(SCAN_CHAINS),$(SCAN_SHIFT_DIR)) \
		> $(SCAN_SHIFT_DIR)/scan_shift.log 2>&1; status=$$?; \
		tail -30 $(SCAN_SHIFT_DIR)/scan_shift.log; \
		test $$status -eq 0 && grep -q '^scan shift PASSED' $(SCAN_SHIFT_DIR)/scan_shift.log

# The same run on a copy with one chain cut must fail on that chain alone
scan-shift-broken: $(SCAN_CELL_MODELS)
	@test -s $(SCAN_NETLIST) || (echo "scan shift: no netlist $(SCAN_NETLIST)"; exit 1)
	tclsh tests/scan_shift/break_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BROKEN_CHAIN) \
		$(SCAN_SHIFT_DIR)/broken.v
	printf '%s\n' $(SCAN_BENCH_FILES) $(SCAN_SHIFT_DIR)/broken.v tests/scan_shift/scan_shift_tb.sv \
		> $(SCAN_SHIFT_DIR)/files_broken.f
	$(call $(SCAN_SIMULATE),$(SCAN_SHIFT_DIR)/files_broken.f,scan_shift_tb,+chains=$(SCAN_CHAINS),$(SCAN_SHIFT_DIR)) \
		> $(SCAN_SHIFT_DIR)/scan_shift_broken.log 2>&1; status=$$?; \
		tail -30 $(SCAN_SHIFT_DIR)/scan_shift_broken.log; \
		test $$status -ne 0 && grep -q '^scan shift FAILED: 1 of' $(SCAN_SHIFT_DIR)/scan_shift_broken.log \
		&& grep -Eq '^chain +$(SCAN_BROKEN_CHAIN) .*FAIL$$' $(SCAN_SHIFT_DIR)/scan_shift_broken.log \
		&& echo "scan shift: the cut in chain $(SCAN_BROKEN_CHAIN) was found"
