# Proofs that surviving mutants of sign-off's draws change no output, included by the top Makefile

MUTANT_PROOFS_DIR ?= $(BUILD)/mutant_proofs
MUTANT_PROOFS_SRC := tests/mutant_proofs

# Each mutant's proof copies the instances of its region from the mutant design
MUTANT_PROOFS := 98 107 25
MUTANT_PROOF_REGION_98 := u_buffers
MUTANT_PROOF_REGION_107 := u_chroma,u_blend
MUTANT_PROOF_REGION_25 := u_buffers

# Mutant 25 is proven at a cut point on the reference port's accept, with one level of helper
# invariant
MUTANT_PROOF_CUT_25 := u_buffers.ref_beat_accept
MUTANT_PROOF_HELPERS_25 := $(MUTANT_PROOFS_SRC)/helpers_25.sv
MUTANT_PROOF_TASKS_25 := level1 miter

# Mutants that change outputs must fail the same proofs. The bench catches 29 (the proof of
# 98) and 93 of the seed-2 draw (that of 25), blend_valid is 107's change one stage later, and
# ref_full is 25 with a wrong bank test at beat 0, the only reader of the count that 25 changes.
MUTANT_PROOFS_BROKEN := 29 blend_valid 93 ref_full

MUTANT_PROOF_REGION_29 := $(MUTANT_PROOF_REGION_98)
MUTANT_PROOF_REGION_blend_valid := $(MUTANT_PROOF_REGION_107)
MUTANT_PROOF_REGION_93 := $(MUTANT_PROOF_REGION_25)
MUTANT_PROOF_CUT_93 := $(MUTANT_PROOF_CUT_25)
MUTANT_PROOF_HELPERS_93 := $(MUTANT_PROOF_HELPERS_25)
MUTANT_PROOF_TASKS_93 := $(MUTANT_PROOF_TASKS_25)
MUTANT_PROOF_REGION_ref_full := $(MUTANT_PROOF_REGION_25)
MUTANT_PROOF_CUT_ref_full := $(MUTANT_PROOF_CUT_25)
MUTANT_PROOF_HELPERS_ref_full := $(MUTANT_PROOF_HELPERS_25)
MUTANT_PROOF_TASKS_ref_full := $(MUTANT_PROOF_TASKS_25)

# CI stays within 20 minutes without 25's proof and its broken setups, which make signoff runs
MUTANT_PROOFS_SIGNOFF_ONLY := 25 93 ref_full

MUTANT_PROOF_SCRIPTS := $(addprefix $(MUTANT_PROOFS_SRC)/,boxes.v prepare.ys flatten.ys tnr_miter.sv miter.sby \
	mutate.sh region_miter.py proof_netlist.py share_init.py helpers_25.sv mutant_proofs.mk)

# $(call mutant_proof_read,FILES,JSON): elaborate the design with its hierarchy
mutant_proof_read = yosys -q -l $(basename $(2)).log -p "read_verilog -sv $(MUTANT_PROOFS_SRC)/boxes.v; \
	read_slang --top $(TOP) --keep-hierarchy -D SYNTHESIS $(1); \
	script $(MUTANT_PROOFS_SRC)/prepare.ys; write_json $(2)"

.PHONY: mutant-proofs mutant-proofs-ci
.PRECIOUS: $(MUTANT_PROOFS_DIR)/%/model.json

# The proofs run one after the other, each on up to $(THREADS) processes
.NOTPARALLEL: mutant-proofs mutant-proofs-ci

$(MUTANT_PROOFS_DIR)/original.json: $(DESIGN_FILES) $(MUTANT_PROOF_SCRIPTS)
	@test -n "$(DESIGN_FILES)" || (echo "mutant proofs: no design files"; exit 1)
	mkdir -p $(MUTANT_PROOFS_DIR)
	$(call mutant_proof_read,$(DESIGN_FILES),$@) > /dev/null || (tail -20 $(MUTANT_PROOFS_DIR)/original.log; exit 1)

