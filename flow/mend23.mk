# Release 2.3, release 2.2 with the two mends of release 3.1, by an ECO

# The RTL of releases 1.4 to 2.2 (ECO 2's patches) with mend/rtl.patch after
# them: the cache spends an L2 credit only on a request that it sends, and the
# walker flushes a partial byte only where the target has room for it.
# mend/tb.patch adds the tests of both to the top testbench. The layout is
# release 2.2's final layout with the ECO logic of mend/eco23.sv added: its
# cells are synthesized apart, placed with every 2.2 cell locked, and wired as
# mend/eco23.txt says. The clock tree, scan chains, spares, pins and grid are
# 2.2's. The patched RTL and its two synthesized netlists, which the proofs
# and checks read, are built by ECO 2's and 2.1's rules in 2.3's folder.

ifndef GRADE_INNER
ifndef MEND23_INNER

MEND23_PATCHES := $(ECO2_PATCHES) mend/rtl.patch mend/tb.patch
MEND23_CONFIG := signoff/cmp_unit_mend23.toml
MEND23_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_mend23
MEND23_HANDOFF := $(BUILD)/handoff-2.3
MEND23_ECO := $(MEND23)/eco
MEND23_SRC := $(MEND23)/patched/src
MEND23_RTL_FILES = $(addprefix $(MEND23_SRC)/,$(RTL_FILES))
MEND23_NETLIST := $(MEND23)/lp/synth/cmp_unit.v
MEND23_PARASITICS := $(MEND23)/signoff-parasitics/parasitics

# ECO 2's, 2.1's and 2.2's rules with 2.3's folders, patches and configuration
# The inner make leaves this file's rules out (MEND23_INNER).
MEND23_MAKE = make --no-print-directory MEND23_INNER=1 ECO2=$(MEND23)/patched ECO2_PATCHES='$(MEND23_PATCHES)' \
  LP=$(MEND23)/lp DROPIN=$(MEND23) DROPIN_RELEASE=2.3

.PHONY: mend23-sources mend23-lint mend23-synth mend23-lp-synth mend23-bench mend23-bench-sim

# The patched copy in $(MEND23)/patched/src, by ECO 2's rule
mend23-sources:
	@$(MEND23_MAKE) eco2-sources
mend23-lint:
	@$(MEND23_MAKE) eco2-lint
mend23-bench-sim:
	@$(MEND23_MAKE) eco2-bench-sim BENCH_SIM_DESIGN=mend/design23.json

# The patched RTL synthesized without and with the register gates, by ECO 2's
# and 2.1's rules: the proofs run from the RTL through both to the layout
mend23-synth:
	@$(MEND23_MAKE) eco2-synth
mend23-lp-synth:
	@$(MEND23_MAKE) lp-synth

# The configuration's lock, design and testbench checks
mend23-bench: mend23-sources
	signoff run $(MEND23_CONFIG) --only lock,design,bench --out $(MEND23)/signoff-bench

# The ECO logic's cells (tools/tools.mk synthesizes them) and their connections
$(MEND23_ECO)/patch.tcl: $(MEND23_ECO)/logic/cmp_mend23_eco.v mend/eco23.txt flow/eco_patch.py
	@python3 flow/eco_patch.py $< mend/eco23.txt $@

# The ECO on release 2.2's final database
$(MEND23_ECO)/5_eco.sum: $(DROPIN_FLOW)/final.odb $(MEND23_ECO)/patch.tcl $(FLOW_CONSTRAINTS) flow/setup.tcl flow/spares.tcl \
  flow/mend23_eco.tcl FORCE
	$(content_stamp)

