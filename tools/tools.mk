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
	@cat $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Equivalence against the RTL
# The RTL is proved equal to the synthesized netlist with the synthesis stages as hints,
# then that netlist register by register to the layout's netlist, which makes the proof
# of the layout's netlist against the RTL. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real build folder with its inputs one
# folder below. scan_out is taken off both sides, since the RTL ties it low.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) $(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))) $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeregfile_128x64,$(KIT_LIB_DIR)/$(macro).lib)
EQUIV_LIB_LIST = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
EQUIV_JOB_LIB_LIST = $(EQUIV_LIB_LIST)
EQUIV_NETLIST ?= $(BUILD)/flow/2_place.v
EQUIV_ROOT = $(realpath $(BUILD))/equiv
DROP_SCAN_OUT = sed -e 's/^\( *\)output \(.*\) scan_out;/\1wire \2 scan_out;/' -e '/module cmp_unit/,/;/s/ scan_out,//'

define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - $(1)"; \
	   echo "  - $(2)"; \
	   echo "verilog_design1_top: cmp_unit"; \
	   echo "verilog_design2_top: cmp_unit"; \
	   echo "liberty_files: $(EQUIV_JOB_LIB_LIST)"; \
	   echo "clock: [clk, scan_clk]"; \
	   echo "control_rule: off"; \
	   echo "constants: {test_mode: 0, scan_en: 0}"; \
	   echo "report_json: report.json"; \
	   echo "log_file: equiv.log"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: 1200"; \
	   $(3) } > $(4)/job.yaml
	cd $(4) && $(EQUIV) --config job.yaml > run.txt 2>&1; status=$$?; tail -1 run.txt | cut -c1-300; exit $$status
endef

.PHONY: equiv equiv-rtl equiv-layout

equiv: equiv-rtl equiv-layout

equiv-rtl: $(BUILD)/synth/cmp_unit.v
	@echo "== equivalence: RTL against the synthesized netlist"
	@rm -rf $(EQUIV_ROOT)/rtl
	@mkdir -p $(EQUIV_ROOT)/rtl/in
	$(SYNTH) ref --top cmp_unit $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeregfile_128x64 --remove-port scan_out -o $(EQUIV_ROOT)/rtl/in/ref.v $(RTL_FILES) > $(EQUIV_ROOT)/rtl/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/rtl/ref.log; exit 1; }
	$(DROP_SCAN_OUT) $(BUILD)/synth/cmp_unit.v > $(EQUIV_ROOT)/rtl/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_ROOT)/rtl/in/stages
	$(call equiv_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],echo "mode: replace"; echo "coarse_cells: true"; echo "golden_x: free"; echo "hints: ['in/stages']";,$(EQUIV_ROOT)/rtl)

equiv-layout: $(EQUIV_NETLIST) $(BUILD)/synth/cmp_unit.v
	@echo "== equivalence: synthesized netlist against $(EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/layout
	@mkdir -p $(EQUIV_ROOT)/layout/in
	$(DROP_SCAN_OUT) $(BUILD)/synth/cmp_unit.v > $(EQUIV_ROOT)/layout/in/synth.v
	$(DROP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_ROOT)/layout/in/layout.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/layout)

# Clock tree options of the layout tool: bound the skew that it may spend on timing,
# and keep the unit clock gates single
PNR_CTS_OPTIONS := -max_skew 25 -no_gate_clones

# Hook of the clock tree step that marks the register gates as leaves (release 2.2)
PNR_CTS_GATE_HOOK := tools/cts_leaf_gates.tcl

# Timing settings of the layout tool in the hand-off views' sessions
export PNR_VIEWS_SETUP := tools/views_setup.tcl

# Count cells by unit, with every unit kept apart
.PHONY: synth-units
synth-units:
	@mkdir -p $(BUILD)/synth-units
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth-units/files.txt
	$(SYNTH) tools/synth.tcl $(BUILD)/synth-units constraints/func.sdc $(BUILD)/synth-units/files.txt units > $(BUILD)/synth-units/synth.log 2>&1 || { tail -20 $(BUILD)/synth-units/synth.log; exit 1; }
	@awk '/^=== /{unit=$$2} /[0-9]+ +[0-9.]+ cells$$/{print unit, $$1, $$2}' $(BUILD)/synth-units/synth.log | sort -u -k1,1 | sort -k2 -n -r

