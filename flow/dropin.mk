# Drop-in check: the abstract keeps release 1.3's outline and pins

# Release 1.3's abstract of the same product: tnr for the 1.0625 GHz one and the derivative,
# tnr_1250_eco1 for the grade
DROPIN_TABLE := eco/$(if $(GRADE),tnr_1250_eco1,tnr)_r13_pins.txt
DROPIN_DIR := $(BUILD)/dropin
DROPIN_FAULT_PIN := core_clk
DROPIN_PLACED_LEF := $(DROPIN_DIR)/$(VIEW)_place.lef

.PHONY: dropin-check dropin-check-broken dropin-check-placed dropin-table

dropin-check: $(VIEWS)/$(VIEW).gds
	python3 flow/abstract_pins.py check $(VIEWS)/$(VIEW).lef $(DROPIN_TABLE)

# Pins and outline are fixed at the floorplan, so the placed database gives the same pins
# as the routed one and CI can check them without routing. The database is read with the
# flow's own build of the tool, since its schema is newer than the open one's.
$(DROPIN_PLACED_LEF): $(RESULTS)/3_place.odb flow/write_place_abstract.tcl
	mkdir -p $(DROPIN_DIR)
	rm -f $@
	TNR_PLACED_ODB=$(RESULTS)/3_place.odb TNR_PLACED_LEF=$@ \
		$(OPENROAD_EXE) -exit -no_splash -threads 1 flow/write_place_abstract.tcl > $(DROPIN_DIR)/place_abstract.log 2>&1 \
		|| { tail -5 $(DROPIN_DIR)/place_abstract.log; exit 1; }

dropin-check-placed: $(DROPIN_PLACED_LEF)
	python3 flow/abstract_pins.py check $(DROPIN_PLACED_LEF) $(DROPIN_TABLE)

# One pin moved by two tracks must fail, and on that pin
dropin-check-broken: $(DROPIN_PLACED_LEF)
	python3 tests/cases/abstract_fault.py $(DROPIN_PLACED_LEF) $(DROPIN_DIR)/moved_pin.lef --pin $(DROPIN_FAULT_PIN)
	@if python3 flow/abstract_pins.py check $(DROPIN_DIR)/moved_pin.lef $(DROPIN_TABLE) > $(DROPIN_DIR)/moved_pin.log 2>&1; then \
		cat $(DROPIN_DIR)/moved_pin.log; echo "drop-in check passed the abstract with $(DROPIN_FAULT_PIN) moved"; exit 1; fi
	@cat $(DROPIN_DIR)/moved_pin.log
	@grep -q -F "pin $(DROPIN_FAULT_PIN): rectangle" $(DROPIN_DIR)/moved_pin.log \
		|| { echo "drop-in check failed, but not on $(DROPIN_FAULT_PIN)"; exit 1; }

# Release 1.3's pin table, written once from its rebuilt abstract (DROPIN_LEF=.../tnr.lef or tnr_1250_eco1.lef)
dropin-table:
	@test -n "$(DROPIN_LEF)" || { echo "give release 1.3's abstract as DROPIN_LEF=path/tnr.lef"; exit 1; }
	python3 flow/abstract_pins.py table $(DROPIN_LEF) $(DROPIN_TABLE)

# The derivative's abstract against the same table by name, direction, layer, edge and order,
# positions aside, since only the pins' places move in the smaller outline
ABSTRACT_SWAP := ref_data[0] ref_data[2]

.PHONY: abstract-check abstract-check-placed abstract-check-broken

abstract-check: $(VIEWS)/$(VIEW).gds
	python3 flow/abstract_pins.py check --positions-aside $(VIEWS)/$(VIEW).lef $(DROPIN_TABLE)

abstract-check-placed: $(DROPIN_PLACED_LEF)
	python3 flow/abstract_pins.py check --positions-aside $(DROPIN_PLACED_LEF) $(DROPIN_TABLE)

# Two pins of one layer that exchange places must fail on the order along their edge
abstract-check-broken: $(DROPIN_PLACED_LEF)
	python3 tests/cases/abstract_fault.py $(DROPIN_PLACED_LEF) $(DROPIN_DIR)/swapped_pins.lef \
		--pin '$(word 1,$(ABSTRACT_SWAP))' --swap '$(word 2,$(ABSTRACT_SWAP))'
	@if python3 flow/abstract_pins.py check --positions-aside $(DROPIN_DIR)/swapped_pins.lef $(DROPIN_TABLE) \
		> $(DROPIN_DIR)/swapped_pins.log 2>&1; then \
		cat $(DROPIN_DIR)/swapped_pins.log; echo "abstract check passed the abstract with two pins exchanged"; exit 1; fi
	@cat $(DROPIN_DIR)/swapped_pins.log
	@grep -q -F "edge order: position" $(DROPIN_DIR)/swapped_pins.log \
		|| { echo "abstract check failed, but not on the order"; exit 1; }

# The derivative's own pin table for the top, written once from its frozen abstract and committed
.PHONY: pin-table

pin-table: $(VIEWS)/$(VIEW).gds
	python3 flow/abstract_pins.py table $(VIEWS)/$(VIEW).lef eco/$(VIEW)_pins.txt
