# The bench's core reset run in the four-state simulator at the design description's period,
# included by the top Makefile. At 800 ps it stands in for sign-off's coverage build of that
# run, which misses a falling clock edge where the bench asserts the reset at the same instant.

include tools/simulate.mk

GRADE_BENCH_DIR ?= $(BUILD)/grade_bench
GRADE_BENCH_RUN ?= +test=reset_core
GRADE_BENCH_MODELS := tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_L.sv
grade_bench_json = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
	print(" ".join($(1)))')
GRADE_BENCH_FILES = $(call grade_bench_json,design["bench"]["files"])
GRADE_BENCH_PERIOD = $(call grade_bench_json,[str(design["clocks"][0]["period_ns"])])

# Output register that loses its last-beat flag in the broken copy
GRADE_BENCH_BROKEN_FILE := rtl/tnr_out_pack.sv
GRADE_BENCH_BROKEN_LINE := out_last <= skid_valid ? skid_last : source_last;

.PHONY: grade-bench grade-bench-broken

# $(1) folder, $(2) design files; passes only on a last line of BENCH PASS and no error
grade_bench_run = mkdir -p $(1); \
	printf '%s\n' $(GRADE_BENCH_MODELS) $(2) $(GRADE_BENCH_FILES) > $(1)/files.f; \
	$(call simulate,$(1)/files.f,tnr_tb,$(GRADE_BENCH_RUN) +period_ns=$(GRADE_BENCH_PERIOD),$(1)) > $(1)/run.log 2>&1; \
	status=$$?; grep -E '^(core_clk period|run |ERROR|[0-9]+ blocks checked|BENCH)' $(1)/run.log | head -20; \
	test $$status -eq 0 && ! grep -q -E 'BENCH FAIL|ERROR' $(1)/run.log \
		&& test "$$(grep -v '^\s*$$' $(1)/run.log | grep -v '^- ' | tail -1)" = "BENCH PASS"

grade-bench:
	@test -n "$(DESIGN_FILES)" -a -n "$(GRADE_BENCH_FILES)" -a -n "$(GRADE_BENCH_PERIOD)" \
		|| (echo "grade bench: no design, bench or period in $(DESIGN_JSON)"; exit 1)
	@$(call grade_bench_run,$(GRADE_BENCH_DIR)/rtl,$(DESIGN_FILES)) \
		|| (echo "grade bench: $(GRADE_BENCH_RUN) at $(GRADE_BENCH_PERIOD) ns fails"; exit 1)
	@echo "grade bench: $(GRADE_BENCH_RUN) at $(GRADE_BENCH_PERIOD) ns passes"

# The same run on a copy of the RTL whose output port drops its last-beat flag must fail
grade-bench-broken:
	mkdir -p $(GRADE_BENCH_DIR)/broken
	@grep -qF '$(GRADE_BENCH_BROKEN_LINE)' $(GRADE_BENCH_BROKEN_FILE) \
		|| (echo "grade bench: $(GRADE_BENCH_BROKEN_FILE) lacks the line to break"; exit 1)
	sed 's/$(GRADE_BENCH_BROKEN_LINE)/out_last <= 1'"'"'b0;/' $(GRADE_BENCH_BROKEN_FILE) \
		> $(GRADE_BENCH_DIR)/broken/$(notdir $(GRADE_BENCH_BROKEN_FILE))
	@if $(call grade_bench_run,$(GRADE_BENCH_DIR)/broken,$(patsubst $(GRADE_BENCH_BROKEN_FILE),$(GRADE_BENCH_DIR)/broken/$(notdir $(GRADE_BENCH_BROKEN_FILE)),$(DESIGN_FILES))); then \
		echo "grade bench passed a copy without out_last"; exit 1; fi
	@echo "grade bench: the copy without out_last fails, as it must"