$(MEND23_ECO)/5_eco.odb $(MEND23_ECO)/5_eco.def $(MEND23_ECO)/5_eco.v $(MEND23_ECO)/5_eco.spef &: $(MEND23_ECO)/5_eco.sum
	@echo "== release 2.3 ECO"
	@FLOW_RESULTS=$(MEND23_ECO) FLOW_SDC=$(FLOW_SDC) ECO_START=$(DROPIN_FLOW)/final.odb ECO_PATCH=$(MEND23_ECO)/patch.tcl \
	  $(PNR) flow/mend23_eco.tcl > $(MEND23_ECO)/5_eco.log 2>&1 || { tail -40 $(MEND23_ECO)/5_eco.log; exit 1; }
	@grep "^eco: \(created\|restored\|new cells\|no released\|wires\)" $(MEND23_ECO)/5_eco.log

# The scan chains are 2.2's: the ECO adds no flop
$(MEND23_ECO)/scan_chains.txt: $(DROPIN_FLOW)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Final database and GDS, by the release's own scripts
$(MEND23_ECO)/final.sum: $(MEND23_ECO)/5_eco.odb flow/setup.tcl flow/final.tcl FORCE
	$(content_stamp)

$(MEND23_ECO)/final.odb $(MEND23_ECO)/final.def $(MEND23_ECO)/final.v &: $(MEND23_ECO)/final.sum
	@echo "== release 2.3 final"
	@FLOW_RESULTS=$(MEND23_ECO) $(PNR) flow/final.tcl > $(MEND23_ECO)/final.log 2>&1 || { tail -40 $(MEND23_ECO)/final.log; exit 1; }

$(MEND23_ECO)/gds.sum: $(MEND23_ECO)/final.def flow/gds.py FORCE
	$(content_stamp)

$(MEND23_ECO)/cmp_unit.gds: $(MEND23_ECO)/gds.sum
	@echo "== release 2.3 gds"
	@klayout -zz -r flow/gds.py -rd def_file=$(MEND23_ECO)/final.def -rd gds_file=$@ > $(MEND23_ECO)/gds.log 2>&1 || { tail -20 $(MEND23_ECO)/gds.log; exit 1; }
	@grep "^gds: wrote" $(MEND23_ECO)/gds.log

.PHONY: mend23-eco mend23-final mend23-gds
mend23-eco: $(MEND23_ECO)/5_eco.odb
mend23-final: $(MEND23_ECO)/final.odb $(MEND23_ECO)/scan_chains.txt
mend23-gds: $(MEND23_ECO)/cmp_unit.gds

