# Tool commands and their rules

SYNTH := gatesyn
PNR := laypnr -threads 4 -exit
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad -no_init -exit

# Synthesis
$(BUILD)/synth/cmp_unit.v: $(BUILD)/synth/inputs.sum
	@echo "== synthesis"
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.txt
	$(SYNTH) tools/synth.tcl $(BUILD)/synth constraints/func.sdc $(BUILD)/synth/files.txt > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(BUILD)/synth/synth.log || true

$(BUILD)/synth/inputs.sum: FORCE
	@mkdir -p $(@D)
	@cat $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
