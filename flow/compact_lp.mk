# Release 2.1, the compact derivative with its power recovered

# Release 2.0's function, slot, pins and grid (the plan's section "Power
# recovery"). Synthesis gates the register groups that the RTL loads under an
# enable, and the layout is new from placement on. The stages are 1.0's
# scripts in a make of their own, with the release's folder and settings.

ifndef GRADE_INNER

LP_FLOW := $(LP)/flow
LP_CONFIG := signoff/cmp_unit_compact_lp.toml
LP_NETLIST := $(LP)/synth/cmp_unit.v
LP_HANDOFF := $(BUILD)/handoff-2.1
LP_PARASITICS := $(LP)/signoff-parasitics/parasitics
LP_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_compact_lp

# Settings of the layout scripts for release 2.1, each with its reason
# COMPACT_SETTINGS: release 2.0's slot, channels, pin map and spare rules.
# FLOW_STAGING_BANK_GAP: the odd staging macro stands one track pitch further
# from its bank column, whose M4 obstruction came within 0.066 um of the
# macro's supply stripes in 2.0 (the router's 88 uncounted spacing findings).
# FLOW_SCAN_GATES: the clock gates that synthesis adds have their test enable
# tied low. The scan enable tree takes every gate's test enable at placement,
# and this moves them to scan_en at the floorplan already, so that the tie cell
# goes rather than stay on an empty net.
# FLOW_CTS_FLAVOUR: the tree is built of RVT buffers. With the register gates
# the tree is deeper (615 buffers against 2.0's 323 in run 43), and in LVT its
# leakage alone was 0.05 mW, most of what the stopped tree draws at idle.
# FLOW_ROUTE_SETUP_MARGIN: repair on global routes keeps 35 ps of setup in
# hand at SS, the block's 30 ps margin and 5 ps for the detailed wires. This
# repair and the one after the tree change only the paths under their margin
# (PNR_LP_REPAIR): in 2.0 the repair on global routes resized 1,380 cells on
# paths that met, 1,170 of them to SLVT, and in run 45 the one after the RVT
# tree took 610 cells to SLVT with 17.9 ps in hand against its 10 ps.
# FLOW_PORT_BUFFER_CELL: the port buffers are HB1xp67 delay cells. The inputs
# toggle on every other cycle while the unit idles, and in run 46 the BUFx2
# port buffers drew 0.15 of the standard cells' 0.46 mW at idle.
# FLOW_ECO_SLVT_BACK: the ECO stage takes each SLVT cell back to LVT where the
# block keeps 35 ps of setup on extracted wires. Run 48's 6 SLVT cells came
# from the repair on global routes, and its worst setup stayed +49 ps with all
# six in LVT (review row 56).
# FLOW_ROUTE_RECOVER_POWER, FLOW_ROUTE_RECOVER_MARGIN: the slack above that
# margin goes back for power, which returns most of the LVT cells that
# synthesis chose to RVT.
LP_SETTINGS := $(COMPACT_SETTINGS) FLOW_STAGING_BANK_GAP=0.024 FLOW_SCAN_GATES=1 FLOW_CTS_FLAVOUR=R FLOW_PORT_BUFFER_CELL=HB1xp67_ASAP7_75t_R \
  FLOW_ROUTE_SETUP_MARGIN=35 FLOW_ROUTE_RECOVER_POWER=100 FLOW_ROUTE_RECOVER_MARGIN=35 FLOW_ECO_SLVT_BACK=35 \
  PNR_CTS_REPAIR_OPTIONS='$(PNR_LP_REPAIR)' PNR_ROUTE_REPAIR_OPTIONS='$(PNR_LP_REPAIR)'