# Unit testbenches on the simulator
# A bench passes only with exit status 0 and its own pass line, so that a bench
# that ends early without an error still fails.
UNIT_SIM := $(BUILD)/unit-sim
UNIT_SIM_SEED ?= 1
UNIT_SIM_BENCHES := walker expand control source cache
UNIT_SIM_FILES_walker = rtl/cmp_walker.sv rtl/cmp_packer.sv tests/unit/walker_tb.sv
UNIT_SIM_FILES_expand = tests/unit/expand_tb.sv rtl/cmp_unpacker.sv rtl/cmp_dispatch.sv rtl/cmp_lane.sv rtl/cmp_sram_staging.sv rtl/macros/fakeregfile_128x64.v
UNIT_SIM_FILES_control = tests/unit/control_tb.sv rtl/cmp_clock_mux.sv rtl/cmp_clock_gate.sv rtl/cmp_command.sv rtl/cmp_source.sv rtl/cmp_target.sv $(KIT_CELL_MODELS)
UNIT_SIM_FILES_source = tests/unit/source_tb.sv rtl/cmp_source.sv
UNIT_SIM_FILES_cache = rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_256x34.v rtl/cmp_sram_bank.sv rtl/cmp_sram_tag.sv rtl/cmp_cache.sv tests/unit/cache_tb.sv
UNIT_SIM_PASS_walker := ^walker_tb: PASS
UNIT_SIM_PASS_expand := ^PASS$$
UNIT_SIM_PASS_control := ^control_tb: PASS
UNIT_SIM_PASS_source := ^source_tb: PASS
UNIT_SIM_PASS_cache := ^cache_tb: PASS

# $(1) bench
define unit_sim_run
mkdir -p $(UNIT_SIM)/$(1); \
printf '%s\n' $(UNIT_SIM_FILES_$(1)) > $(UNIT_SIM)/$(1)/files.f; \
echo "== unit-sim: $(1)_tb, seed $(UNIT_SIM_SEED), log in $(UNIT_SIM)/$(1)/sim.log"; \
start=$$(date +%s); \
if $(SIM) sim --threads 4 --build-threads 4 -f $(UNIT_SIM)/$(1)/files.f --top $(1)_tb --seed $(UNIT_SIM_SEED) +seed=$(UNIT_SIM_SEED) > $(UNIT_SIM)/$(1)/sim.log 2>&1 \
    && grep -q '$(UNIT_SIM_PASS_$(1))' $(UNIT_SIM)/$(1)/sim.log; then \
  echo "   pass: $(1)_tb ($$(( $$(date +%s) - start )) s)"; \
else \
  echo "   FAIL: $(1)_tb, last lines of $(UNIT_SIM)/$(1)/sim.log:"; \
  tail -15 $(UNIT_SIM)/$(1)/sim.log | sed 's/^/     /'; \
  failed="$$failed $(1)_tb"; \
fi;
endef

.PHONY: unit-sim
unit-sim:
	@failed=""; \
	$(foreach bench,$(UNIT_SIM_BENCHES),$(call unit_sim_run,$(bench))) \
	if [ -n "$$failed" ]; then echo "unit-sim: failed:$$failed"; exit 1; fi; \
	echo "unit-sim: $(words $(UNIT_SIM_BENCHES)) benches pass"

# Top testbench on the simulator, with the runs that design.json lists
# The clock wrappers instantiate kit cells, which design.json leaves out.
BENCH_SIM := $(BUILD)/bench-sim
BENCH_SIM_DESIGN ?= design.json

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_SIM)
	@python3 -c 'import json; d = json.load(open("$(BENCH_SIM_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(BENCH_SIM)/files.f
	@printf '%s\n' $(KIT_CELL_MODELS) >> $(BENCH_SIM)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_SIM_DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_SIM)/plusargs.txt
	@failed=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); \
	  log=$(BENCH_SIM)/run$$run.log; \
	  echo "== bench-sim: run $$run, $$args, log in $$log"; \
	  if $(SIM) sim --threads 4 --build-threads 4 -f $(BENCH_SIM)/files.f --top cmp_unit_tb --seed 1 $$args > $$log 2>&1 < /dev/null \
	      && grep -q "^BENCH PASS" $$log; then \
	    grep "^FIGURE" $$log | sed 's/^/   /'; \
	    echo "   pass"; \
	  else \
	    echo "   FAIL, last lines:"; tail -15 $$log | sed 's/^/     /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_SIM)/plusargs.txt; \
	echo "bench-sim: $$((run - failed)) of $$run runs pass"; \
	[ $$failed -eq 0 ] && [ $$run -gt 0 ]

