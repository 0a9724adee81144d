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

# Equivalence of a netlist against the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) $(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))) $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeregfile_128x64,$(KIT_LIB_DIR)/$(macro).lib)
EQUIV_NETLIST ?= $(BUILD)/synth/cmp_unit.v
EQUIV_DIR = $(realpath $(BUILD))/equiv/$(notdir $(basename $(EQUIV_NETLIST)))

equiv: $(EQUIV_NETLIST) $(BUILD)/synth/cmp_unit.v
	@echo "== equivalence of $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top cmp_unit $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeregfile_128x64 --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sed -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' -e '/module cmp_unit/,/;/s/ scan_out,//' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: cmp_unit"; \
	   echo "verilog_design2_top: cmp_unit"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	   echo "clock: [clk, scan_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {test_mode: 0, scan_en: 0}"; \
	   echo "mode: replace"; \
	   echo "coarse_cells: true"; \
	   echo "golden_x: free"; \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: 1200"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; tail -2 run.txt | cut -c1-400; exit $$status

# Clock tree options of the layout tool: bound the skew that it may spend on timing,
# and keep the unit clock gates single
PNR_CTS_OPTIONS := -max_skew 25 -no_gate_clones
