# Mehsana-CMP block build

BUILD := build
RTL_FILES = $(filter-out rtl/cmp_unit.sv,$(sort $(wildcard rtl/cmp_*.sv))) rtl/cmp_unit.sv
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.v))
SIGNOFF_CONFIG := signoff/cmp_unit.toml

.PHONY: all synth lint bench model model-test ci signoff FORCE
FORCE:

all: synth

include tools/tools.mk
-include flow/flow.mk

# Check the RTL reads cleanly
lint:
	@echo "== lint"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module cmp_unit $(MACRO_MODELS) $(RTL_FILES) $(KIT_CELL_MODELS)

synth: $(BUILD)/synth/cmp_unit.v

# Run the testbench and the design checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# Check the cache protocol models (outside CI)
model:
	$(MAKE) -C model

# Check the reference model
model-test:
	python3 model/test_cmp_model.py
