# Release 3.0, the wide-row derivative

# Release 2.2's function, clocks and recipe with the dictionary data held in
# two 256x256 row macros, one for each way with a whole 32-byte line in each
# row, in place of eight 256x64 bank macros (the plan's section "Wide-row
# derivative"). The RTL is 2.2's with a third patch, the netlist is its own,
# and the layout is new in an outline of its own, in a folder of its own.

ifndef GRADE_INNER

WIDE_RELEASE := 3.0
WIDE_SRC := $(WIDE)/src
WIDE_PATCHES := $(ECO2_PATCHES) wide/rtl.patch
WIDE_CONFIG := signoff/cmp_unit_wide.toml
WIDE_DESIGN := wide/design.json
WIDE_NETLIST := $(WIDE)/synth/cmp_unit.v
WIDE_HANDOFF := $(BUILD)/handoff-$(WIDE_RELEASE)
WIDE_PARASITICS := $(WIDE)/signoff-parasitics/parasitics
WIDE_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_wide
WIDE_MACROS := fakeram7_256x256 fakeram7_256x34 fakeregfile_128x64
WIDE_MACRO_VIEWS = $(foreach macro,$(WIDE_MACROS),$(KIT_VIEWS)/$(macro).lib)
WIDE_MACRO_MODELS = $(addprefix $(WIDE_SRC)/rtl/macros/,$(addsuffix .v,$(WIDE_MACROS)))
WIDE_RTL_FILES = $(addprefix $(WIDE_SRC)/,$(subst rtl/cmp_sram_bank.sv,rtl/cmp_sram_row.sv,$(RTL_FILES)))