# Synthesis of the ECO's patched RTL
$(ECO1)/synth/cmp_unit.v: $(ECO1)/synth/inputs.sum
	@echo "== synthesis of the patched RTL"
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_RTL_FILES) > $(ECO1)/synth/files.txt
	$(SYNTH) tools/synth.tcl $(ECO1)/synth constraints/func.sdc $(ECO1)/synth/files.txt > $(ECO1)/synth/synth.log 2>&1 || { tail -40 $(ECO1)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(ECO1)/synth/synth.log || true

$(ECO1)/synth/inputs.sum: $(ECO1)/src/patched FORCE
	@mkdir -p $(@D)
	@cat $(ECO1_RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Equivalence of ECO 1: the patched RTL against its synthesized netlist, then
# that netlist register by register against the ECO's layout netlist
.PHONY: equiv-eco1 equiv-eco1-rtl equiv-eco1-layout

equiv-eco1: equiv-eco1-rtl equiv-eco1-layout

equiv-eco1-rtl: $(ECO1)/synth/cmp_unit.v
	@echo "== equivalence: patched RTL against its synthesized netlist"
	@rm -rf $(EQUIV_ROOT)/eco1-rtl
	@mkdir -p $(EQUIV_ROOT)/eco1-rtl/in
	$(SYNTH) ref --top cmp_unit $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeregfile_128x64 --remove-port scan_out -o $(EQUIV_ROOT)/eco1-rtl/in/ref.v $(ECO1_RTL_FILES) > $(EQUIV_ROOT)/eco1-rtl/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/eco1-rtl/ref.log; exit 1; }
	$(DROP_SCAN_OUT) $(ECO1)/synth/cmp_unit.v > $(EQUIV_ROOT)/eco1-rtl/in/net.v
	cp -r $(ECO1)/synth/stages $(EQUIV_ROOT)/eco1-rtl/in/stages
	$(call equiv_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],echo "mode: replace"; echo "coarse_cells: true"; echo "golden_x: free"; echo "hints: ['in/stages']";,$(EQUIV_ROOT)/eco1-rtl)

equiv-eco1-layout: $(ECO1)/flow/final.v $(ECO1)/synth/cmp_unit.v
	@echo "== equivalence: patched synthesized netlist against the ECO's layout netlist"
	@rm -rf $(EQUIV_ROOT)/eco1-layout
	@mkdir -p $(EQUIV_ROOT)/eco1-layout/in
	$(DROP_SCAN_OUT) $(ECO1)/synth/cmp_unit.v > $(EQUIV_ROOT)/eco1-layout/in/synth.v
	$(DROP_SCAN_OUT) $(ECO1)/flow/final.v > $(EQUIV_ROOT)/eco1-layout/in/layout.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/eco1-layout)

# The review run over seeds 10 to 29 in both simulators
REVIEW_SEEDS := $(BUILD)/review-seeds
REVIEW_SEED_LIST ?= $(shell seq 10 29)

.PHONY: review-seeds
review-seeds:
	@mkdir -p $(REVIEW_SEEDS)
	@python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(REVIEW_SEEDS)/files.f
	@printf '%s\n' $(KIT_CELL_MODELS) >> $(REVIEW_SEEDS)/files.f
	@echo "== review seeds: building the testbench in Verilator"
	@$(VERILATOR_BENCH) --top-module cmp_unit_tb -Mdir $(REVIEW_SEEDS)/verilator -f $(REVIEW_SEEDS)/files.f > $(REVIEW_SEEDS)/build.log 2>&1 || { tail -20 $(REVIEW_SEEDS)/build.log; exit 1; }
	@failed=0; \
	for seed in $(REVIEW_SEED_LIST); do \
	  $(REVIEW_SEEDS)/verilator/Vcmp_unit_tb +test=review +seed=$$seed +period_ns=1.111 > $(REVIEW_SEEDS)/verilator_$$seed.log 2>&1; \
	  grep -q "^BENCH PASS" $(REVIEW_SEEDS)/verilator_$$seed.log && first=pass || { first=FAIL; failed=$$((failed + 1)); }; \
	  $(SIM) sim --threads 4 --build-threads 4 -f $(REVIEW_SEEDS)/files.f --top cmp_unit_tb --seed 1 +test=review +seed=$$seed > $(REVIEW_SEEDS)/simulator_$$seed.log 2>&1 < /dev/null; \
	  grep -q "^BENCH PASS" $(REVIEW_SEEDS)/simulator_$$seed.log && second=pass || { second=FAIL; failed=$$((failed + 1)); }; \
	  echo "review seed $$seed: Verilator $$first, simulator $$second"; \
	done; \
	echo "review-seeds: $$failed of $$(( 2 * $(words $(REVIEW_SEED_LIST)) )) runs fail"; \
	[ $$failed -eq 0 ]