# The outer make builds the netlist
LP_MAKE = make --no-print-directory GRADE_INNER=1 SPARE_INNER=1 -o $(LP_NETLIST) FLOW=$(LP_FLOW) FLOW_NETLIST=$(LP_NETLIST) \
  FLOW_SETTINGS="$(LP_SETTINGS)" FLOW_FLOORPLAN_INPUTS=$(COMPACT_PIN_MAP) FLOW_PLACE_INPUTS=flow/spares.tcl \
  FLOW_ECO_INPUTS=flow/spares.tcl

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco lp-final lp-gds

lp-synth: $(LP_NETLIST)

# Each stage of release 2.1, by the stage rules of 1.0 in the release's folder
lp-floorplan: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/1_floorplan.odb
lp-place: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/2_place.odb
lp-cts: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/3_cts.odb
lp-route: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/4_route.odb
lp-eco: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/5_eco.odb
lp-final: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/final.odb
lp-gds: $(LP_NETLIST) $(COMPACT_PIN_MAP)
	@$(LP_MAKE) $(LP_FLOW)/cmp_unit.gds

$(LP_FLOW)/final.odb $(LP_FLOW)/final.def $(LP_FLOW)/final.v $(LP_FLOW)/scan_chains.txt: lp-final
$(LP_FLOW)/cmp_unit.gds: lp-gds
$(LP_FLOW)/1_floorplan.def $(LP_FLOW)/1_floorplan.odb: lp-floorplan
$(LP_FLOW)/2_place.def $(LP_FLOW)/2_place.v: lp-place
$(LP_FLOW)/3_cts.def $(LP_FLOW)/3_cts.v: lp-cts

.PHONY: lp-report lp-trial-route lp-picture lp-congestion-map lp-flow-check lp-flow-check-fails lp-early lp-equiv-placed \
  lp-tree-step lp-clock-tree-report lp-clock-trace lp-hold-census lp-scan-enable-paths lp-picture-routed

lp-report: lp-place
	@$(LP_MAKE) flow-report
lp-trial-route: lp-place
	@$(LP_MAKE) trial-route
lp-picture: lp-place
	@$(LP_MAKE) flow-picture
lp-congestion-map: lp-place
	@$(LP_MAKE) congestion-map

# Floorplan check of the placed release, against the slot's own outline
# The smaller netlist starts at 63% in 2.0's slot (the plan's section "Power
# recovery"), and the odd staging macro stands 0.066 um from its bank.
LP_CHECK_SETTINGS := CHECK_DIE_WIDTH=161.19 CHECK_DIE_HEIGHT=107.46 CHECK_UTILIZATION_TARGET=63.0 CHECK_LEAST_CHANNEL=9.72 \
  CHECK_BESIDE_TOLERANCE=0.1
lp-flow-check: lp-place
	@$(LP_MAKE) flow-check CHECK_SETTINGS='$(LP_CHECK_SETTINGS)'