# Copy the sources and apply the three patches
# The copy is made again only when a source or a patch changes its contents.
$(WIDE)/src.sum: $(RTL_FILES) $(MACRO_MODELS) rtl/lint.vlt $(wildcard tb/*.sv tests/unit/*.sv tests/unit/*.mk) $(WIDE_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

$(WIDE_SRC)/patched: $(WIDE)/src.sum
	@echo "== release $(WIDE_RELEASE) sources"
	@rm -rf $(WIDE_SRC)
	@mkdir -p $(WIDE_SRC)/tests
	@cp -r rtl tb $(WIDE_SRC)/
	@cp -r tests/unit $(WIDE_SRC)/tests/
	@for patch in $(WIDE_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -d $(WIDE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: wide-sources wide-lint wide-synth wide-synth-ungated wide-bench wide-bench-sim
wide-sources: $(WIDE_SRC)/patched
wide-synth: $(WIDE_NETLIST)
wide-synth-ungated: $(WIDE)/synth-ungated/cmp_unit.v

# Check that the patched RTL reads cleanly
wide-lint: $(WIDE_SRC)/patched
	@echo "== lint of release $(WIDE_RELEASE)'s RTL"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module cmp_unit rtl/lint.vlt $(WIDE_MACRO_MODELS) $(WIDE_RTL_FILES) $(KIT_CELL_MODELS)

# The testbench and design checks of the release's configuration
wide-bench: $(WIDE_SRC)/patched
	signoff run $(WIDE_CONFIG) --only lock,design,bench --out $(WIDE)/signoff-bench

# The top testbench's runs on the simulator
wide-bench-sim: $(WIDE_SRC)/patched
	@make --no-print-directory bench-sim BENCH_SIM_DESIGN=$(WIDE_DESIGN) BENCH_SIM=$(WIDE)/bench-sim

# The cache unit testbench on release 3.0's cache
# The bench drives only the cache's ports, so it runs unchanged on the row
# macros. It kills sign-off's survivor in the row macros, a read bit of way 0
# stuck at 0, which the top testbench misses (run 59): the bad copy of the
# macro model drops column 62 of every read.
WIDE_CACHE_SOURCES = $(WIDE_SRC)/rtl/macros/fakeram7_256x34.v $(WIDE_SRC)/rtl/cmp_sram_row.sv $(WIDE_SRC)/rtl/cmp_sram_tag.sv \
  $(WIDE_SRC)/rtl/cmp_cache.sv tests/unit/cache_tb.sv

.PHONY: wide-unit-cache wide-unit-cache-fails
wide-unit-cache: $(WIDE_SRC)/patched
	@mkdir -p $(WIDE)/unit-cache
	@echo "== unit: cache with the row macros"
	@$(VERILATOR_BENCH) --top-module cache_tb -Mdir $(WIDE)/unit-cache $(WIDE_SRC)/rtl/macros/fakeram7_256x256.v $(WIDE_CACHE_SOURCES) \
	  > $(WIDE)/unit-cache/build.log 2>&1 || { tail -20 $(WIDE)/unit-cache/build.log; exit 1; }
	@$(WIDE)/unit-cache/Vcache_tb +seed=1 > $(WIDE)/unit-cache/run.log 2>&1; status=$$?; grep "^cache_tb:" $(WIDE)/unit-cache/run.log | tail -2; \
	  [ $$status -eq 0 ] && grep -q "^cache_tb: PASS" $(WIDE)/unit-cache/run.log

wide-unit-cache-fails: $(WIDE_SRC)/patched
	@mkdir -p $(WIDE)/unit-cache-bad
	@echo "== unit: cache with a row macro that drops column 62 of every read"
	@sed 's/      rd_out <= mem\[addr_in\];/      rd_out <= mem[addr_in] \& ~(256'"'"'d1 << 62);/' $(WIDE_SRC)/rtl/macros/fakeram7_256x256.v \
	  > $(WIDE)/unit-cache-bad/fakeram7_256x256.v
	@if cmp -s $(WIDE_SRC)/rtl/macros/fakeram7_256x256.v $(WIDE)/unit-cache-bad/fakeram7_256x256.v; then echo "the edit did not apply"; exit 1; fi
	@$(VERILATOR_BENCH) --top-module cache_tb -Mdir $(WIDE)/unit-cache-bad $(WIDE)/unit-cache-bad/fakeram7_256x256.v $(WIDE_CACHE_SOURCES) \
	  > $(WIDE)/unit-cache-bad/build.log 2>&1 || { tail -20 $(WIDE)/unit-cache-bad/build.log; exit 1; }
	@$(WIDE)/unit-cache-bad/Vcache_tb +seed=1 > $(WIDE)/unit-cache-bad/run.log 2>&1; \
	  status=$$?; grep "%Error\|FAIL\|mismatch" $(WIDE)/unit-cache-bad/run.log | head -3; \
	  if [ $$status -ne 0 ] && ! grep -q "^cache_tb: PASS" $(WIDE)/unit-cache-bad/run.log; then echo "the bench failed, as it must"; \
	  else echo "the bench passed a bad input"; exit 1; fi

# Settings of the layout scripts for release 3.0, each with its reason
# DROPIN_SETTINGS: release 2.2's recipe (gated netlist, register gates copied
# by cluster as the tree's leaves, LVT tree and mux, chains by gate, spares,
# repairs that change only the paths under their margin), less its slot and
# the settings that matched 2.0's port timing, which a new slot has no need of.
# FLOW_CACHE_ROWS, FLOW_MACROS: the row macros' floorplan and macro set.
# FLOW_DIE_WIDTH, FLOW_DIE_HEIGHT: a 3:2 outline on whole sites and rows for
# 54% to 55% utilization at the start of placement (the plan gives the sum).
# FLOW_DATA_CHANNEL: the data channel between the row macros holds their 1,024
# data pins' escapes and their hold buffers, and the taps.
# FLOW_CTS_MACRO_BUFFER_AT_PIN, FLOW_CTS_MACRO_AT_PIN_MASTERS: each row
# macro's clock buffer stands at its clock pin, fed by a buffer beside its
# tap. The row macros' pins lie 30 to 50 um from the earliest taps of their
# branch, and a buffer beside the tap clocked them 3 ps early and 11 ps late
# against the 27 ps lead that hold on their inputs asks for (run 59). With the
# buffer at the pin and no feed buffer, the long wire on the tap's net made
# the registers' skew 31.7 ps at sign-off (run 60). The tags and staging
# macros keep 2.2's buffer beside the tap: a feed buffer on every macro's tap
# put 3.6 ps more skew into the tree (run 61).
# FLOW_CTS_SKEW_TRIM, FLOW_ECO_SKEW_TRIM: the tree stage, before its hold
# repair, and the ECO stage, on extracted wires, size the clock leaves in front
# of the earliest and latest flops towards the mean, since repair and routing
# left the flops' skew at 26.7 ps at sign-off against the tree's 17.3 ps, and
# the scan hops with 326 hold buffers against 319 (run 61).
WIDE_FLOW := $(WIDE)/flow
WIDE_DIE := FLOW_DIE_WIDTH=172.908 FLOW_DIE_HEIGHT=115.29
WIDE_SETTINGS := $(filter-out FLOW_DIE_WIDTH=% FLOW_DIE_HEIGHT=% FLOW_BANK_CHANNEL=% FLOW_STAGING_BANK_GAP=% \
  FLOW_ECO_FAST_INPUTS=% FLOW_ECO_FAST_INPUT_REACH=% FLOW_PORT_BUFFER_KEEP=% ld_valid',$(DROPIN_SETTINGS)) \
  FLOW_CACHE_ROWS=1 FLOW_MACROS='$(WIDE_MACROS)' $(WIDE_DIE) FLOW_DATA_CHANNEL=19.44 FLOW_CTS_MACRO_BUFFER_AT_PIN=2 \
  FLOW_CTS_MACRO_AT_PIN_MASTERS=fakeram7_256x256 FLOW_CTS_SKEW_TRIM=1 FLOW_ECO_SKEW_TRIM=1
ifneq ($(WIDE_EXTRA_SETTINGS),)
WIDE_SETTINGS += $(WIDE_EXTRA_SETTINGS)
endif

# The outer make builds the netlist
WIDE_MAKE = make --no-print-directory GRADE_INNER=1 SPARE_INNER=1 -o $(WIDE_NETLIST) FLOW=$(WIDE_FLOW) FLOW_NETLIST=$(WIDE_NETLIST) \
  FLOW_SETTINGS="$(WIDE_SETTINGS)" FLOW_FLOORPLAN_INPUTS="$(COMPACT_PIN_MAP) flow/floorplan_rows.tcl" FLOW_PLACE_INPUTS=flow/spares.tcl \
  FLOW_CTS_INPUTS="$(PNR_CTS_GATE_HOOK) flow/skew_trim.tcl" FLOW_ECO_INPUTS="flow/spares.tcl flow/skew_trim.tcl"

.PHONY: wide-floorplan wide-place wide-cts wide-route wide-eco wide-final wide-gds

# Each stage of release 3.0, by the stage rules of 1.0 in the release's folder
wide-floorplan: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/1_floorplan.odb
wide-place: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/2_place.odb
wide-cts: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/3_cts.odb
wide-route: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/4_route.odb
wide-eco: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/5_eco.odb
wide-final: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/final.odb
wide-gds: $(WIDE_NETLIST) $(COMPACT_PIN_MAP)
	@$(WIDE_MAKE) $(WIDE_FLOW)/cmp_unit.gds

$(WIDE_FLOW)/final.odb $(WIDE_FLOW)/final.def $(WIDE_FLOW)/final.v $(WIDE_FLOW)/scan_chains.txt: wide-final
$(WIDE_FLOW)/cmp_unit.gds: wide-gds
$(WIDE_FLOW)/1_floorplan.def $(WIDE_FLOW)/1_floorplan.odb: wide-floorplan
$(WIDE_FLOW)/2_place.def $(WIDE_FLOW)/2_place.v: wide-place
$(WIDE_FLOW)/3_cts.def $(WIDE_FLOW)/3_cts.v: wide-cts

.PHONY: wide-report wide-trial-route wide-picture wide-congestion-map wide-tree-step wide-clock-tree-report wide-clock-trace \
  wide-hold-census wide-scan-enable-paths wide-picture-routed

wide-report: wide-place
	@$(WIDE_MAKE) flow-report
wide-trial-route: wide-place
	@$(WIDE_MAKE) trial-route
wide-picture: wide-place
	@$(WIDE_MAKE) flow-picture
wide-congestion-map: wide-place
	@$(WIDE_MAKE) congestion-map
wide-tree-step: wide-place
	@$(WIDE_MAKE) tree-step
wide-clock-tree-report:
	@$(WIDE_MAKE) clock-tree-report
wide-scan-enable-paths:
	@$(WIDE_MAKE) scan-enable-paths
wide-picture-routed:
	@$(WIDE_MAKE) flow-picture-routed

# Static IR drop of the grid on the placed block, before the clock tree
# Sign-off's IR check needs routed nets, so this reads the placed DEF with the
# specification's macro figures and 6.3 mW of standard cells spread by area,
# fed at the bumps' M9 pins, at SS's 0.63 V. Sign-off's check read about a
# tenth more than this on the same final layout (run 59).
.PHONY: wide-placed-ir
wide-placed-ir: wide-place $(WIDE_MACRO_VIEWS)
	@echo "== release $(WIDE_RELEASE) static IR of the placed block"
	@mkdir -p $(WIDE)/placed_ir
	@QT_QPA_PLATFORM=offscreen PLACED_IR_DEF=$(WIDE_FLOW)/2_place.def PLACED_IR_OUT=$(WIDE)/placed_ir PLACED_IR_SUPPLY=0.63 \
	  openroad -gui -no_init -exit -threads 4 flow/placed_ir.tcl < /dev/null > $(WIDE)/placed_ir/placed_ir.log 2>&1 \
	  || { tail -20 $(WIDE)/placed_ir/placed_ir.log; exit 1; }
	@grep "^placed_ir:" $(WIDE)/placed_ir/placed_ir.log

# Bump feed points of the new outline, from its floorplan's grid
WIDE_POWER := signoff/cmp_unit_wide.power.toml
wide-power-sources: wide-floorplan
	@$(WIDE_MAKE) power-sources POWER_SOURCES_FILE=$(WIDE_POWER)

# Floorplan check of the placed release, against its own outline
# This check counts the floorplan's cells without taps and spares, 0.8% under
# the utilization check's count with them, which holds 54% to 55%. Each
# staging macro stands within a track pitch of its tag's edge.
WIDE_CHECK_SETTINGS := CHECK_DIE_WIDTH=172.908 CHECK_DIE_HEIGHT=115.29 CHECK_UTILIZATION_TARGET=54.0 CHECK_UTILIZATION_TOLERANCE=0.5 \
  CHECK_LEAST_CHANNEL=16.0 CHECK_BESIDE_TOLERANCE=0.1
wide-flow-check: wide-place
	@$(WIDE_MAKE) flow-check CHECK_SETTINGS='$(WIDE_CHECK_SETTINGS)'

# Show that the check fails on a copy of the floorplan with its upper rows cut
# off, about 70% full (1.0's floorplan, at 53.8%, would pass), and on a copy of
# the placed layout with a clock gate's test enable on a spare tie cell
wide-flow-check-fails: wide-place
	@echo "== release $(WIDE_RELEASE) floorplan check on bad inputs"
	@python3 scripts/shrink_core.py $(WIDE_FLOW)/1_floorplan.def 0.771 $(WIDE_FLOW)/1_floorplan_shrunk.def
	@$(WIDE_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(WIDE_FLOW)/1_floorplan_shrunk.def CHECK_PLACED_DEF=$(WIDE_FLOW)/2_place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(WIDE_FLOW)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(WIDE_FLOW)/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  utilization" $(WIDE_FLOW)/check_floorplan_bad.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi
	@python3 scripts/move_pin_bad.py $(WIDE_FLOW)/2_place.def 'clockgate$$_1' SE spare_c00_low $(WIDE_FLOW)/2_place_bad_gate.def
	@$(WIDE_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(WIDE_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(WIDE_FLOW)/2_place_bad_gate.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(WIDE_FLOW)/check_floorplan_bad_gate.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(WIDE_FLOW)/check_floorplan_bad_gate.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  scan_enable" $(WIDE_FLOW)/check_floorplan_bad_gate.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Floorplan check on the final layout, whose register gates are copied at the
# tree: every copy's test enable must be on scan_en's tree as well, and the
# check fails on a copy with clockgate$_1_copy1's test enable on a spare tie cell
.PHONY: wide-gate-check wide-gate-check-fails
wide-gate-check:
	@echo "== release $(WIDE_RELEASE) floorplan check on the final layout"
	@$(WIDE_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(WIDE_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(WIDE_FLOW)/final.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(WIDE_FLOW)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep "^check:" $(WIDE_FLOW)/check_floorplan_final.log; exit $$status

wide-gate-check-fails:
	@python3 scripts/move_pin_bad.py $(WIDE_FLOW)/final.def 'clockgate$$_1_copy1' SE spare_c00_low $(WIDE_FLOW)/final_bad_gate.def
	@$(WIDE_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(WIDE_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(WIDE_FLOW)/final_bad_gate.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(WIDE_FLOW)/check_floorplan_final_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(WIDE_FLOW)/check_floorplan_final_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  scan_enable" $(WIDE_FLOW)/check_floorplan_final_bad.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Constraints and taps of the placed release
wide-early: wide-place $(WIDE_MACRO_VIEWS)
	signoff run $(WIDE_CONFIG) --early $(WIDE_FLOW)/2_place.def --out $(WIDE)/signoff-early

# Equivalence of the placed release, for CI
wide-equiv-placed: wide-place
	@make --no-print-directory equiv-wide WIDE_EQUIV_NETLIST=$(WIDE_FLOW)/2_place.v

wide-clock-trace:
	@$(WIDE_MAKE) clock-trace TRACE_PARASITICS=$(WIDE_PARASITICS)

# Hold buffers against 2.2's limits, with the scan hops by pair of branches,
# and those on SRAM inputs at most 2.2's count, since the row macros have as
# many data inputs as the bank macros had
WIDE_HOLD_LIMITS := HOLD_LIMIT_TOTAL=1560 HOLD_LIMIT_SCAN=319 HOLD_LIMIT_SRAM=84
wide-hold-census:
	@$(WIDE_MAKE) hold-census HOLD_PAIRS=1 $(WIDE_HOLD_LIMITS)

# Show that the census fails on layouts over the limits: 2.1's, with 2,815
# hold buffers and 1,538 on scan hops, and 3.0's tree step with 2.2's macro
# taps, beside the tap and with no trim, whose late row macros took 106 hold
# buffers on SRAM inputs (run 61)
WIDE_HOLD_BAD_DEF ?= $(LP_FLOW)/final.def
WIDE_TAPS_FLOW := $(WIDE)/flow_taps
.PHONY: wide-hold-census-fails
wide-hold-census-fails:
	@$(WIDE_MAKE) hold-census-fails HOLD_BAD_DEF=$(WIDE_HOLD_BAD_DEF) $(WIDE_HOLD_LIMITS)
	@$(WIDE_MAKE) FLOW=$(WIDE_TAPS_FLOW) FLOW_SETTINGS="$(filter-out FLOW_CTS_MACRO_BUFFER_AT_PIN=% FLOW_CTS_SKEW_TRIM=%,$(WIDE_SETTINGS))" \
	  $(WIDE_TAPS_FLOW)/3_cts.odb > /dev/null
	@$(WIDE_MAKE) FLOW=$(WIDE_TAPS_FLOW) hold-census-fails HOLD_BAD_DEF=$(WIDE_TAPS_FLOW)/3_cts.def HOLD_LIMIT_SRAM=84

# Hand-off views of release 3.0
WIDE_VIEW_FILES = $(WIDE_HANDOFF)/cmp_unit.gds $(WIDE_HANDOFF)/cmp_unit.lef $(WIDE_HANDOFF)/cmp_unit.v \
  $(WIDE_HANDOFF)/cmp_unit_func.sdc $(WIDE_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(WIDE_HANDOFF)/cmp_unit_$(corner).lib $(WIDE_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: wide-views wide-handoff wide-ir-map wide-bench wide-own-checks wide-views-check wide-views-check-fails signoff-3.0

wide-views: $(WIDE_VIEW_FILES)
wide-handoff: wide-views wide-ir-map

$(WIDE_FLOW)/parasitics.sum: $(WIDE_FLOW)/final.def $(WIDE_FLOW)/cmp_unit.gds $(WIDE_CONFIG) FORCE
	$(content_stamp)

$(WIDE_PARASITICS)/SS.spef $(WIDE_PARASITICS)/TT.spef $(WIDE_PARASITICS)/FF.spef &: $(WIDE_FLOW)/parasitics.sum $(WIDE_MACRO_VIEWS)
	@echo "== release $(WIDE_RELEASE) sign-off extraction"
	signoff run $(WIDE_CONFIG) --only parasitics --out $(WIDE)/signoff-parasitics

$(WIDE_FLOW)/views.sum: $(WIDE_FLOW)/final.odb $(WIDE_PARASITICS)/SS.spef $(WIDE_PARASITICS)/TT.spef \
  $(WIDE_PARASITICS)/FF.spef $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) \
  flow/wide.mk FORCE
	$(content_stamp)

# Run one session of the views script on release 3.0
# $(1) step: a mode, or a corner alone
define wide_views
	@echo "== release $(WIDE_RELEASE) views $(1)"
	@mkdir -p $(WIDE_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(WIDE_HANDOFF) VIEW_PARASITICS=$(WIDE_PARASITICS) FLOW_RESULTS=$(WIDE_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  FLOW_MACROS='$(WIDE_MACROS)' \
	  $(PNR) flow/views.tcl > $(WIDE_FLOW)/views_$(1).log 2>&1 || { tail -20 $(WIDE_FLOW)/views_$(1).log; exit 1; }
endef

$(WIDE_HANDOFF)/cmp_unit_func.sdc $(WIDE_HANDOFF)/cmp_unit.v $(WIDE_HANDOFF)/cmp_unit.lef &: $(WIDE_FLOW)/views.sum
	$(call wide_views,func)

$(WIDE_HANDOFF)/cmp_unit_shift.sdc: $(WIDE_FLOW)/views.sum
	$(call wide_views,shift)

$(WIDE_HANDOFF)/cmp_unit_%.lib $(WIDE_HANDOFF)/cmp_unit_%.spef: $(WIDE_FLOW)/views.sum $(WIDE_HANDOFF)/cmp_unit_func.sdc
	$(call wide_views,$*)

$(WIDE_HANDOFF)/cmp_unit.gds: $(WIDE_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 3.0; alone, this runs the power and IR checks
wide-ir-map: $(WIDE_FLOW)/cmp_unit.gds $(WIDE_MACRO_VIEWS)
	@echo "== release $(WIDE_RELEASE) IR map"
	signoff run $(WIDE_CONFIG) --only power,ir --out $(WIDE)/signoff-ir
	python3 flow/ir_map.py $(WIDE)/signoff-ir/ir $(WIDE_HANDOFF)

# The project's own checks on the layout of release 3.0
# The limits on idle power and leakage are 2.2's, and utilization at the
# start of placement is held to 54% to 55%.
WIDE_OWN_VARS = OWN=$(WIDE)/checks-own OWN_FLOW=$(WIDE_FLOW) OWN_LAYOUT=$(WIDE_FLOW)/final \
  OWN_SPEF=$(WIDE_FLOW)/5_eco.spef OWN_FLOORPLAN=$(WIDE_FLOW)/1_floorplan.def OWN_SYNTH=$(WIDE_NETLIST) \
  OWN_RTL='$(WIDE_RTL_FILES)' OWN_BENCH='$(WIDE_SRC)/tb/cmp_tb_pkg.sv $(WIDE_SRC)/tb/cmp_unit_tb.sv' \
  OWN_SPARE_DEF=$(WIDE_FLOW)/2_place.def OWN_XPROP_NETLIST=$(WIDE_FLOW)/final.v OWN_UTILIZATION_TARGET=54.5 \
  OWN_UTILIZATION_TOLERANCE=0.5 OWN_IDLE_LIMIT_MW=0.440 OWN_LEAKAGE_LIMIT_MW=0.073 OWN_SLVT_LIST=1 \
  OWN_MACRO_MODELS='$(WIDE_MACRO_MODELS)' OWN_MACROS='$(WIDE_MACROS)' 

wide-own-checks: $(WIDE_SRC)/patched
	@make --no-print-directory own-checks $(WIDE_OWN_VARS)

# Show that each own check fails on its bad input, the idle and leakage limits included
.PHONY: wide-own-checks-fails
wide-own-checks-fails: $(WIDE_SRC)/patched
	@make --no-print-directory own-checks-fails $(WIDE_OWN_VARS)

# The views check on release 3.0; its slot and abstract are new, so no
# reference is compared

wide-views-check:
	@FLOW_MACROS='$(WIDE_MACROS)' make --no-print-directory views-check VIEWS_HANDOFF=$(WIDE_HANDOFF) VIEWS_SIGNOFF=$(WIDE_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(WIDE_FLOW)/scan_chains.txt VIEWS_CHECK=$(WIDE)/views-check $(WIDE_VIEWS_REFERENCES)

wide-views-check-fails:
	@FLOW_MACROS='$(WIDE_MACROS)' make --no-print-directory views-check-fails VIEWS_HANDOFF=$(WIDE_HANDOFF) VIEWS_SIGNOFF=$(WIDE_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(WIDE_FLOW)/scan_chains.txt VIEWS_CHECK=$(WIDE)/views-check $(WIDE_VIEWS_REFERENCES)

# Rebuild release 3.0 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, the views check, the hold census, the final
# floorplan check and the three-step equivalence, in a folder of its own
signoff-3.0: SIGNOFF_JOBS = 2
signoff-3.0: wide-gds wide-final wide-views $(WIDE_MACRO_VIEWS) $(WIDE_NETLIST)
	@rm -f $(WIDE)/signoff.failed
	@echo "== release $(WIDE_RELEASE) sign-off"
	@signoff run $(WIDE_CONFIG) -j $(SIGNOFF_JOBS) --out $(WIDE_SIGNOFF_OUT) || touch $(WIDE)/signoff.failed
	@echo "== release $(WIDE_RELEASE) IR map"
	@python3 flow/ir_map.py $(WIDE_SIGNOFF_OUT)/ir $(WIDE_HANDOFF) || touch $(WIDE)/signoff.failed
	@scripts/run_checks.sh wide-own-checks wide-spare-report-placed wide-spare-report wide-views-check \
	  wide-hold-census wide-gate-check wide-equiv || touch $(WIDE)/signoff.failed
	@test ! -f $(WIDE)/signoff.failed || { echo "make signoff-$(WIDE_RELEASE): a check failed"; exit 1; }

handoff: wide-handoff

.PHONY: wide-equiv
wide-equiv:
	@make --no-print-directory equiv-wide EQUIV_ROOT=$(realpath $(BUILD))/equiv-$(WIDE_RELEASE)

# Spare cell report of release 3.0, with 2.0's checks
# The register gates that synthesis adds stand inside the branches of the
# RTL's four gates, so their registers count for the branch in front of them:
# a spare flop on that branch reaches a gated group's clock by one wire to its
# gate's output, or its enable through a spare gate on its data input.
# The report holds the spares to the 1 to 3% range, as 2.2's.
WIDE_REPORT_OPTIONS := $(COMPACT_REPORT_OPTIONS) --through-gates '^clockgate' --share-range 1 3

.PHONY: wide-spare-report-placed wide-spare-report

define wide_report_run
	@mkdir -p $(2)
	@{ python3 scripts/spare_report.py --def $(1) --reference $(WIDE_FLOW)/2_place.def --chains $(WIDE_FLOW)/scan_chains.txt \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(WIDE_NETLIST) \
	   $(WIDE_REPORT_OPTIONS) --out $(2) 2>&1; echo $$? > $(2)/status; } | tee $(2)/report.log
endef

wide-spare-report-placed:
	@echo "== spare report on $(WIDE_FLOW)/2_place.def"
	$(call spare_inputs,$(WIDE_FLOW)/2_place.def $(WIDE_FLOW)/scan_chains.txt $(WIDE_NETLIST))
	$(call wide_report_run,$(WIDE_FLOW)/2_place.def,$(WIDE)/spare-report-placed)
	@exit $$(cat $(WIDE)/spare-report-placed/status)

wide-spare-report:
	@echo "== spare report on $(WIDE_FLOW)/final.def against $(WIDE_FLOW)/2_place.def"
	$(call spare_inputs,$(WIDE_FLOW)/final.def $(WIDE_FLOW)/2_place.def $(WIDE_FLOW)/scan_chains.txt $(WIDE_NETLIST))
	$(call wide_report_run,$(WIDE_FLOW)/final.def,$(WIDE)/spare-report)
	@exit $$(cat $(WIDE)/spare-report/status)

# Show that the report fails when the spares pass 3% of the synthesized cells:
# the copy of the netlist leaves out its first 600 cells
.PHONY: wide-spare-report-fails
wide-spare-report-fails:
	@echo "== spare report with a netlist 600 cells short"
	$(call spare_inputs,$(WIDE_FLOW)/2_place.def $(WIDE_FLOW)/scan_chains.txt $(WIDE_NETLIST))
	@mkdir -p $(WIDE)/spare-report-bad
	@awk '/_ASAP7_75t_[A-Z]+ / && dropped < 600 { dropped++; skip = 1 } skip { if (/;/) skip = 0; next } { print }' \
	  $(WIDE_NETLIST) > $(WIDE)/spare-report-bad/short.v
	@{ python3 scripts/spare_report.py --def $(WIDE_FLOW)/2_place.def --reference $(WIDE_FLOW)/2_place.def --chains $(WIDE_FLOW)/scan_chains.txt \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(WIDE)/spare-report-bad/short.v \
	   $(WIDE_REPORT_OPTIONS) --out $(WIDE)/spare-report-bad 2>&1; echo $$? > $(WIDE)/spare-report-bad/status; } > $(WIDE)/spare-report-bad/report.log
	@grep "FAIL  share" $(WIDE)/spare-report-bad/report.log \
	  && [ "$$(cat $(WIDE)/spare-report-bad/status)" != 0 ] && echo "the report failed, as it must" \
	  || { echo "the report passed a netlist that leaves the spares over 3%"; exit 1; }

endif
