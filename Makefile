# Mehsana-CMP block build

BUILD := build
comma := ,
RTL_FILES = $(filter-out rtl/cmp_unit.sv,$(sort $(wildcard rtl/cmp_*.sv))) rtl/cmp_unit.sv
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.v))
SIGNOFF_CONFIG := signoff/cmp_unit.toml
ECO1 := $(BUILD)/eco1
ECO1_RTL_FILES = $(addprefix $(ECO1)/src/,$(RTL_FILES))
GRADE := $(BUILD)/1ghz
GRADE_FUNC_SDC := constraints/func_1ghz.sdc
SPARE := $(BUILD)/spare
ECO2 := $(BUILD)/eco2
COMPACT := $(BUILD)/compact
LP := $(BUILD)/compact_lp
DROPIN := $(BUILD)/compact_dropin
WIDE := $(BUILD)/wide
MEND23 := $(BUILD)/mend23
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4

.PHONY: all synth lint bench bench-ci model model-test unit ci signoff signoff-1.0 FORCE
FORCE:

all: synth

include tools/tools.mk
-include flow/flow.mk
include flow/eco1.mk
include flow/grade.mk
include flow/spare.mk
include flow/eco2.mk
include flow/compact.mk
include flow/compact_lp.mk
include flow/compact_dropin.mk
include flow/wide.mk
include flow/mend.mk
include flow/mend23.mk
include scripts/wide_mutants.mk
include scripts/own_checks.mk
include scripts/views.mk
include scripts/power_breakdown.mk

# Check the RTL reads cleanly
lint:
	@echo "== lint"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module cmp_unit rtl/lint.vlt $(MACRO_MODELS) $(RTL_FILES) $(KIT_CELL_MODELS)

synth: $(BUILD)/synth/cmp_unit.v

# Run the testbench and the design checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# Run the testbench, its coverage and mutants and the design checks of the sign-off command
bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-ci

# Run every check of continuous integration
# The inputs that several lanes read are built first, then four lanes run side
# by side, each in turn: the top testbench and unit checks with 2.2's bench,
# 1.0, 1.3, 2.2 and 3.0 from synthesis to placement with 2.3's ECO on 2.2's
# layout, its checks and proofs, 2.0's bench and 3.0's mutants, the grade,
# 2.0 and 2.1 with 3.0's bench and 3.1's placement, and the two ECOs' patched
# copies with 2.1's bench and the benches and tests of 3.1 and 2.3; the top
# lane also runs 3.1's reset run with the RTL probes, and the last lane 2.3's.
# The benches of the patched copies are spread over the lanes so that they end
# together. No two lanes build the same file.
CI_LANE_TOP = model-test lint unit unit-source-fails unit-sim bench-sim bench-ci dropin-bench wide-unit-cache wide-unit-cache-fails \
  mend-probes mend-probes-fails
CI_LANE_LAYOUT = synth place equiv flow-early flow-check flow-check-fails \
  spare-place spare-report-placed spare-flow-check spare-early spare-equiv-placed \
  dropin-place dropin-flow-check dropin-flow-check-fails compact-bench \
  mend23-final mend23-gate-check mend23-spare-report mend23-hold-census mend23-equiv mend23-equiv-fails \
  wide-lint wide-place wide-flow-check wide-flow-check-fails wide-mutants wide-mutants-fails
CI_LANE_GRADE = grade-bench grade-place grade-early grade-flow-check grade-equiv-placed \
  compact-place compact-flow-check compact-flow-check-fails compact-early compact-equiv-placed \
  lp-place lp-flow-check lp-flow-check-fails lp-spare-report-placed lp-spare-report-fails lp-early lp-equiv-placed \
  wide-bench mend-place mend-flow-check
CI_LANE_ECO = eco1-lint eco1-unit eco1-bench eco2-lint eco2-unit eco2-bench-sim eco2-bench lp-bench \
  mend-lint mend-tests-fails mend-bench mend23-lint mend23-tests-fails mend23-bench mend23-probes mend23-probes-fails
ci:
	@scripts/run_checks.sh ci-inputs
	@scripts/run_checks.sh $(CI_LANE_TOP) :: $(CI_LANE_LAYOUT) :: $(CI_LANE_GRADE) :: $(CI_LANE_ECO)

# Inputs shared by CI's lanes: 1.0's synthesis and floorplan, the patched
# copies of both ECOs and of releases 3.0, 3.1 and 2.3, and the macros' sign-off views
.PHONY: ci-inputs
ci-inputs: $(BUILD)/flow/1_floorplan.def $(ECO1_SRC)/patched $(ECO2_SRC)/patched $(WIDE_SRC)/patched mend-sources mend23-sources $(SIGNOFF_MACRO_VIEWS) \
  $(WIDE_MACRO_VIEWS)

# Show that the floorplan check fails on a bad input: the unplaced floorplan, whose
# flops are not stitched into chains, given as the placed block
flow-check-fails: $(BUILD)/flow/1_floorplan.def
	@echo "== floorplan check on a bad input"
	@CHECK_FLOORPLAN_DEF=$(BUILD)/flow/1_floorplan.def CHECK_PLACED_DEF=$(BUILD)/flow/1_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/flow/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(BUILD)/flow/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  scan_chains" $(BUILD)/flow/check_floorplan_bad.log; then echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Check the cache protocol models (outside CI)
model:
	$(MAKE) -C model

# Check the reference model
model-test:
	python3 model/test_cmp_model.py