# Mutated copy, region miter and the single-clock proof netlist
$(MUTANT_PROOFS_DIR)/%/model.json: $(MUTANT_PROOFS_DIR)/original.json $(MUTANT_PROOF_SCRIPTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	sh $(MUTANT_PROOFS_SRC)/mutate.sh $* $(@D)/rtl
	files=$$(for file in $(DESIGN_FILES); do \
			if [ -f $(@D)/rtl/$$(basename $$file) ]; then echo $(@D)/rtl/$$(basename $$file); else echo $$file; fi; \
			done | tr '\n' ' '); \
		$(call mutant_proof_read,$$files,$(@D)/mutant.json) > /dev/null || (tail -20 $(@D)/mutant.log; exit 1)
	python3 $(MUTANT_PROOFS_SRC)/region_miter.py $< $(@D)/mutant.json $(@D)/region.json \
		--region $(MUTANT_PROOF_REGION_$*)
	yosys -q -p "read_json $(@D)/region.json; script $(MUTANT_PROOFS_SRC)/flatten.ys; write_json $(@D)/flat.json"
	$(if $(MUTANT_PROOF_HELPERS_$*), \
		yosys -q -p "read_verilog -sv -formal $(MUTANT_PROOF_HELPERS_$*); proc; write_json $(@D)/helpers.json", \
		echo '{"modules": {}}' > $(@D)/helpers.json)
	python3 $(MUTANT_PROOFS_SRC)/proof_netlist.py $(@D)/flat.json $(@D)/clock.json --checker $(@D)/helpers.json \
		$(foreach cut,$(MUTANT_PROOF_CUT_$*),--cut $(cut))
	python3 $(MUTANT_PROOFS_SRC)/share_init.py $(@D)/clock.json $@

# Status of each task (PASS, FAIL, UNKNOWN, TIMEOUT, ERROR) and the time in status.txt
$(MUTANT_PROOFS_DIR)/%/status.txt: $(MUTANT_PROOFS_DIR)/%/model.json
	cp $(MUTANT_PROOFS_SRC)/miter.sby $(MUTANT_PROOFS_SRC)/tnr_miter.sv $(@D)/
	rm -f $@
	cd $(@D) && start=$$(date +%s); \
		TMPDIR=/tmp sby -f -j $(THREADS) miter.sby $(or $(MUTANT_PROOF_TASKS_$*),miter) > sby.log 2>&1; \
		for task in $(or $(MUTANT_PROOF_TASKS_$*),miter); do \
			status=$$(cut -d' ' -f1 miter_$$task/status 2>/dev/null); echo "$$task $${status:-ERROR}"; \
		done > status.txt; \
		echo "seconds $$(( $$(date +%s) - start ))" >> status.txt

# Every task of every proof completes as PASS, and the miter of each broken mutant fails.
# $(call mutant_proofs_report,PROVEN,BROKEN)
mutant_proofs_report = \
	status=0; \
	for number in $(1) $(2); do \
		result=$(MUTANT_PROOFS_DIR)/$$number/status.txt; \
		echo "mutant $$number: $$(grep -v '^seconds' $$result | tr '\n' ' ')($$(sed -n 's/^seconds //p' $$result) s)"; \
	done; \
	for number in $(1); do \
		grep -v '^seconds' $(MUTANT_PROOFS_DIR)/$$number/status.txt | grep -qv ' PASS$$' \
			&& { echo "mutant $$number: not proven"; status=1; }; \
	done; \
	for number in $(2); do \
		grep -qx 'miter FAIL' $(MUTANT_PROOFS_DIR)/$$number/status.txt \
			|| { echo "mutant $$number: the proof did not fail"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutant proofs: FAILED"; else echo "mutant proofs: passed"; fi; \
	exit $$status

mutant_proof_results = $(foreach number,$(1),$(MUTANT_PROOFS_DIR)/$(number)/status.txt)

mutant-proofs: $(call mutant_proof_results,$(MUTANT_PROOFS) $(MUTANT_PROOFS_BROKEN))
	@$(call mutant_proofs_report,$(MUTANT_PROOFS),$(MUTANT_PROOFS_BROKEN))

mutant_proofs_ci = $(filter-out $(MUTANT_PROOFS_SIGNOFF_ONLY),$(1))

mutant-proofs-ci: $(call mutant_proof_results,$(call mutant_proofs_ci,$(MUTANT_PROOFS) $(MUTANT_PROOFS_BROKEN)))
	@echo "mutant proofs: $(MUTANT_PROOFS_SIGNOFF_ONLY) left to make signoff"
	@$(call mutant_proofs_report,$(call mutant_proofs_ci,$(MUTANT_PROOFS)),$(call mutant_proofs_ci,$(MUTANT_PROOFS_BROKEN)))