# Show that the check fails on 1.0's floorplan given as 2.1's, and on a copy of
# the placed layout with a clock gate's test enable on a spare tie cell
lp-flow-check-fails: lp-place
	@echo "== release 2.1 floorplan check on bad inputs"
	@$(LP_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(BUILD)/flow/1_floorplan.def CHECK_PLACED_DEF=$(LP_FLOW)/2_place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LP_FLOW)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(LP_FLOW)/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  utilization" $(LP_FLOW)/check_floorplan_bad.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi
	@python3 scripts/move_pin_bad.py $(LP_FLOW)/2_place.def 'clockgate$$_1' SE spare_c00_low $(LP_FLOW)/2_place_bad_gate.def
	@$(LP_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(LP_FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(LP_FLOW)/2_place_bad_gate.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LP_FLOW)/check_floorplan_bad_gate.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(LP_FLOW)/check_floorplan_bad_gate.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  scan_enable" $(LP_FLOW)/check_floorplan_bad_gate.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Constraints and taps of the placed release
lp-early: lp-place $(SIGNOFF_MACRO_VIEWS)
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/2_place.def --out $(LP)/signoff-early

# Equivalence of the placed release, for CI
lp-equiv-placed: lp-place
	@make --no-print-directory equiv-lp LP_EQUIV_NETLIST=$(LP_FLOW)/2_place.v

lp-tree-step: lp-place
	@$(LP_MAKE) tree-step
lp-clock-trace:
	@$(LP_MAKE) clock-trace TRACE_PARASITICS=$(LP_PARASITICS)
lp-clock-tree-report:
	@$(LP_MAKE) clock-tree-report
lp-hold-census:
	@$(LP_MAKE) hold-census
lp-scan-enable-paths:
	@$(LP_MAKE) scan-enable-paths
lp-picture-routed:
	@$(LP_MAKE) flow-picture-routed

# Hand-off views of release 2.1
LP_VIEW_FILES = $(LP_HANDOFF)/cmp_unit.gds $(LP_HANDOFF)/cmp_unit.lef $(LP_HANDOFF)/cmp_unit.v \
  $(LP_HANDOFF)/cmp_unit_func.sdc $(LP_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(LP_HANDOFF)/cmp_unit_$(corner).lib $(LP_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: lp-views lp-handoff lp-ir-map lp-bench lp-own-checks lp-views-check lp-views-check-fails signoff-2.1

lp-views: $(LP_VIEW_FILES)
lp-handoff: lp-views lp-ir-map

$(LP_FLOW)/parasitics.sum: $(LP_FLOW)/final.def $(LP_FLOW)/cmp_unit.gds $(LP_CONFIG) FORCE
	$(content_stamp)

$(LP_PARASITICS)/SS.spef $(LP_PARASITICS)/TT.spef $(LP_PARASITICS)/FF.spef &: $(LP_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 2.1 sign-off extraction"
	signoff run $(LP_CONFIG) --only parasitics --out $(LP)/signoff-parasitics

$(LP_FLOW)/views.sum: $(LP_FLOW)/final.odb $(LP_PARASITICS)/SS.spef $(LP_PARASITICS)/TT.spef \
  $(LP_PARASITICS)/FF.spef $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) \
  flow/compact_lp.mk FORCE
	$(content_stamp)

# The abstract reserves 2.0's implant layers, SLVT among them, so that 2.1
# drops into 2.0's slot with the same abstract although it has no SLVT cell.
LP_VIEW_IMPLANTS := LVTN LVTP RVTN RVTP SLVTN SLVTP

# Run one session of the views script on release 2.1
# $(1) step: a mode, or a corner alone
define lp_views
	@echo "== release 2.1 views $(1)"
	@mkdir -p $(LP_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(LP_HANDOFF) VIEW_PARASITICS=$(LP_PARASITICS) FLOW_RESULTS=$(LP_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  VIEW_IMPLANT_LAYERS='$(LP_VIEW_IMPLANTS)' \
	  $(PNR) flow/views.tcl > $(LP_FLOW)/views_$(1).log 2>&1 || { tail -20 $(LP_FLOW)/views_$(1).log; exit 1; }
endef

$(LP_HANDOFF)/cmp_unit_func.sdc $(LP_HANDOFF)/cmp_unit.v $(LP_HANDOFF)/cmp_unit.lef &: $(LP_FLOW)/views.sum
	$(call lp_views,func)

$(LP_HANDOFF)/cmp_unit_shift.sdc: $(LP_FLOW)/views.sum
	$(call lp_views,shift)

$(LP_HANDOFF)/cmp_unit_%.lib $(LP_HANDOFF)/cmp_unit_%.spef: $(LP_FLOW)/views.sum $(LP_HANDOFF)/cmp_unit_func.sdc
	$(call lp_views,$*)

$(LP_HANDOFF)/cmp_unit.gds: $(LP_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 2.1; alone, this runs the power and IR checks
lp-ir-map: $(LP_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 2.1 IR map"
	signoff run $(LP_CONFIG) --only power,ir --out $(LP)/signoff-ir
	python3 flow/ir_map.py $(LP)/signoff-ir/ir $(LP_HANDOFF)

# The configuration's lock, design and testbench checks
lp-bench: $(ECO2_SRC)/patched
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(LP)/signoff-bench

# The project's own checks on the layout of release 2.1
# Beyond 2.0's, the standard cells' leakage at SS is held to 1.4's 0.077 mW and
# their idle power to 1.4's 0.466 mW, and each SLVT cell is listed.
LP_OWN_VARS = OWN=$(LP)/checks-own OWN_FLOW=$(LP_FLOW) OWN_LAYOUT=$(LP_FLOW)/final \
  OWN_SPEF=$(LP_FLOW)/5_eco.spef OWN_FLOORPLAN=$(LP_FLOW)/1_floorplan.def OWN_SYNTH=$(LP_NETLIST) \
  OWN_RTL='$(ECO2_RTL_FILES)' OWN_BENCH='$(ECO2_SRC)/tb/cmp_tb_pkg.sv $(ECO2_SRC)/tb/cmp_unit_tb.sv' \
  OWN_SPARE_DEF=$(LP_FLOW)/2_place.def OWN_XPROP_NETLIST=$(LP_FLOW)/final.v OWN_UTILIZATION_TARGET=63.0 \
  OWN_IDLE_LIMIT_MW=0.466 OWN_LEAKAGE_LIMIT_MW=0.077 OWN_SLVT_LIST=1

lp-own-checks: $(ECO2_SRC)/patched
	@make --no-print-directory own-checks $(LP_OWN_VARS)

# Show that each own check fails on its bad input, the idle and leakage limits included
.PHONY: lp-own-checks-fails
lp-own-checks-fails: $(ECO2_SRC)/patched
	@make --no-print-directory own-checks-fails $(LP_OWN_VARS)

# The views check on release 2.1, with its abstract compared to 2.0's
lp-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(LP_HANDOFF) VIEWS_SIGNOFF=$(LP_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(LP_FLOW)/scan_chains.txt VIEWS_CHECK=$(LP)/views-check VIEWS_LEF_REFERENCE=$(COMPACT_HANDOFF)/cmp_unit.lef

lp-views-check-fails:
	@make --no-print-directory views-check-fails VIEWS_HANDOFF=$(LP_HANDOFF) VIEWS_SIGNOFF=$(LP_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(LP_FLOW)/scan_chains.txt VIEWS_CHECK=$(LP)/views-check VIEWS_LEF_REFERENCE=$(COMPACT_HANDOFF)/cmp_unit.lef

# Power breakdown of release 2.1, and the table against 2.0
lp-power-breakdown: $(ECO2_SRC)/patched $(LP_FLOW)/final.def $(LP_PARASITICS)/SS.spef
	@echo "== power breakdown of release 2.1"
	$(call breakdown_release,$(LP_OWN_VARS),$(LP_FLOW)/final.def,$(LP_PARASITICS)/SS.spef,$(LP)/checks-own,$(LP)/breakdown)
	python3 scripts/power_breakdown.py --release 2.0 $(COMPACT)/breakdown/peak.tsv $(COMPACT)/breakdown/idle.tsv \
	  --release 2.1 $(LP)/breakdown/peak.tsv $(LP)/breakdown/idle.tsv --out $(LP)/breakdown/table.rst

# Rebuild release 2.1 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, the views check and the three-step
# equivalence, the last in a folder of its own so that 2.1 can take a lane
# apart from 1.4 and 2.0
signoff-2.1: lp-gds lp-final lp-views $(SIGNOFF_MACRO_VIEWS) $(LP_NETLIST)
	@rm -f $(LP)/signoff.failed
	@echo "== release 2.1 sign-off"
	@signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(LP_SIGNOFF_OUT) || touch $(LP)/signoff.failed
	@echo "== release 2.1 IR map"
	@python3 flow/ir_map.py $(LP_SIGNOFF_OUT)/ir $(LP_HANDOFF) || touch $(LP)/signoff.failed
	@scripts/run_checks.sh lp-own-checks lp-spare-report-placed lp-spare-report lp-views-check \
	  lp-equiv || touch $(LP)/signoff.failed
	@test ! -f $(LP)/signoff.failed || { echo "make signoff-2.1: a check failed"; exit 1; }

handoff: lp-handoff

.PHONY: lp-equiv
lp-equiv:
	@make --no-print-directory equiv-lp EQUIV_ROOT=$(realpath $(BUILD))/equiv-2.1

# Spare cell report of release 2.1, with 2.0's checks
# The register gates that synthesis adds stand inside the branches of the
# RTL's four gates, so their registers count for the branch in front of them:
# a spare flop on that branch reaches a gated group's clock by one wire to its
# gate's output, or its enable through a spare gate on its data input.
# The smaller netlist leaves the spares near the top of the 1 to 3% range,
# so the report holds them to it (review row 54).
LP_REPORT_OPTIONS := $(COMPACT_REPORT_OPTIONS) --through-gates '^clockgate' --share-range 1 3

.PHONY: lp-spare-report-placed lp-spare-report

define lp_report_run
	@mkdir -p $(2)
	@{ python3 scripts/spare_report.py --def $(1) --reference $(LP_FLOW)/2_place.def --chains $(LP_FLOW)/scan_chains.txt \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(LP_NETLIST) \
	   $(LP_REPORT_OPTIONS) --out $(2) 2>&1; echo $$? > $(2)/status; } | tee $(2)/report.log
endef

lp-spare-report-placed:
	@echo "== spare report on $(LP_FLOW)/2_place.def"
	$(call spare_inputs,$(LP_FLOW)/2_place.def $(LP_FLOW)/scan_chains.txt $(LP_NETLIST))
	$(call lp_report_run,$(LP_FLOW)/2_place.def,$(LP)/spare-report-placed)
	@exit $$(cat $(LP)/spare-report-placed/status)

lp-spare-report:
	@echo "== spare report on $(LP_FLOW)/final.def against $(LP_FLOW)/2_place.def"
	$(call spare_inputs,$(LP_FLOW)/final.def $(LP_FLOW)/2_place.def $(LP_FLOW)/scan_chains.txt $(LP_NETLIST))
	$(call lp_report_run,$(LP_FLOW)/final.def,$(LP)/spare-report)
	@exit $$(cat $(LP)/spare-report/status)

# Show that the report fails when the spares pass 3% of the synthesized cells:
# the copy of the netlist leaves out its first 600 cells
.PHONY: lp-spare-report-fails
lp-spare-report-fails:
	@echo "== spare report with a netlist 600 cells short"
	$(call spare_inputs,$(LP_FLOW)/2_place.def $(LP_FLOW)/scan_chains.txt $(LP_NETLIST))
	@mkdir -p $(LP)/spare-report-bad
	@awk '/_ASAP7_75t_[A-Z]+ / && dropped < 600 { dropped++; skip = 1 } skip { if (/;/) skip = 0; next } { print }' \
	  $(LP_NETLIST) > $(LP)/spare-report-bad/short.v
	@{ python3 scripts/spare_report.py --def $(LP_FLOW)/2_place.def --reference $(LP_FLOW)/2_place.def --chains $(LP_FLOW)/scan_chains.txt \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(LP)/spare-report-bad/short.v \
	   $(LP_REPORT_OPTIONS) --out $(LP)/spare-report-bad 2>&1; echo $$? > $(LP)/spare-report-bad/status; } > $(LP)/spare-report-bad/report.log
	@grep "FAIL  share" $(LP)/spare-report-bad/report.log \
	  && [ "$$(cat $(LP)/spare-report-bad/status)" != 0 ] && echo "the report failed, as it must" \
	  || { echo "the report passed a netlist that leaves the spares over 3%"; exit 1; }

endif
