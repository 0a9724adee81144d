# Release 2.2, release 2.1 with release 2.0's clock timing

# Release 2.1's gated netlist, slot, pins and grid, with the clock tree built
# again so that its insertion delay and port timing are 2.0's (the plan's
# section "Clock-matched release"). The layout is new from placement on, in
# a folder of its own. The stages are 1.0's scripts with the release's settings.

ifndef GRADE_INNER

DROPIN_FLOW := $(DROPIN)/flow
DROPIN_CONFIG := signoff/cmp_unit_compact_dropin.toml
DROPIN_HANDOFF := $(BUILD)/handoff-2.2
DROPIN_PARASITICS := $(DROPIN)/signoff-parasitics/parasitics
DROPIN_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_compact_dropin
# The release named in the messages and the proofs' folder: 2.2, or 2.3, whose
# proofs flow/mend23.mk runs by these rules
DROPIN_RELEASE ?= 2.2

# Settings of the layout scripts for release 2.2, each with its reason
# LP_SETTINGS: release 2.1's, but for the tree's threshold.
# FLOW_SCAN_ORDER: each register gate's flops are stitched one after the
# other, so that a scan hop inside a group sees no skew. In 2.1, 1,538 hold
# buffers sat on scan hops, since chains ordered by place alone ran in and out
# of the gated groups.
# FLOW_CTS_GATE_SPLIT, FLOW_CTS_GATE_SPAN, FLOW_CTS_GATE_CELL: each register
# gate is copied so that every copy drives at most 12 registers within 40 um,
# and the tree takes the copies as its leaves (PNR_CTS_GATE_HOOK). In 2.1 the
# tree put each gate at a leaf and built a subtree behind it, which left every
# register two levels deeper than in 2.0. The copies are RVT, sized by their
# load from ICGx2 to ICGx5: with one size the copies with 2 registers clocked
# 20 ps before those with 10 (run 54).
# FLOW_CTS_FLAVOUR: the tree is built of LVT buffers again, as in 2.0. With
# the gates as leaves it has about 2.0's 323 buffers rather than 2.1's 615.
# FLOW_CTS_MUX_CELL: the clock mux is the LVT AO22x2, 10 ps faster at SS than
# the RVT cell in front of every register.
# FLOW_PORT_BUFFER_KEEP: rst_n and ld_valid keep BUFx2 port buffers. Their
# paths set the west inputs' setup in the views, 285 and 282 ps at SS with the
# delay cells against 2.0's 256.6 ps (run 55). Neither toggles much at idle.
# FLOW_ECO_FAST_INPUTS, FLOW_ECO_FAST_INPUT_REACH: the ECO stage then takes
# RVT cells on their worst paths to LVT until each meets 2.0's figure under
# the layout constraints: a reach of 1111 - 35 (uncertainty) - 256.6 =
# 819.4 ps.
DROPIN_SETTINGS := $(filter-out FLOW_CTS_FLAVOUR=R,$(LP_SETTINGS)) FLOW_SCAN_ORDER=gates \
  FLOW_CTS_GATE_SPLIT=12 FLOW_CTS_GATE_SPAN=40 \
  FLOW_CTS_GATE_CELL='ICGx2_ASAP7_75t_R:4 ICGx3_ASAP7_75t_R:7 ICGx4_ASAP7_75t_R:9 ICGx5_ASAP7_75t_R:12' PNR_CTS_GATE_HOOK=$(PNR_CTS_GATE_HOOK) \
  FLOW_CTS_FLAVOUR=L FLOW_CTS_MUX_CELL=AO22x2_ASAP7_75t_L FLOW_PORT_BUFFER_KEEP='rst_n ld_valid' \
  FLOW_ECO_FAST_INPUTS='rst_n ld_valid' FLOW_ECO_FAST_INPUT_REACH=819.4