# Synthesis of the 1.0 GHz grade: the patched RTL of release 1.1 against the
# grade's 1.0 ns constraints, with the same script
$(GRADE)/synth/cmp_unit.v: $(GRADE)/synth/inputs.sum
	@echo "== synthesis of the 1.0 GHz grade"
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO1_RTL_FILES) > $(GRADE)/synth/files.txt
	$(SYNTH) tools/synth.tcl $(GRADE)/synth $(GRADE_FUNC_SDC) $(GRADE)/synth/files.txt > $(GRADE)/synth/synth.log 2>&1 || { tail -40 $(GRADE)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(GRADE)/synth/synth.log || true
	@grep -E "^ *Chip area|cells$$" $(GRADE)/synth/synth.log | tail -2 || true

$(GRADE)/synth/inputs.sum: $(ECO1)/src/patched FORCE
	@mkdir -p $(@D)
	@cat $(ECO1_RTL_FILES) tools/synth.tcl $(GRADE_FUNC_SDC) constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Equivalence of the grade: the patched RTL against the grade's synthesized
# netlist, then that netlist register by register against a layout netlist
# (the final one, or the placed one in CI)
GRADE_EQUIV_NETLIST ?= $(GRADE)/flow/final.v

.PHONY: equiv-grade equiv-grade-rtl equiv-grade-layout

equiv-grade: equiv-grade-rtl equiv-grade-layout

equiv-grade-rtl: $(GRADE)/synth/cmp_unit.v
	@echo "== equivalence: patched RTL against the grade's synthesized netlist"
	@rm -rf $(EQUIV_ROOT)/grade-rtl
	@mkdir -p $(EQUIV_ROOT)/grade-rtl/in
	$(SYNTH) ref --top cmp_unit $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeregfile_128x64 --remove-port scan_out -o $(EQUIV_ROOT)/grade-rtl/in/ref.v $(ECO1_RTL_FILES) > $(EQUIV_ROOT)/grade-rtl/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/grade-rtl/ref.log; exit 1; }
	$(DROP_SCAN_OUT) $(GRADE)/synth/cmp_unit.v > $(EQUIV_ROOT)/grade-rtl/in/net.v
	cp -r $(GRADE)/synth/stages $(EQUIV_ROOT)/grade-rtl/in/stages
	$(call equiv_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],echo "mode: replace"; echo "coarse_cells: true"; echo "golden_x: free"; echo "hints: ['in/stages']";,$(EQUIV_ROOT)/grade-rtl)

equiv-grade-layout: $(GRADE_EQUIV_NETLIST) $(GRADE)/synth/cmp_unit.v
	@echo "== equivalence: the grade's synthesized netlist against $(GRADE_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/grade-layout
	@mkdir -p $(EQUIV_ROOT)/grade-layout/in
	$(DROP_SCAN_OUT) $(GRADE)/synth/cmp_unit.v > $(EQUIV_ROOT)/grade-layout/in/synth.v
	$(DROP_SCAN_OUT) $(GRADE_EQUIV_NETLIST) > $(EQUIV_ROOT)/grade-layout/in/layout.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/grade-layout)

# Equivalence of release 1.3: the patched RTL against 1.1's synthesized netlist
# (1.1's first step, the same file), then that netlist register by register
# against a layout netlist of 1.3 (the final one, or the placed one in CI). The
# spare cells have no partner, and the checker's own allowance for unread
# registers needs plain clocks, which the clock mux is not. The layout copy is
# compared without them, each spare flop's output held at 0 where the next
# flop's scan input reads it; a spare that fed the logic would leave a net
# undriven or changed, and fail the proof.
SPARE_EQUIV_NETLIST ?= $(SPARE)/flow/final.v

.PHONY: equiv-spare equiv-spare-layout

equiv-spare: equiv-eco1-rtl equiv-spare-layout