# Hand-off views of release 2.3
MEND23_VIEW_FILES = $(MEND23_HANDOFF)/cmp_unit.gds $(MEND23_HANDOFF)/cmp_unit.lef $(MEND23_HANDOFF)/cmp_unit.v \
  $(MEND23_HANDOFF)/cmp_unit_func.sdc $(MEND23_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(MEND23_HANDOFF)/cmp_unit_$(corner).lib $(MEND23_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: mend23-views mend23-handoff mend23-ir-map mend23-own-checks mend23-own-checks-fails mend23-views-check \
  mend23-views-check-2.0 mend23-spare-report mend23-hold-census mend23-gate-check mend23-equiv mend23-picture signoff-2.3

mend23-views: $(MEND23_VIEW_FILES)
mend23-handoff: mend23-views mend23-ir-map

$(MEND23_ECO)/parasitics.sum: $(MEND23_ECO)/final.def $(MEND23_ECO)/cmp_unit.gds $(MEND23_CONFIG) FORCE
	$(content_stamp)

$(MEND23_PARASITICS)/SS.spef $(MEND23_PARASITICS)/TT.spef $(MEND23_PARASITICS)/FF.spef &: $(MEND23_ECO)/parasitics.sum \
  $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 2.3 sign-off extraction"
	signoff run $(MEND23_CONFIG) --only parasitics --out $(MEND23)/signoff-parasitics

$(MEND23_ECO)/views.sum: $(MEND23_ECO)/final.odb $(MEND23_PARASITICS)/SS.spef $(MEND23_PARASITICS)/TT.spef \
  $(MEND23_PARASITICS)/FF.spef $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) \
  flow/mend23.mk FORCE
	$(content_stamp)

# Run one session of the views script on release 2.3; the abstract reserves
# 2.0's implant layers, as 2.2's does
# $(1) step: a mode, or a corner alone
define mend23_views
	@echo "== release 2.3 views $(1)"
	@mkdir -p $(MEND23_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(MEND23_HANDOFF) VIEW_PARASITICS=$(MEND23_PARASITICS) FLOW_RESULTS=$(MEND23_ECO) FLOW_SDC=$(FLOW_SDC) \
	  VIEW_IMPLANT_LAYERS='$(LP_VIEW_IMPLANTS)' \
	  $(PNR) flow/views.tcl > $(MEND23_ECO)/views_$(1).log 2>&1 || { tail -20 $(MEND23_ECO)/views_$(1).log; exit 1; }
endef

$(MEND23_HANDOFF)/cmp_unit_func.sdc $(MEND23_HANDOFF)/cmp_unit.v $(MEND23_HANDOFF)/cmp_unit.lef &: $(MEND23_ECO)/views.sum
	$(call mend23_views,func)

$(MEND23_HANDOFF)/cmp_unit_shift.sdc: $(MEND23_ECO)/views.sum
	$(call mend23_views,shift)

$(MEND23_HANDOFF)/cmp_unit_%.lib $(MEND23_HANDOFF)/cmp_unit_%.spef: $(MEND23_ECO)/views.sum $(MEND23_HANDOFF)/cmp_unit_func.sdc
	$(call mend23_views,$*)

$(MEND23_HANDOFF)/cmp_unit.gds: $(MEND23_ECO)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 2.3; alone, this runs the power and IR checks
mend23-ir-map: $(MEND23_ECO)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS) mend23-sources mend23-lp-synth
	@echo "== release 2.3 IR map"
	signoff run $(MEND23_CONFIG) --only power,ir --out $(MEND23)/signoff-ir
	python3 flow/ir_map.py $(MEND23)/signoff-ir/ir $(MEND23_HANDOFF)

# The project's own checks on the layout of release 2.3, with 2.2's limits
# The floorplan and the placed layout that the utilization and spare items
# read are 2.2's, which the ECO keeps.
MEND23_OWN_VARS = OWN=$(MEND23)/checks-own OWN_FLOW=$(MEND23_ECO) OWN_LAYOUT=$(MEND23_ECO)/final \
  OWN_SPEF=$(MEND23_ECO)/5_eco.spef OWN_FLOORPLAN=$(DROPIN_FLOW)/1_floorplan.def OWN_SYNTH=$(MEND23_NETLIST) \
  OWN_RTL='$(MEND23_RTL_FILES)' OWN_BENCH='$(MEND23_SRC)/tb/cmp_tb_pkg.sv $(MEND23_SRC)/tb/cmp_unit_tb.sv' \
  OWN_SPARE_DEF=$(DROPIN_FLOW)/2_place.def OWN_XPROP_NETLIST=$(MEND23_ECO)/final.v OWN_UTILIZATION_TARGET=63.0 \
  OWN_IDLE_LIMIT_MW=0.440 OWN_LEAKAGE_LIMIT_MW=0.073 OWN_SLVT_LIST=1

mend23-own-checks: mend23-sources
	@make --no-print-directory own-checks $(MEND23_OWN_VARS)

mend23-own-checks-fails: mend23-sources
	@make --no-print-directory own-checks-fails $(MEND23_OWN_VARS)

# The views check, with the abstract and the port timing compared to 2.2's
# (input setup and hold and clock to output at most 10 ps later at SS and FF,
# and clock to output at most 10 ps earlier at FF), and again to 2.0's, as
# 2.2's own check does
MEND23_VIEWS_VARS = VIEWS_HANDOFF=$(MEND23_HANDOFF) VIEWS_SIGNOFF=$(MEND23_SIGNOFF_OUT)/timing VIEWS_CHAINS=$(MEND23_ECO)/scan_chains.txt

mend23-views-check:
	@make --no-print-directory views-check $(MEND23_VIEWS_VARS) VIEWS_CHECK=$(MEND23)/views-check \
	  VIEWS_LEF_REFERENCE=$(DROPIN_HANDOFF)/cmp_unit.lef VIEWS_TIMING_REFERENCE=$(DROPIN_HANDOFF)

mend23-views-check-2.0:
	@make --no-print-directory views-check $(MEND23_VIEWS_VARS) VIEWS_CHECK=$(MEND23)/views-check-2.0 \
	  VIEWS_LEF_REFERENCE=$(COMPACT_HANDOFF)/cmp_unit.lef VIEWS_TIMING_REFERENCE=$(COMPACT_HANDOFF)

# The spare-cell report on the final layout, against 2.2's placed layout, with
# 2.2's options: the ECO takes no spare
mend23-spare-report: $(MEND23_ECO)/final.def $(MEND23_ECO)/scan_chains.txt mend23-lp-synth
	@echo "== spare report on $(MEND23_ECO)/final.def against $(DROPIN_FLOW)/2_place.def"
	$(call spare_inputs,$(MEND23_ECO)/final.def $(DROPIN_FLOW)/2_place.def $(MEND23_ECO)/scan_chains.txt $(MEND23_NETLIST))
	@mkdir -p $(MEND23)/spare-report
	@{ python3 scripts/spare_report.py --def $(MEND23_ECO)/final.def --reference $(DROPIN_FLOW)/2_place.def \
	   --chains $(MEND23_ECO)/scan_chains.txt --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl \
	   --synth-netlist $(MEND23_NETLIST) $(DROPIN_REPORT_OPTIONS) --out $(MEND23)/spare-report 2>&1; \
	   echo $$? > $(MEND23)/spare-report/status; } | tee $(MEND23)/spare-report/report.log
	@exit $$(cat $(MEND23)/spare-report/status)

# Hold buffers against 2.0's counts, with the scan hops by pair of branches
mend23-hold-census: $(MEND23_ECO)/final.def
	@HOLD_DEF=$(MEND23_ECO)/final.def HOLD_PAIRS=1 $(DROPIN_HOLD_LIMITS) $(OPENROAD) scripts/hold_buffers.tcl \
	  > $(MEND23_ECO)/hold_buffers.log 2>&1; status=$$?; grep "^hold:" $(MEND23_ECO)/hold_buffers.log | grep -v "^hold: hop"; exit $$status

# Floorplan check on the final layout, against 2.2's floorplan
mend23-gate-check: $(MEND23_ECO)/final.def
	@echo "== release 2.3 floorplan check on the final layout"
	@$(DROPIN_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(DROPIN_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(MEND23_ECO)/final.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(MEND23_ECO)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep "^check:" $(MEND23_ECO)/check_floorplan_final.log; exit $$status

# The three-step equivalence, as 2.2's: the patched RTL against its ungated
# netlist, that against the gated one, and the gated one against the ECO's
# layout netlist without the spares
mend23-equiv: $(MEND23_ECO)/final.v
	@$(MEND23_MAKE) dropin-equiv DROPIN_EQUIV_NETLIST=$(realpath $(MEND23_ECO))/final.v

# Show that the last step fails on two bad layout netlists: release 2.2's,
# which lacks both mends, and 2.3's with the walker's two pins put back on
# their 2.2 nets, which lacks the flush mend. Each must end not equivalent.
# $(1) netlist, $(2) folder
define mend23_equiv_bad
	@$(MEND23_MAKE) equiv-dropin-layout DROPIN_EQUIV_NETLIST=$(1) EQUIV_ROOT=$(2) > $(2).log 2>&1; \
	  status=$$?; grep -o "Verdict: [A-Z-]* (exit [0-9]*)" $(2).log; grep -o "points that differ.*" $(2)/dropin-layout/equiv.log | cut -c1-200; \
	  if [ $$status -ne 0 ] && grep -q "Verdict: NOT-EQUIVALENT" $(2).log; then \
	    echo "the proof failed on the bad netlist, as it must"; else echo "the proof passed a bad netlist, or failed elsewhere"; exit 1; fi
endef

.PHONY: mend23-equiv-fails
mend23-equiv-fails: $(DROPIN_FLOW)/final.v $(MEND23_ECO)/final.v
	@rm -rf $(BUILD)/equiv-2.3-bad && mkdir -p $(BUILD)/equiv-2.3-bad
	@echo "== equivalence of 2.3's gated netlist against 2.2's layout"
	$(call mend23_equiv_bad,$(realpath $(DROPIN_FLOW))/final.v,$(realpath $(BUILD))/equiv-2.3-bad/2.2)
	@echo "== equivalence of 2.3's gated netlist against 2.3's layout without the flush mend"
	@sed -e 's/\.A3(mend23_flush_go)/.A3(_16599_)/' -e 's/\.D(mend23_status1_new)/.D(_09212_)/' $(MEND23_ECO)/final.v \
	  > $(BUILD)/equiv-2.3-bad/no_flush_mend.v
	@test "$$(diff $(MEND23_ECO)/final.v $(BUILD)/equiv-2.3-bad/no_flush_mend.v | grep -c '^>')" = 2 || { echo "the edit did not apply"; exit 1; }
	$(call mend23_equiv_bad,$(realpath $(BUILD))/equiv-2.3-bad/no_flush_mend.v,$(realpath $(BUILD))/equiv-2.3-bad/no-flush)

# Picture of the ECO's cells on the 2.2 layout
mend23-picture: $(MEND23_ECO)/eco.png

$(MEND23_ECO)/eco.png: $(MEND23_ECO)/final.def flow/picture_eco1.py
	@echo "== release 2.3 picture"
	@klayout -zz -r flow/picture_eco1.py -rd def_file=$< -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$@ \
	  -rd new_prefix=mend23_ > $(MEND23_ECO)/picture.log 2>&1 \
	  || { tail -20 $(MEND23_ECO)/picture.log; exit 1; }
	@grep "^picture:" $(MEND23_ECO)/picture.log

# Rebuild release 2.3 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, both views checks, the hold census, the
# floorplan check and the three-step equivalence, the last in a folder of its
# own (equiv-2.3)
signoff-2.3: mend23-gds mend23-final mend23-views $(SIGNOFF_MACRO_VIEWS) mend23-sources mend23-synth mend23-lp-synth
	@rm -f $(MEND23)/signoff.failed
	@echo "== release 2.3 sign-off"
	@signoff run $(MEND23_CONFIG) -j $(SIGNOFF_JOBS) --out $(MEND23_SIGNOFF_OUT) || touch $(MEND23)/signoff.failed
	@echo "== release 2.3 IR map"
	@python3 flow/ir_map.py $(MEND23_SIGNOFF_OUT)/ir $(MEND23_HANDOFF) || touch $(MEND23)/signoff.failed
	@scripts/run_checks.sh mend23-own-checks mend23-spare-report mend23-views-check mend23-views-check-2.0 \
	  mend23-hold-census mend23-gate-check mend23-equiv || touch $(MEND23)/signoff.failed
	@test ! -f $(MEND23)/signoff.failed || { echo "make signoff-2.3: a check failed"; exit 1; }

handoff: mend23-handoff

# The mends' tests on 2.2's RTL, where each must fail
# The top testbench with the mends' patch runs its reset and limits runs on
# the simulator against the RTL of 1.4 to 2.2. The reset run must miss the
# fourth request after a one-edge reset, and the limits run the TARGET_FULL
# record.
MEND23_BAD := $(MEND23)/tests-bad

.PHONY: mend23-tests-fails mend23-probes mend23-probes-fails
mend23-tests-fails: $(ECO2_SRC)/patched mend23-sources
	@mkdir -p $(MEND23_BAD)
	@echo "== release 2.3's tests on 2.2's RTL"
	@python3 scripts/bench_design.py mend/design23.json $(MEND23_SRC) $(ECO2_SRC) '+test=reset' '+test=limits' > $(MEND23_BAD)/design.json
	@make --no-print-directory bench-sim BENCH_SIM_DESIGN=$(MEND23_BAD)/design.json BENCH_SIM=$(MEND23_BAD) > $(MEND23_BAD)/bench-sim.log 2>&1; \
	  status=$$?; grep "^bench-sim:" $(MEND23_BAD)/bench-sim.log; \
	  if [ $$status -ne 0 ] && grep -q "^bench-sim: 0 of 2 runs pass" $(MEND23_BAD)/bench-sim.log \
	    && grep -q "in flight with the L2 held, expected 4" $(MEND23_BAD)/run1.log \
	    && grep -q "expected TARGET_FULL" $(MEND23_BAD)/run2.log; then \
	    grep -m1 "in flight with the L2 held" $(MEND23_BAD)/run1.log; grep -m1 "expected TARGET_FULL" $(MEND23_BAD)/run2.log; \
	    echo "both runs failed on the new tests, as they must"; \
	  else echo "a run passed 2.2's RTL, or failed elsewhere"; exit 1; fi

# The reset run with the RTL probes of the root gate and the credit count, as
# 3.1's (flow/mend.mk): it must pass on 2.3's RTL and fail on a copy that holds
# credits_away high
# $(1) folder, $(2) source copy
define mend23_probes
	@mkdir -p $(1)
	@python3 scripts/bench_design.py mend/design23.json $(MEND23_SRC) $(2) '+test=reset' > $(1)/design.json
	@python3 -c 'import json; d = json.load(open("$(1)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(1)/files.f
	@printf '%s\n' $(KIT_CELL_MODELS) >> $(1)/files.f
	@$(VERILATOR_BENCH) -DCMP_TB_PROBES --top-module cmp_unit_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	@$(1)/obj/Vcmp_unit_tb +test=reset +seed=7 +period_ns=1.111 > $(1)/run.log 2>&1; echo $$? > $(1)/status
endef

mend23-probes: mend23-sources
	@echo "== release 2.3's reset run with the RTL probes"
	$(call mend23_probes,$(MEND23)/probes,$(MEND23_SRC))
	@grep "^BENCH" $(MEND23)/probes/run.log
	@[ "$$(cat $(MEND23)/probes/status)" = 0 ] && grep -q "^BENCH PASS" $(MEND23)/probes/run.log

mend23-probes-fails: mend23-sources
	@echo "== release 2.3's reset run with the RTL probes, credits_away held high"
	@rm -rf $(MEND23)/probes-bad && mkdir -p $(MEND23)/probes-bad && cp -r $(MEND23_SRC) $(MEND23)/probes-bad/src
	@sed -i 's/assign credits_away = credits < 3'"'"'(CREDITS);/assign credits_away = 1'"'"'b1;/' $(MEND23)/probes-bad/src/rtl/cmp_cache.sv
	@if cmp -s $(MEND23_SRC)/rtl/cmp_cache.sv $(MEND23)/probes-bad/src/rtl/cmp_cache.sv; then echo "the edit did not apply"; exit 1; fi
	$(call mend23_probes,$(MEND23)/probes-bad,$(MEND23)/probes-bad/src)
	@if [ "$$(cat $(MEND23)/probes-bad/status)" != 0 ] && grep -q "root gate enable 1" $(MEND23)/probes-bad/run.log; then \
	  grep -m1 "root gate enable 1" $(MEND23)/probes-bad/run.log; echo "the run failed with the root gate open, as it must"; \
	else echo "the run passed a bad input, or failed elsewhere"; exit 1; fi

endif
endif