# The outer make builds the netlist
DROPIN_MAKE = make --no-print-directory GRADE_INNER=1 SPARE_INNER=1 -o $(LP_NETLIST) FLOW=$(DROPIN_FLOW) FLOW_NETLIST=$(LP_NETLIST) \
  FLOW_SETTINGS="$(DROPIN_SETTINGS)" FLOW_FLOORPLAN_INPUTS=$(COMPACT_PIN_MAP) FLOW_PLACE_INPUTS=flow/spares.tcl \
  FLOW_CTS_INPUTS=$(PNR_CTS_GATE_HOOK) \
  FLOW_ECO_INPUTS=flow/spares.tcl

.PHONY: dropin-floorplan dropin-place dropin-cts dropin-route dropin-eco dropin-final dropin-gds

# Each stage of release 2.2, by the stage rules of 1.0 in the release's folder
dropin-floorplan: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/1_floorplan.odb
dropin-place: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/2_place.odb
dropin-cts: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/3_cts.odb
dropin-route: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/4_route.odb
dropin-eco: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/5_eco.odb
dropin-final: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/final.odb
dropin-gds: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(DROPIN_MAKE) $(DROPIN_FLOW)/cmp_unit.gds

$(DROPIN_FLOW)/final.odb $(DROPIN_FLOW)/final.def $(DROPIN_FLOW)/final.v $(DROPIN_FLOW)/scan_chains.txt: dropin-final
$(DROPIN_FLOW)/cmp_unit.gds: dropin-gds
$(DROPIN_FLOW)/1_floorplan.def $(DROPIN_FLOW)/1_floorplan.odb: dropin-floorplan
$(DROPIN_FLOW)/2_place.def $(DROPIN_FLOW)/2_place.v: dropin-place
$(DROPIN_FLOW)/3_cts.def $(DROPIN_FLOW)/3_cts.v: dropin-cts

.PHONY: dropin-report dropin-trial-route dropin-picture dropin-congestion-map dropin-flow-check dropin-flow-check-fails dropin-early dropin-equiv-placed \
  dropin-tree-step dropin-clock-tree-report dropin-clock-trace dropin-hold-census dropin-scan-enable-paths dropin-picture-routed

dropin-report: dropin-place
	@$(DROPIN_MAKE) flow-report
dropin-trial-route: dropin-place
	@$(DROPIN_MAKE) trial-route
dropin-picture: dropin-place
	@$(DROPIN_MAKE) flow-picture
dropin-congestion-map: dropin-place
	@$(DROPIN_MAKE) congestion-map

# Floorplan check of the placed release, against the slot's own outline
# The floorplan is 2.1's: 63% in 2.0's slot, with the odd staging macro 0.066 um
# from its bank.
DROPIN_CHECK_SETTINGS := CHECK_DIE_WIDTH=161.19 CHECK_DIE_HEIGHT=107.46 CHECK_UTILIZATION_TARGET=63.0 CHECK_LEAST_CHANNEL=9.72 \
  CHECK_BESIDE_TOLERANCE=0.1
dropin-flow-check: dropin-place
	@$(DROPIN_MAKE) flow-check CHECK_SETTINGS='$(DROPIN_CHECK_SETTINGS)'