equiv-spare-layout: $(SPARE_EQUIV_NETLIST) $(ECO1)/synth/cmp_unit.v scripts/drop_spares.py
	@echo "== equivalence: 1.1's synthesized netlist against $(SPARE_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/spare-layout
	@mkdir -p $(EQUIV_ROOT)/spare-layout/in
	$(DROP_SCAN_OUT) $(ECO1)/synth/cmp_unit.v > $(EQUIV_ROOT)/spare-layout/in/synth.v
	$(DROP_SCAN_OUT) $(SPARE_EQUIV_NETLIST) > $(EQUIV_ROOT)/spare-layout/in/layout_spares.v
	python3 scripts/drop_spares.py $(EQUIV_ROOT)/spare-layout/in/layout_spares.v $(EQUIV_ROOT)/spare-layout/in/layout.v
	rm $(EQUIV_ROOT)/spare-layout/in/layout_spares.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/spare-layout)

# Synthesis of ECO 2's patched RTL, by the same script
$(ECO2)/synth/cmp_unit.v: $(ECO2)/synth/inputs.sum
	@echo "== synthesis of ECO 2's RTL"
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_RTL_FILES) > $(ECO2)/synth/files.txt
	$(SYNTH) tools/synth.tcl $(ECO2)/synth constraints/func.sdc $(ECO2)/synth/files.txt > $(ECO2)/synth/synth.log 2>&1 || { tail -40 $(ECO2)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(ECO2)/synth/synth.log || true

$(ECO2)/synth/inputs.sum: $(ECO2)/src/patched FORCE
	@mkdir -p $(@D)
	@cat $(ECO2_RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Equivalence of release 1.4: ECO 2's RTL against its synthesized netlist, then
# that netlist register by register against a copy of 1.4's layout netlist. The
# copy leaves out the spares that the fix did not use, as 1.3's does, and gives
# the used spare flop the name that synthesis gives the register it implements,
# so that the strict proof pairs them by name.
ECO2_EQUIV_NETLIST ?= $(ECO2)/flow/final.v
ECO2_USED_FLOPS := spare_c16_flop_0=u_command.int_pend$$_DFF_P_

.PHONY: equiv-eco2 equiv-eco2-rtl equiv-eco2-layout

equiv-eco2: equiv-eco2-rtl equiv-eco2-layout

equiv-eco2-rtl: $(ECO2)/synth/cmp_unit.v
	@echo "== equivalence: ECO 2's RTL against its synthesized netlist"
	@rm -rf $(EQUIV_ROOT)/eco2-rtl
	@mkdir -p $(EQUIV_ROOT)/eco2-rtl/in
	$(SYNTH) ref --top cmp_unit $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 --blackbox fakeram7_256x34 --blackbox fakeregfile_128x64 --remove-port scan_out -o $(EQUIV_ROOT)/eco2-rtl/in/ref.v $(ECO2_RTL_FILES) > $(EQUIV_ROOT)/eco2-rtl/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/eco2-rtl/ref.log; exit 1; }
	$(DROP_SCAN_OUT) $(ECO2)/synth/cmp_unit.v > $(EQUIV_ROOT)/eco2-rtl/in/net.v
	cp -r $(ECO2)/synth/stages $(EQUIV_ROOT)/eco2-rtl/in/stages
	$(call equiv_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],echo "mode: replace"; echo "coarse_cells: true"; echo "golden_x: free"; echo "hints: ['in/stages']";,$(EQUIV_ROOT)/eco2-rtl)

equiv-eco2-layout: $(ECO2_EQUIV_NETLIST) $(ECO2)/synth/cmp_unit.v scripts/drop_spares.py eco2/fix.txt
	@echo "== equivalence: ECO 2's synthesized netlist against $(ECO2_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/eco2-layout
	@mkdir -p $(EQUIV_ROOT)/eco2-layout/in
	$(DROP_SCAN_OUT) $(ECO2)/synth/cmp_unit.v > $(EQUIV_ROOT)/eco2-layout/in/synth.v
	$(DROP_SCAN_OUT) $(ECO2_EQUIV_NETLIST) > $(EQUIV_ROOT)/eco2-layout/in/layout_spares.v
	python3 scripts/drop_spares.py $(EQUIV_ROOT)/eco2-layout/in/layout_spares.v $(EQUIV_ROOT)/eco2-layout/in/layout.v --fix eco2/fix.txt --rename '$(ECO2_USED_FLOPS)'
	rm $(EQUIV_ROOT)/eco2-layout/in/layout_spares.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/eco2-layout)

# Equivalence of release 2.0: ECO 2's RTL against its synthesized netlist (1.4's
# first step, the same file), then that netlist register by register against a
# copy of a 2.0 layout netlist (the final one, or the placed one in CI) without
# the spares, as for release 1.3
COMPACT_EQUIV_NETLIST ?= $(COMPACT)/flow/final.v