# Run the unit testbenches
unit:
	@mkdir -p $(BUILD)/unit/walker $(BUILD)/unit/expand $(BUILD)/unit/control $(BUILD)/unit/source $(BUILD)/unit/cache
	@echo "== unit: walker and packer"
	$(VERILATOR_BENCH) --top-module walker_tb -Mdir $(BUILD)/unit/walker rtl/cmp_walker.sv rtl/cmp_packer.sv tests/unit/walker_tb.sv
	$(BUILD)/unit/walker/Vwalker_tb +seed=1
	@echo "== unit: expansion"
	$(VERILATOR_BENCH) --top-module expand_tb -Mdir $(BUILD)/unit/expand tests/unit/expand_tb.sv rtl/cmp_unpacker.sv rtl/cmp_dispatch.sv rtl/cmp_lane.sv rtl/cmp_sram_staging.sv rtl/macros/fakeregfile_128x64.v
	$(BUILD)/unit/expand/Vexpand_tb +seed=1
	@echo "== unit: control"
	$(VERILATOR_BENCH) --top-module control_tb -Mdir $(BUILD)/unit/control tests/unit/control_tb.sv rtl/cmp_clock_mux.sv rtl/cmp_clock_gate.sv rtl/cmp_command.sv rtl/cmp_source.sv rtl/cmp_target.sv $(KIT_CELL_MODELS)
	$(BUILD)/unit/control/Vcontrol_tb
	@echo "== unit: source"
	$(VERILATOR_BENCH) --top-module source_tb -Mdir $(BUILD)/unit/source tests/unit/source_tb.sv rtl/cmp_source.sv
	$(BUILD)/unit/source/Vsource_tb +seed=1
	@echo "== unit: cache"
	$(MAKE) -f tests/unit/cache.mk cache-test CACHE_BUILD=$(BUILD)/unit/cache

# Show that the source bench fails on a copy of the source unit that drops the kept marked beat
.PHONY: unit-source-fails
unit-source-fails:
	@mkdir -p $(BUILD)/unit/source-bad
	@echo "== unit: source bench on a bad input"
	@sed 's/in_valid <= (in_valid && !drain) || accept;/in_valid <= (in_valid \&\& !drain) || (accept \&\& !(ld_first \&\& first_taken));/' \
	  rtl/cmp_source.sv > $(BUILD)/unit/source-bad/cmp_source.sv
	@if cmp -s rtl/cmp_source.sv $(BUILD)/unit/source-bad/cmp_source.sv; then echo "the edit did not apply"; exit 1; fi
	@$(VERILATOR_BENCH) --top-module source_tb -Mdir $(BUILD)/unit/source-bad tests/unit/source_tb.sv $(BUILD)/unit/source-bad/cmp_source.sv \
	  > $(BUILD)/unit/source-bad/build.log 2>&1 || { tail -20 $(BUILD)/unit/source-bad/build.log; exit 1; }
	@$(BUILD)/unit/source-bad/Vsource_tb +seed=1 > $(BUILD)/unit/source-bad/run.log 2>&1; \
	  status=$$?; grep "^FAIL\|^source_tb: FAIL\|%Fatal" $(BUILD)/unit/source-bad/run.log; \
	  if [ $$status -ne 0 ] && grep -q "source_tb: FAIL" $(BUILD)/unit/source-bad/run.log; then echo "the bench failed, as it must"; else echo "the bench passed a bad input"; exit 1; fi

# Sign off releases 1.0, 1.1 (ECO 1), 1.2 (the 1.0 GHz grade), 1.3 (spare cells),
# 1.4 (ECO 2), 2.0 (the compact derivative), 2.1 (its power recovery), 2.2
# (2.1 with 2.0's clock timing), 2.3 (2.2 with two mends), 3.0 (the wide-row
# derivative) and 3.1 (3.0 with the same two mends), each with the project's
# own checks
# The layouts and views are built first, in turn, and then five lanes run the
# sign-off runs side by side, four lanes of two or three releases on
# SIGNOFF_JOBS cores each and 3.0 and 3.1 in turn on two, so that they fit the
# build machine's 15 cores (nproc) with the own checks beside them. The counts
# are pinned, so that the runs repeat. Releases that share an equivalence
# folder (1.1 and 1.3, 1.4 and 2.0) share a lane; 2.1, 2.2, 2.3, 3.0 and 3.1
# prove in folders of their own. 3.1's views check reads 3.0's views. Each
# runs even when one before it fails, so that one run shows every miss.
SIGNOFF_JOBS ?= 3
SIGNOFF_INPUTS = gds views $(ECO1_FLOW)/cmp_unit.gds eco1-views grade-gds grade-views spare-gds spare-views \
  eco2-gds eco2-final eco2-views compact-gds compact-final compact-views lp-gds lp-final lp-views \
  dropin-gds dropin-final dropin-views wide-gds wide-final wide-views $(SIGNOFF_MACRO_VIEWS) $(WIDE_MACRO_VIEWS) \
  $(ECO2)/synth/cmp_unit.v $(LP_NETLIST) $(WIDE_NETLIST) $(WIDE)/synth-ungated/cmp_unit.v \
  mend-gds mend-final mend-views mend-synth-ungated mend23-gds mend23-final mend23-views mend23-synth mend23-lp-synth

.PHONY: signoff-inputs
signoff-inputs: $(SIGNOFF_INPUTS)

signoff:
	@status=0; \
	scripts/run_checks.sh signoff-inputs || status=1; \
	scripts/run_checks.sh signoff-1.0 signoff-1.2 :: signoff-eco1 signoff-1.3 :: signoff-1.4 signoff-2.0 \
	  :: signoff-2.1 signoff-2.2 signoff-2.3 :: signoff-3.0 signoff-3.1 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status