# Show that the check fails on 1.0's floorplan given as 2.2's, and on a copy of
# the placed layout with a clock gate's test enable on a spare tie cell
dropin-flow-check-fails: dropin-place
	@echo "== release $(DROPIN_RELEASE) floorplan check on bad inputs"
	@$(DROPIN_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(BUILD)/flow/1_floorplan.def CHECK_PLACED_DEF=$(DROPIN_FLOW)/2_place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(DROPIN_FLOW)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(DROPIN_FLOW)/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  utilization" $(DROPIN_FLOW)/check_floorplan_bad.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi
	@python3 scripts/move_pin_bad.py $(DROPIN_FLOW)/2_place.def 'clockgate$$_1' SE spare_c00_low $(DROPIN_FLOW)/2_place_bad_gate.def
	@$(DROPIN_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(DROPIN_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(DROPIN_FLOW)/2_place_bad_gate.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(DROPIN_FLOW)/check_floorplan_bad_gate.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(DROPIN_FLOW)/check_floorplan_bad_gate.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  scan_enable" $(DROPIN_FLOW)/check_floorplan_bad_gate.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Floorplan check on the final layout, whose register gates are copied at the
# tree: every copy's test enable must be on scan_en's tree as well (review row
# 68), and the check fails on a copy with clockgate$_1_copy1's test enable on a
# spare tie cell
.PHONY: dropin-gate-check dropin-gate-check-fails
dropin-gate-check:
	@echo "== release $(DROPIN_RELEASE) floorplan check on the final layout"
	@$(DROPIN_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(DROPIN_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(DROPIN_FLOW)/final.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(DROPIN_FLOW)/check_floorplan_final.log 2>&1; \
	  status=$$?; grep "^check:" $(DROPIN_FLOW)/check_floorplan_final.log; exit $$status

dropin-gate-check-fails:
	@python3 scripts/move_pin_bad.py $(DROPIN_FLOW)/final.def 'clockgate$$_1_copy1' SE spare_c00_low $(DROPIN_FLOW)/final_bad_gate.def
	@$(DROPIN_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(DROPIN_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(DROPIN_FLOW)/final_bad_gate.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(DROPIN_FLOW)/check_floorplan_final_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(DROPIN_FLOW)/check_floorplan_final_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  scan_enable" $(DROPIN_FLOW)/check_floorplan_final_bad.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Constraints and taps of the placed release
dropin-early: dropin-place $(SIGNOFF_MACRO_VIEWS)
	signoff run $(DROPIN_CONFIG) --early $(DROPIN_FLOW)/2_place.def --out $(DROPIN)/signoff-early

# Equivalence of the placed release, for CI
dropin-equiv-placed: dropin-place
	@make --no-print-directory equiv-dropin DROPIN_EQUIV_NETLIST=$(DROPIN_FLOW)/2_place.v

dropin-tree-step: dropin-place
	@$(DROPIN_MAKE) tree-step
dropin-clock-trace:
	@$(DROPIN_MAKE) clock-trace TRACE_PARASITICS=$(DROPIN_PARASITICS)
dropin-clock-tree-report:
	@$(DROPIN_MAKE) clock-tree-report

# Hold buffers against 2.0's counts, with the scan hops by pair of branches
DROPIN_HOLD_LIMITS := HOLD_LIMIT_TOTAL=1560 HOLD_LIMIT_SCAN=319
dropin-hold-census:
	@$(DROPIN_MAKE) hold-census HOLD_PAIRS=1 $(DROPIN_HOLD_LIMITS)

# Show that the census fails on 2.1's layout, with 2,815 hold buffers
.PHONY: dropin-hold-census-fails
dropin-hold-census-fails: $(LP_FLOW)/final.def
	@$(DROPIN_MAKE) hold-census-fails HOLD_BAD_DEF=$(LP_FLOW)/final.def $(DROPIN_HOLD_LIMITS)
dropin-scan-enable-paths:
	@$(DROPIN_MAKE) scan-enable-paths
dropin-picture-routed:
	@$(DROPIN_MAKE) flow-picture-routed

# Hand-off views of release 2.2
DROPIN_VIEW_FILES = $(DROPIN_HANDOFF)/cmp_unit.gds $(DROPIN_HANDOFF)/cmp_unit.lef $(DROPIN_HANDOFF)/cmp_unit.v \
  $(DROPIN_HANDOFF)/cmp_unit_func.sdc $(DROPIN_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(DROPIN_HANDOFF)/cmp_unit_$(corner).lib $(DROPIN_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: dropin-views dropin-handoff dropin-ir-map dropin-bench dropin-own-checks dropin-views-check dropin-views-check-fails signoff-2.2

dropin-views: $(DROPIN_VIEW_FILES)
dropin-handoff: dropin-views dropin-ir-map

$(DROPIN_FLOW)/parasitics.sum: $(DROPIN_FLOW)/final.def $(DROPIN_FLOW)/cmp_unit.gds $(DROPIN_CONFIG) FORCE
	$(content_stamp)

$(DROPIN_PARASITICS)/SS.spef $(DROPIN_PARASITICS)/TT.spef $(DROPIN_PARASITICS)/FF.spef &: $(DROPIN_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== release $(DROPIN_RELEASE) sign-off extraction"
	signoff run $(DROPIN_CONFIG) --only parasitics --out $(DROPIN)/signoff-parasitics

$(DROPIN_FLOW)/views.sum: $(DROPIN_FLOW)/final.odb $(DROPIN_PARASITICS)/SS.spef $(DROPIN_PARASITICS)/TT.spef \
  $(DROPIN_PARASITICS)/FF.spef $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) \
  flow/compact_dropin.mk FORCE
	$(content_stamp)

# The abstract reserves 2.0's implant layers, as 2.1's does (LP_VIEW_IMPLANTS)
# Run one session of the views script on release 2.2
# $(1) step: a mode, or a corner alone
define dropin_views
	@echo "== release $(DROPIN_RELEASE) views $(1)"
	@mkdir -p $(DROPIN_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(DROPIN_HANDOFF) VIEW_PARASITICS=$(DROPIN_PARASITICS) FLOW_RESULTS=$(DROPIN_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  VIEW_IMPLANT_LAYERS='$(LP_VIEW_IMPLANTS)' \
	  $(PNR) flow/views.tcl > $(DROPIN_FLOW)/views_$(1).log 2>&1 || { tail -20 $(DROPIN_FLOW)/views_$(1).log; exit 1; }
endef

$(DROPIN_HANDOFF)/cmp_unit_func.sdc $(DROPIN_HANDOFF)/cmp_unit.v $(DROPIN_HANDOFF)/cmp_unit.lef &: $(DROPIN_FLOW)/views.sum
	$(call dropin_views,func)

$(DROPIN_HANDOFF)/cmp_unit_shift.sdc: $(DROPIN_FLOW)/views.sum
	$(call dropin_views,shift)

$(DROPIN_HANDOFF)/cmp_unit_%.lib $(DROPIN_HANDOFF)/cmp_unit_%.spef: $(DROPIN_FLOW)/views.sum $(DROPIN_HANDOFF)/cmp_unit_func.sdc
	$(call dropin_views,$*)

$(DROPIN_HANDOFF)/cmp_unit.gds: $(DROPIN_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 2.2; alone, this runs the power and IR checks
dropin-ir-map: $(DROPIN_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== release $(DROPIN_RELEASE) IR map"
	signoff run $(DROPIN_CONFIG) --only power,ir --out $(DROPIN)/signoff-ir
	python3 flow/ir_map.py $(DROPIN)/signoff-ir/ir $(DROPIN_HANDOFF)

# The configuration's lock, design and testbench checks
dropin-bench: $(ECO2_SRC)/patched
	signoff run $(DROPIN_CONFIG) --only lock,design,bench --out $(DROPIN)/signoff-bench

# The project's own checks on the layout of release 2.2
# Beyond 2.0's, the standard cells' leakage at SS is held within a tenth of
# 2.1's 0.066 mW and their idle power within a tenth of 2.1's 0.400 mW, and
# each SLVT cell is listed.
DROPIN_OWN_VARS = OWN=$(DROPIN)/checks-own OWN_FLOW=$(DROPIN_FLOW) OWN_LAYOUT=$(DROPIN_FLOW)/final \
  OWN_SPEF=$(DROPIN_FLOW)/5_eco.spef OWN_FLOORPLAN=$(DROPIN_FLOW)/1_floorplan.def OWN_SYNTH=$(LP_NETLIST) \
  OWN_RTL='$(ECO2_RTL_FILES)' OWN_BENCH='$(ECO2_SRC)/tb/cmp_tb_pkg.sv $(ECO2_SRC)/tb/cmp_unit_tb.sv' \
  OWN_SPARE_DEF=$(DROPIN_FLOW)/2_place.def OWN_XPROP_NETLIST=$(DROPIN_FLOW)/final.v OWN_UTILIZATION_TARGET=63.0 \
  OWN_IDLE_LIMIT_MW=0.440 OWN_LEAKAGE_LIMIT_MW=0.073 OWN_SLVT_LIST=1

dropin-own-checks: $(ECO2_SRC)/patched
	@make --no-print-directory own-checks $(DROPIN_OWN_VARS)

# Show that each own check fails on its bad input, the idle and leakage limits included
.PHONY: dropin-own-checks-fails
dropin-own-checks-fails: $(ECO2_SRC)/patched
	@make --no-print-directory own-checks-fails $(DROPIN_OWN_VARS)

# The views check on release 2.2, with its abstract and its port timing
# compared to 2.0's: input setup and hold and clock to output at most 10 ps
# later at SS and FF, and clock to output at most 10 ps earlier at FF
DROPIN_VIEWS_REFERENCES = VIEWS_LEF_REFERENCE=$(COMPACT_HANDOFF)/cmp_unit.lef VIEWS_TIMING_REFERENCE=$(COMPACT_HANDOFF)

dropin-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(DROPIN_HANDOFF) VIEWS_SIGNOFF=$(DROPIN_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(DROPIN_FLOW)/scan_chains.txt VIEWS_CHECK=$(DROPIN)/views-check $(DROPIN_VIEWS_REFERENCES)

dropin-views-check-fails:
	@make --no-print-directory views-check-fails VIEWS_HANDOFF=$(DROPIN_HANDOFF) VIEWS_SIGNOFF=$(DROPIN_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(DROPIN_FLOW)/scan_chains.txt VIEWS_CHECK=$(DROPIN)/views-check $(DROPIN_VIEWS_REFERENCES)

# Show that the port timing item fails on 2.1's views, whose clock arrives
# about 100 ps later than 2.0's
.PHONY: dropin-views-timing-fails
dropin-views-timing-fails:
	@make --no-print-directory views-timing-fails VIEWS_HANDOFF=$(LP_HANDOFF) VIEWS_SIGNOFF=$(LP_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(LP_FLOW)/scan_chains.txt VIEWS_CHECK=$(DROPIN)/views-check $(DROPIN_VIEWS_REFERENCES)

# Power breakdown of release 2.2, and the table against 2.0
dropin-power-breakdown: $(ECO2_SRC)/patched $(DROPIN_FLOW)/final.def $(DROPIN_PARASITICS)/SS.spef
	@echo "== power breakdown of release $(DROPIN_RELEASE)"
	$(call breakdown_release,$(DROPIN_OWN_VARS),$(DROPIN_FLOW)/final.def,$(DROPIN_PARASITICS)/SS.spef,$(DROPIN)/checks-own,$(DROPIN)/breakdown)
	python3 scripts/power_breakdown.py --release 2.0 $(COMPACT)/breakdown/peak.tsv $(COMPACT)/breakdown/idle.tsv \
	  --release $(DROPIN_RELEASE) $(DROPIN)/breakdown/peak.tsv $(DROPIN)/breakdown/idle.tsv --out $(DROPIN)/breakdown/table.rst

# Rebuild release 2.2 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, the views check, the hold census and the
# three-step equivalence, the last in a folder of its own so that 2.2 can take
# a lane apart from 1.4, 2.0 and 2.1
signoff-2.2: dropin-gds dropin-final dropin-views $(SIGNOFF_MACRO_VIEWS) $(LP_NETLIST)
	@rm -f $(DROPIN)/signoff.failed
	@echo "== release $(DROPIN_RELEASE) sign-off"
	@signoff run $(DROPIN_CONFIG) -j $(SIGNOFF_JOBS) --out $(DROPIN_SIGNOFF_OUT) || touch $(DROPIN)/signoff.failed
	@echo "== release $(DROPIN_RELEASE) IR map"
	@python3 flow/ir_map.py $(DROPIN_SIGNOFF_OUT)/ir $(DROPIN_HANDOFF) || touch $(DROPIN)/signoff.failed
	@scripts/run_checks.sh dropin-own-checks dropin-spare-report-placed dropin-spare-report dropin-views-check \
	  dropin-hold-census dropin-gate-check dropin-equiv || touch $(DROPIN)/signoff.failed
	@test ! -f $(DROPIN)/signoff.failed || { echo "make signoff-$(DROPIN_RELEASE): a check failed"; exit 1; }

handoff: dropin-handoff

.PHONY: dropin-equiv
dropin-equiv:
	@make --no-print-directory equiv-dropin EQUIV_ROOT=$(realpath $(BUILD))/equiv-$(DROPIN_RELEASE)

# Spare cell report of release 2.2, with 2.0's checks
# The register gates that synthesis adds stand inside the branches of the
# RTL's four gates, so their registers count for the branch in front of them:
# a spare flop on that branch reaches a gated group's clock by one wire to its
# gate's output, or its enable through a spare gate on its data input.
# The smaller netlist leaves the spares near the top of the 1 to 3% range,
# so the report holds them to it (review row 54).
DROPIN_REPORT_OPTIONS := $(COMPACT_REPORT_OPTIONS) --through-gates '^clockgate' --share-range 1 3

.PHONY: dropin-spare-report-placed dropin-spare-report

define dropin_report_run
	@mkdir -p $(2)
	@{ python3 scripts/spare_report.py --def $(1) --reference $(DROPIN_FLOW)/2_place.def --chains $(DROPIN_FLOW)/scan_chains.txt \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(LP_NETLIST) \
	   $(DROPIN_REPORT_OPTIONS) --out $(2) 2>&1; echo $$? > $(2)/status; } | tee $(2)/report.log
endef

dropin-spare-report-placed:
	@echo "== spare report on $(DROPIN_FLOW)/2_place.def"
	$(call spare_inputs,$(DROPIN_FLOW)/2_place.def $(DROPIN_FLOW)/scan_chains.txt $(LP_NETLIST))
	$(call dropin_report_run,$(DROPIN_FLOW)/2_place.def,$(DROPIN)/spare-report-placed)
	@exit $$(cat $(DROPIN)/spare-report-placed/status)

dropin-spare-report:
	@echo "== spare report on $(DROPIN_FLOW)/final.def against $(DROPIN_FLOW)/2_place.def"
	$(call spare_inputs,$(DROPIN_FLOW)/final.def $(DROPIN_FLOW)/2_place.def $(DROPIN_FLOW)/scan_chains.txt $(LP_NETLIST))
	$(call dropin_report_run,$(DROPIN_FLOW)/final.def,$(DROPIN)/spare-report)
	@exit $$(cat $(DROPIN)/spare-report/status)

# Show that the report fails when the spares pass 3% of the synthesized cells:
# the copy of the netlist leaves out its first 600 cells
.PHONY: dropin-spare-report-fails
dropin-spare-report-fails:
	@echo "== spare report with a netlist 600 cells short"
	$(call spare_inputs,$(DROPIN_FLOW)/2_place.def $(DROPIN_FLOW)/scan_chains.txt $(LP_NETLIST))
	@mkdir -p $(DROPIN)/spare-report-bad
	@awk '/_ASAP7_75t_[A-Z]+ / && dropped < 600 { dropped++; skip = 1 } skip { if (/;/) skip = 0; next } { print }' \
	  $(LP_NETLIST) > $(DROPIN)/spare-report-bad/short.v
	@{ python3 scripts/spare_report.py --def $(DROPIN_FLOW)/2_place.def --reference $(DROPIN_FLOW)/2_place.def --chains $(DROPIN_FLOW)/scan_chains.txt \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(DROPIN)/spare-report-bad/short.v \
	   $(DROPIN_REPORT_OPTIONS) --out $(DROPIN)/spare-report-bad 2>&1; echo $$? > $(DROPIN)/spare-report-bad/status; } > $(DROPIN)/spare-report-bad/report.log
	@grep "FAIL  share" $(DROPIN)/spare-report-bad/report.log \
	  && [ "$$(cat $(DROPIN)/spare-report-bad/status)" != 0 ] && echo "the report failed, as it must" \
	  || { echo "the report passed a netlist that leaves the spares over 3%"; exit 1; }

endif