.PHONY: equiv-compact equiv-compact-layout

equiv-compact: equiv-eco2-rtl equiv-compact-layout

equiv-compact-layout: $(COMPACT_EQUIV_NETLIST) $(ECO2)/synth/cmp_unit.v scripts/drop_spares.py
	@echo "== equivalence: ECO 2's synthesized netlist against $(COMPACT_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/compact-layout
	@mkdir -p $(EQUIV_ROOT)/compact-layout/in
	$(DROP_SCAN_OUT) $(ECO2)/synth/cmp_unit.v > $(EQUIV_ROOT)/compact-layout/in/synth.v
	$(DROP_SCAN_OUT) $(COMPACT_EQUIV_NETLIST) > $(EQUIV_ROOT)/compact-layout/in/layout_spares.v
	python3 scripts/drop_spares.py $(EQUIV_ROOT)/compact-layout/in/layout_spares.v $(EQUIV_ROOT)/compact-layout/in/layout.v
	rm $(EQUIV_ROOT)/compact-layout/in/layout_spares.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/compact-layout)

# Synthesis of release 2.1: ECO 2's RTL with the register groups that share an
# enable gated by synthesis. The stages and the gates' hints go with the netlist.
$(LP)/synth/cmp_unit.v: $(LP)/synth/inputs.sum
	@echo "== synthesis of ECO 2's RTL with clock gates"
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO2_RTL_FILES) > $(LP)/synth/files.txt
	$(SYNTH) tools/synth_gating.tcl $(LP)/synth constraints/func.sdc $(LP)/synth/files.txt > $(LP)/synth/synth.log 2>&1 || { tail -40 $(LP)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(LP)/synth/synth.log || true

$(LP)/synth/inputs.sum: $(ECO2)/src/patched FORCE
	@mkdir -p $(@D)
	@cat $(ECO2_RTL_FILES) tools/synth_gating.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Release 2.3's ECO logic (mend/eco23.sv), synthesized as a module of its own
# from the RVT cells at the slow corner; the ECO stage places its cells
$(MEND23)/eco/logic.sum: mend/eco23.sv tools/synth_eco23.tcl FORCE
	$(content_stamp)

$(MEND23)/eco/logic/cmp_mend23_eco.v: $(MEND23)/eco/logic.sum
	@echo "== synthesis of release 2.3's ECO logic"
	@mkdir -p $(@D)
	$(SYNTH) tools/synth_eco23.tcl $(@D) mend/eco23.sv > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log || true

# Setup repair of release 2.1, after the tree and on global routes: only the
# paths under the margin are changed, a few cells at a time, where by default
# every cell is sized together once the worst path comes near the margin
PNR_LP_REPAIR := -few_cells

# Equivalence of release 2.1, in three steps: ECO 2's RTL against its ungated
# netlist (1.4's first step, the same file), that netlist against the gated one
# register by register, with each gate read as the enable of its registers,
# then the gated netlist against a copy of a 2.1 layout netlist without the
# spares. The direct proof from the RTL to the gated netlist ended undecided
# three times: the synthesis stages end before the gates are added. The
# layout's gates take scan_en on their test enable, which the proofs hold at 0.
LP_EQUIV_NETLIST ?= $(LP)/flow/final.v

.PHONY: equiv-lp equiv-lp-gates equiv-lp-layout

equiv-lp: equiv-eco2-rtl equiv-lp-gates equiv-lp-layout

equiv-lp-gates: $(ECO2)/synth/cmp_unit.v $(LP)/synth/cmp_unit.v
	@echo "== equivalence: ECO 2's ungated netlist against the gated one"
	@rm -rf $(EQUIV_ROOT)/lp-gates
	@mkdir -p $(EQUIV_ROOT)/lp-gates/in
	$(DROP_SCAN_OUT) $(ECO2)/synth/cmp_unit.v > $(EQUIV_ROOT)/lp-gates/in/ungated.v
	$(DROP_SCAN_OUT) $(LP)/synth/cmp_unit.v > $(EQUIV_ROOT)/lp-gates/in/gated.v
	$(call equiv_job,['in/ungated.v'],['in/gated.v'],echo "mode: strict"; echo "clock_gates: as_enables";,$(EQUIV_ROOT)/lp-gates)

equiv-lp-layout: $(LP_EQUIV_NETLIST) $(LP)/synth/cmp_unit.v scripts/drop_spares.py
	@echo "== equivalence: the gated netlist against $(LP_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/lp-layout
	@mkdir -p $(EQUIV_ROOT)/lp-layout/in
	$(DROP_SCAN_OUT) $(LP)/synth/cmp_unit.v > $(EQUIV_ROOT)/lp-layout/in/synth.v
	$(DROP_SCAN_OUT) $(LP_EQUIV_NETLIST) > $(EQUIV_ROOT)/lp-layout/in/layout_spares.v
	python3 scripts/drop_spares.py $(EQUIV_ROOT)/lp-layout/in/layout_spares.v $(EQUIV_ROOT)/lp-layout/in/layout.v
	rm $(EQUIV_ROOT)/lp-layout/in/layout_spares.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict";,$(EQUIV_ROOT)/lp-layout)

# Equivalence of release 2.2: 2.1's first two steps, then the gated netlist
# against a copy of a 2.2 layout netlist without the spares. The layout copies
# each register gate once per cluster of its registers, so the last step reads
# every gate, copies included, as the enable of its registers.
DROPIN_EQUIV_NETLIST ?= $(DROPIN)/flow/final.v

.PHONY: equiv-dropin equiv-dropin-layout

equiv-dropin: equiv-eco2-rtl equiv-lp-gates equiv-dropin-layout

equiv-dropin-layout: $(DROPIN_EQUIV_NETLIST) $(LP)/synth/cmp_unit.v scripts/drop_spares.py
	@echo "== equivalence: the gated netlist against $(DROPIN_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/dropin-layout
	@mkdir -p $(EQUIV_ROOT)/dropin-layout/in
	$(DROP_SCAN_OUT) $(LP)/synth/cmp_unit.v > $(EQUIV_ROOT)/dropin-layout/in/synth.v
	$(DROP_SCAN_OUT) $(DROPIN_EQUIV_NETLIST) > $(EQUIV_ROOT)/dropin-layout/in/layout_spares.v
	python3 scripts/drop_spares.py $(EQUIV_ROOT)/dropin-layout/in/layout_spares.v $(EQUIV_ROOT)/dropin-layout/in/layout.v
	rm $(EQUIV_ROOT)/dropin-layout/in/layout_spares.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict"; echo "clock_gates: as_enables";,$(EQUIV_ROOT)/dropin-layout)

# Synthesis of release 3.0: 2.1's recipe on the RTL with the third patch, with
# the row macros as boxes
$(WIDE)/synth/cmp_unit.v: $(WIDE)/synth/inputs.sum
	@echo "== synthesis of release $(WIDE_RELEASE)'s RTL with clock gates"
	@mkdir -p $(@D)
	@printf '%s\n' $(WIDE_RTL_FILES) > $(WIDE)/synth/files.txt
	$(SYNTH) tools/synth_wide.tcl $(WIDE)/synth constraints/func.sdc $(WIDE)/synth/files.txt > $(WIDE)/synth/synth.log 2>&1 || { tail -40 $(WIDE)/synth/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(WIDE)/synth/synth.log || true

$(WIDE)/synth/inputs.sum: $(WIDE)/src/patched FORCE
	@mkdir -p $(@D)
	@cat $(WIDE_RTL_FILES) tools/synth_wide.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Synthesis of release 3.0 without clock gates, for the equivalence's middle step
$(WIDE)/synth-ungated/cmp_unit.v: $(WIDE)/synth-ungated/inputs.sum
	@echo "== synthesis of release $(WIDE_RELEASE)'s RTL without clock gates"
	@mkdir -p $(@D)
	@printf '%s\n' $(WIDE_RTL_FILES) > $(WIDE)/synth-ungated/files.txt
	$(SYNTH) tools/synth_wide_ungated.tcl $(WIDE)/synth-ungated constraints/func.sdc $(WIDE)/synth-ungated/files.txt > $(WIDE)/synth-ungated/synth.log 2>&1 || { tail -40 $(WIDE)/synth-ungated/synth.log; exit 1; }

$(WIDE)/synth-ungated/inputs.sum: $(WIDE)/src/patched FORCE
	@mkdir -p $(@D)
	@cat $(WIDE_RTL_FILES) tools/synth_wide_ungated.tcl constraints/func.sdc constraints/interface.tcl constraints/derates.tcl | sha256sum > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

# Equivalence of release 3.0, in three steps as 2.2's: the RTL with the third
# patch against its ungated netlist, that netlist against the gated one
# register by register, with each gate read as the enable of its registers,
# then the gated netlist against a copy of a layout netlist without the
# spares, with every gate, copies included, read as an enable. The direct
# proof from the RTL to the gated netlist, with the gates' hints, ended
# undecided (run 59).
WIDE_EQUIV_NETLIST ?= $(WIDE)/flow/final.v
WIDE_EQUIV_LIBS = $(filter-out $(KIT_LIB_DIR)/fakeram_256x64.lib,$(EQUIV_LIBS)) $(KIT_LIB_DIR)/fakeram7_256x256.lib
WIDE_EQUIV_LIB_LIST = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(WIDE_EQUIV_LIBS),'$(lib)'))]

.PHONY: equiv-wide equiv-wide-rtl equiv-wide-gates equiv-wide-layout
equiv-wide-rtl equiv-wide-gates equiv-wide-layout: EQUIV_JOB_LIB_LIST = $(WIDE_EQUIV_LIB_LIST)

equiv-wide: equiv-wide-rtl equiv-wide-gates equiv-wide-layout

equiv-wide-rtl: $(WIDE)/synth-ungated/cmp_unit.v
	@echo "== equivalence: release $(WIDE_RELEASE)'s RTL against its ungated netlist"
	@rm -rf $(EQUIV_ROOT)/wide-rtl
	@mkdir -p $(EQUIV_ROOT)/wide-rtl/in
	$(SYNTH) ref --top cmp_unit $(addprefix --lib ,$(WIDE_EQUIV_LIBS)) --blackbox fakeram7_256x256 --blackbox fakeram7_256x34 --blackbox fakeregfile_128x64 --remove-port scan_out -o $(EQUIV_ROOT)/wide-rtl/in/ref.v $(WIDE_RTL_FILES) > $(EQUIV_ROOT)/wide-rtl/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/wide-rtl/ref.log; exit 1; }
	$(DROP_SCAN_OUT) $(WIDE)/synth-ungated/cmp_unit.v > $(EQUIV_ROOT)/wide-rtl/in/net.v
	cp -r $(WIDE)/synth-ungated/stages $(EQUIV_ROOT)/wide-rtl/in/stages
	$(call equiv_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],echo "mode: replace"; echo "coarse_cells: true"; echo "golden_x: free"; echo "hints: ['in/stages']";,$(EQUIV_ROOT)/wide-rtl)

equiv-wide-gates: $(WIDE)/synth-ungated/cmp_unit.v $(WIDE)/synth/cmp_unit.v
	@echo "== equivalence: release $(WIDE_RELEASE)'s ungated netlist against the gated one"
	@rm -rf $(EQUIV_ROOT)/wide-gates
	@mkdir -p $(EQUIV_ROOT)/wide-gates/in
	$(DROP_SCAN_OUT) $(WIDE)/synth-ungated/cmp_unit.v > $(EQUIV_ROOT)/wide-gates/in/ungated.v
	$(DROP_SCAN_OUT) $(WIDE)/synth/cmp_unit.v > $(EQUIV_ROOT)/wide-gates/in/gated.v
	$(call equiv_job,['in/ungated.v'],['in/gated.v'],echo "mode: strict"; echo "clock_gates: as_enables";,$(EQUIV_ROOT)/wide-gates)

equiv-wide-layout: $(WIDE_EQUIV_NETLIST) $(WIDE)/synth/cmp_unit.v scripts/drop_spares.py
	@echo "== equivalence: release $(WIDE_RELEASE)'s gated netlist against $(WIDE_EQUIV_NETLIST)"
	@rm -rf $(EQUIV_ROOT)/wide-layout
	@mkdir -p $(EQUIV_ROOT)/wide-layout/in
	$(DROP_SCAN_OUT) $(WIDE)/synth/cmp_unit.v > $(EQUIV_ROOT)/wide-layout/in/synth.v
	$(DROP_SCAN_OUT) $(WIDE_EQUIV_NETLIST) > $(EQUIV_ROOT)/wide-layout/in/layout_spares.v
	python3 scripts/drop_spares.py $(EQUIV_ROOT)/wide-layout/in/layout_spares.v $(EQUIV_ROOT)/wide-layout/in/layout.v
	rm $(EQUIV_ROOT)/wide-layout/in/layout_spares.v
	$(call equiv_job,['in/synth.v'],['in/layout.v'],echo "mode: strict"; echo "clock_gates: as_enables";,$(EQUIV_ROOT)/wide-layout)
