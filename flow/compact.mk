# Release 2.0, the compact derivative

# Release 1.4's function (the RTL with both ECOs' patches, synthesized at
# 900 MHz) laid out anew with spare cells in a smaller slot of the same shape
# (the plan's section "Compact derivative"). The netlist is 1.4's own file,
# built by 1.4's rule. The stages are 1.0's scripts in a make of their own,
# with the release's folder and settings; the other releases' rules and files
# are not touched.

# The inner makes of the other releases' stages leave these rules out
ifndef GRADE_INNER

COMPACT_FLOW := $(COMPACT)/flow
COMPACT_CONFIG := signoff/cmp_unit_compact.toml
COMPACT_POWER := signoff/cmp_unit_compact.power.toml
COMPACT_NETLIST := $(ECO2)/synth/cmp_unit.v
COMPACT_HANDOFF := $(BUILD)/handoff-2.0
COMPACT_PARASITICS := $(COMPACT)/signoff-parasitics/parasitics
COMPACT_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_compact
COMPACT_PIN_MAP := $(BUILD)/flow/1_floorplan.def

# Settings of the layout scripts for release 2.0, each with its reason
# FLOW_DIE_WIDTH, FLOW_DIE_HEIGHT: the slot, a 3:2 rectangle of 17,322 um2
# against the specification's 17,347, on whole rows and sites.
# FLOW_BANK_CHANNEL: the bank channels hold only the macros' pin escapes, their
# hold buffers and taps; their wires leave over the macros on M6.
# FLOW_TAG_CHANNEL: the tag channel keeps 1.x's width for the tag compare, the
# way select and its spare clusters.
# FLOW_PIN_MAP: each edge keeps 1.x's pin order, mapped from 1.0's floorplan.
# FLOW_SPARES, FLOW_SCAN_EN_ROOT_BUFFER, FLOW_CTS_KEEP_BARS: as release 1.3.
# FLOW_SPARES_FREE_GATE: a spare flop on the always-on branch, which 1.3 lacks,
# in the one cluster nearest that branch's registers, since it clocks while the
# unit idles and the idle ratio is a target.
# FLOW_SPARES_CHANNEL_REACH: a register in a bank channel or its mouths takes a
# cluster at the nearest allowed place when that brings it within reach; 1.3
# left 62 such registers up to 46.2 um from a spare.
# FLOW_SPARES_CHANNEL_CLEAR: the bank channels are hard blockages while the
# cells are legalized after global placement, so that no register stays where
# no spare can reach it; in the first layouts (runs 36 and 37) walker registers
# stood in bank channel 1 up to 36.9 um from a spare (review row 48).
# FLOW_ECO_SPARE_RINGS: the ECO stage legalizes its cells with the rings closed
# again, since 1.3's ECO stage put two hold buffers into spare rings.
COMPACT_FREE_GATE := u_free_gate.u_gate
COMPACT_SETTINGS := FLOW_DIE_WIDTH=161.19 FLOW_DIE_HEIGHT=107.46 FLOW_BANK_CHANNEL=9.72 FLOW_TAG_CHANNEL=16.416 \
  FLOW_PIN_MAP=$(COMPACT_PIN_MAP) FLOW_SPARES=1 FLOW_SCAN_EN_ROOT_BUFFER=1 FLOW_CTS_KEEP_BARS=1 \
  FLOW_SPARES_FREE_GATE=$(COMPACT_FREE_GATE) FLOW_SPARES_CHANNEL_REACH=1 FLOW_SPARES_CHANNEL_CLEAR=1 FLOW_ECO_SPARE_RINGS=1

# The outer make builds the netlist, since 1.4's rules are left out of the inner one.
COMPACT_MAKE = make --no-print-directory GRADE_INNER=1 SPARE_INNER=1 -o $(COMPACT_NETLIST) FLOW=$(COMPACT_FLOW) FLOW_NETLIST=$(COMPACT_NETLIST) \
  FLOW_SETTINGS='$(COMPACT_SETTINGS)' FLOW_FLOORPLAN_INPUTS=$(COMPACT_PIN_MAP) FLOW_PLACE_INPUTS=flow/spares.tcl \
  FLOW_ECO_INPUTS=flow/spares.tcl

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-eco compact-final compact-gds

# The netlist is 1.4's own file, built by 1.4's rule
compact-synth: $(COMPACT_NETLIST)

# Each stage of release 2.0, by the stage rules of 1.0 in the release's folder
compact-floorplan: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/1_floorplan.odb
compact-place: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/2_place.odb
compact-cts: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/3_cts.odb
compact-route: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/4_route.odb
compact-eco: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/5_eco.odb
compact-final: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/final.odb
compact-gds: $(COMPACT_NETLIST) $(COMPACT_PIN_MAP)
	@$(COMPACT_MAKE) $(COMPACT_FLOW)/cmp_unit.gds

$(COMPACT_FLOW)/final.odb $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/final.v $(COMPACT_FLOW)/scan_chains.txt: compact-final
$(COMPACT_FLOW)/cmp_unit.gds: compact-gds
$(COMPACT_FLOW)/1_floorplan.def $(COMPACT_FLOW)/1_floorplan.odb: compact-floorplan
$(COMPACT_FLOW)/2_place.def $(COMPACT_FLOW)/2_place.v: compact-place

.PHONY: compact-report compact-trial-route compact-picture compact-congestion-map compact-power-sources

# Placed timing in both modes at the slow corner, clocks ideal
compact-report: compact-place
	@$(COMPACT_MAKE) flow-report

# Global route of the placed block, judged before the clock tree
compact-trial-route: compact-place
	@$(COMPACT_MAKE) trial-route

# Bump feed points of the new slot, from its floorplan's grid
compact-power-sources: compact-floorplan
	@$(COMPACT_MAKE) power-sources POWER_SOURCES_FILE=$(COMPACT_POWER)

compact-picture: compact-place
	@$(COMPACT_MAKE) flow-picture

compact-congestion-map: compact-place
	@$(COMPACT_MAKE) congestion-map

.PHONY: compact-flow-check compact-flow-check-fails compact-early compact-equiv-placed compact-tree-step \
  compact-clock-tree-report compact-clock-trace compact-hold-census compact-scan-enable-paths compact-picture-routed

# Floorplan check of the placed release, against the slot's own outline and utilization
COMPACT_CHECK_SETTINGS := CHECK_DIE_WIDTH=161.19 CHECK_DIE_HEIGHT=107.46 CHECK_UTILIZATION_TARGET=64.0 CHECK_LEAST_CHANNEL=9.72
compact-flow-check: compact-place
	@$(COMPACT_MAKE) flow-check CHECK_SETTINGS='$(COMPACT_CHECK_SETTINGS)'

# Show that the check fails on 1.0's floorplan given as the compact one
compact-flow-check-fails: compact-place
	@echo "== compact floorplan check on a bad input"
	@$(COMPACT_CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(BUILD)/flow/1_floorplan.def CHECK_PLACED_DEF=$(COMPACT_FLOW)/2_place.def \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(COMPACT_FLOW)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^check: FAIL" $(COMPACT_FLOW)/check_floorplan_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^check: FAIL  utilization" $(COMPACT_FLOW)/check_floorplan_bad.log; then \
	    echo "the check failed, as it must"; else echo "the check passed a bad input"; exit 1; fi

# Constraints and taps of the placed release
compact-early: compact-place $(SIGNOFF_MACRO_VIEWS)
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/2_place.def --out $(COMPACT)/signoff-early

# Equivalence of the placed release, for CI
compact-equiv-placed: compact-place
	@make --no-print-directory equiv-compact COMPACT_EQUIV_NETLIST=$(COMPACT_FLOW)/2_place.v

# Reports of the placed and routed release
compact-tree-step: compact-place
	@$(COMPACT_MAKE) tree-step
compact-clock-trace:
	@$(COMPACT_MAKE) clock-trace TRACE_PARASITICS=$(COMPACT_PARASITICS)
compact-clock-tree-report:
	@$(COMPACT_MAKE) clock-tree-report
compact-hold-census:
	@$(COMPACT_MAKE) hold-census
compact-scan-enable-paths:
	@$(COMPACT_MAKE) scan-enable-paths
compact-picture-routed:
	@$(COMPACT_MAKE) flow-picture-routed

# Hand-off views of release 2.0, beside those of the other releases
COMPACT_VIEW_FILES = $(COMPACT_HANDOFF)/cmp_unit.gds $(COMPACT_HANDOFF)/cmp_unit.lef $(COMPACT_HANDOFF)/cmp_unit.v \
  $(COMPACT_HANDOFF)/cmp_unit_func.sdc $(COMPACT_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(COMPACT_HANDOFF)/cmp_unit_$(corner).lib $(COMPACT_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: compact-views compact-handoff compact-ir-map compact-bench compact-own-checks compact-views-check \
  compact-views-check-fails signoff-2.0

compact-views: $(COMPACT_VIEW_FILES)
compact-handoff: compact-views compact-ir-map

$(COMPACT_FLOW)/parasitics.sum: $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/cmp_unit.gds $(COMPACT_CONFIG) FORCE
	$(content_stamp)

$(COMPACT_PARASITICS)/SS.spef $(COMPACT_PARASITICS)/TT.spef $(COMPACT_PARASITICS)/FF.spef &: $(COMPACT_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 2.0 sign-off extraction"
	signoff run $(COMPACT_CONFIG) --only parasitics --out $(COMPACT)/signoff-parasitics

$(COMPACT_FLOW)/views.sum: $(COMPACT_FLOW)/final.odb $(COMPACT_PARASITICS)/SS.spef $(COMPACT_PARASITICS)/TT.spef \
  $(COMPACT_PARASITICS)/FF.spef $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) FORCE
	$(content_stamp)

# Run one session of the views script on release 2.0
# $(1) step: a mode, or a corner alone
define compact_views
	@echo "== release 2.0 views $(1)"
	@mkdir -p $(COMPACT_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(COMPACT_HANDOFF) VIEW_PARASITICS=$(COMPACT_PARASITICS) FLOW_RESULTS=$(COMPACT_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) flow/views.tcl > $(COMPACT_FLOW)/views_$(1).log 2>&1 || { tail -20 $(COMPACT_FLOW)/views_$(1).log; exit 1; }
endef

$(COMPACT_HANDOFF)/cmp_unit_func.sdc $(COMPACT_HANDOFF)/cmp_unit.v $(COMPACT_HANDOFF)/cmp_unit.lef &: $(COMPACT_FLOW)/views.sum
	$(call compact_views,func)

$(COMPACT_HANDOFF)/cmp_unit_shift.sdc: $(COMPACT_FLOW)/views.sum
	$(call compact_views,shift)

$(COMPACT_HANDOFF)/cmp_unit_%.lib $(COMPACT_HANDOFF)/cmp_unit_%.spef: $(COMPACT_FLOW)/views.sum $(COMPACT_HANDOFF)/cmp_unit_func.sdc
	$(call compact_views,$*)

$(COMPACT_HANDOFF)/cmp_unit.gds: $(COMPACT_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 2.0; alone, this runs the power and IR checks
compact-ir-map: $(COMPACT_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 2.0 IR map"
	signoff run $(COMPACT_CONFIG) --only power,ir --out $(COMPACT)/signoff-ir
	python3 flow/ir_map.py $(COMPACT)/signoff-ir/ir $(COMPACT_HANDOFF)

# The testbench and design checks of the release's configuration
compact-bench: $(ECO2_SRC)/patched
	signoff run $(COMPACT_CONFIG) --only lock,design,bench --out $(COMPACT)/signoff-bench

# The project's own checks on the layout of release 2.0
# The spare cells of the placed layout count in the utilization at the start of
# placement, whose target is the slot's, and the four-state reset check
# simulates the final netlist, which holds the spare flops.
COMPACT_OWN_VARS = OWN=$(COMPACT)/checks-own OWN_FLOW=$(COMPACT_FLOW) OWN_LAYOUT=$(COMPACT_FLOW)/final \
  OWN_SPEF=$(COMPACT_FLOW)/5_eco.spef OWN_FLOORPLAN=$(COMPACT_FLOW)/1_floorplan.def OWN_SYNTH=$(COMPACT_NETLIST) \
  OWN_RTL='$(ECO2_RTL_FILES)' OWN_BENCH='$(ECO2_SRC)/tb/cmp_tb_pkg.sv $(ECO2_SRC)/tb/cmp_unit_tb.sv' \
  OWN_SPARE_DEF=$(COMPACT_FLOW)/2_place.def OWN_XPROP_NETLIST=$(COMPACT_FLOW)/final.v OWN_UTILIZATION_TARGET=64.0

compact-own-checks: $(ECO2_SRC)/patched
	@make --no-print-directory own-checks $(COMPACT_OWN_VARS)

# The views check on release 2.0; its abstract is new, so no reference is compared
compact-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(COMPACT_HANDOFF) VIEWS_SIGNOFF=$(COMPACT_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(COMPACT_FLOW)/scan_chains.txt VIEWS_CHECK=$(COMPACT)/views-check

compact-views-check-fails:
	@make --no-print-directory views-check-fails VIEWS_HANDOFF=$(COMPACT_HANDOFF) VIEWS_SIGNOFF=$(COMPACT_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(COMPACT_FLOW)/scan_chains.txt VIEWS_CHECK=$(COMPACT)/views-check

# Rebuild release 2.0 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, the views check and the two-step equivalence
signoff-2.0: compact-gds compact-final compact-views $(SIGNOFF_MACRO_VIEWS) $(COMPACT_NETLIST)
	@rm -f $(COMPACT)/signoff.failed
	@echo "== release 2.0 sign-off"
	@signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF_OUT) || touch $(COMPACT)/signoff.failed
	@echo "== release 2.0 IR map"
	@python3 flow/ir_map.py $(COMPACT_SIGNOFF_OUT)/ir $(COMPACT_HANDOFF) || touch $(COMPACT)/signoff.failed
	@scripts/run_checks.sh compact-own-checks compact-spare-report-placed compact-spare-report compact-views-check \
	  equiv-compact || touch $(COMPACT)/signoff.failed
	@test ! -f $(COMPACT)/signoff.failed || { echo "make signoff-2.0: a check failed"; exit 1; }

# make handoff builds the views of every release
handoff: compact-handoff

# Spare cell report of release 2.0 on the placed and final layouts
# Beyond 1.3's checks, the report holds the always-on branch's flop to its
# registers, a register in a channel to the limit unless no allowed place is
# within it, and the rings clear of logic.
COMPACT_REPORT_CHAINS := $(COMPACT_FLOW)/scan_chains.txt
COMPACT_REPORT_OPTIONS := --free-gate $(COMPACT_FREE_GATE) --channel-reach --clear-rings

.PHONY: compact-spare-report-placed compact-spare-report compact-spare-cells-picture

# Run the report
# $(1) checked DEF, $(2) output folder
define compact_report_run
	@mkdir -p $(2)
	@{ python3 scripts/spare_report.py --def $(1) --reference $(COMPACT_FLOW)/2_place.def --chains $(COMPACT_REPORT_CHAINS) \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(COMPACT_NETLIST) \
	   $(COMPACT_REPORT_OPTIONS) --out $(2) 2>&1; echo $$? > $(2)/status; } | tee $(2)/report.log
endef

compact-spare-report-placed:
	@echo "== spare report on $(COMPACT_FLOW)/2_place.def"
	$(call spare_inputs,$(COMPACT_FLOW)/2_place.def $(COMPACT_REPORT_CHAINS) $(COMPACT_NETLIST))
	$(call compact_report_run,$(COMPACT_FLOW)/2_place.def,$(COMPACT)/spare-report-placed)
	@exit $$(cat $(COMPACT)/spare-report-placed/status)

compact-spare-report:
	@echo "== spare report on $(COMPACT_FLOW)/final.def against $(COMPACT_FLOW)/2_place.def"
	$(call spare_inputs,$(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/2_place.def $(COMPACT_REPORT_CHAINS) $(COMPACT_NETLIST))
	$(call compact_report_run,$(COMPACT_FLOW)/final.def,$(COMPACT)/spare-report)
	@exit $$(cat $(COMPACT)/spare-report/status)

# Break each of 2.0's own spare checks in a copy of the final layout, and look
# for the finding that names the change: the always-on flop taken off its branch,
# a far flop put on it, a register moved into a channel where a cluster could
# have served it, and a logic cell moved into a ring
COMPACT_REPORT_BAD_SOURCE ?= $(COMPACT_FLOW)/final.def
COMPACT_REPORT_BAD := $(COMPACT)/spare-report-bad

.PHONY: compact-spare-report-fails

compact-spare-report-fails:
	@echo "== spare report on bad copies of $(COMPACT_REPORT_BAD_SOURCE)"
	$(call spare_inputs,$(COMPACT_REPORT_BAD_SOURCE) $(COMPACT_FLOW)/2_place.def $(COMPACT_REPORT_CHAINS) $(COMPACT_NETLIST))
	@rm -rf $(COMPACT_REPORT_BAD)
	@mkdir -p $(COMPACT_REPORT_BAD)
	@python3 scripts/spare_report_bad.py unfree $(COMPACT_REPORT_BAD_SOURCE) $(COMPACT_REPORT_BAD)/unfree.def $(COMPACT_REPORT_BAD)/unfree.edit
	@python3 scripts/spare_report_bad.py idle $(COMPACT_REPORT_BAD_SOURCE) $(COMPACT_REPORT_BAD)/idle.def $(COMPACT_REPORT_BAD)/idle.edit
	@python3 scripts/spare_report_bad.py strand $(COMPACT_REPORT_BAD_SOURCE) $(COMPACT_REPORT_BAD)/strand.def $(COMPACT_REPORT_BAD)/strand.edit \
	  $(SPARE_REPORT_LEF_DIR) flow/spares.tcl
	@python3 scripts/spare_report_bad.py ring $(COMPACT_REPORT_BAD_SOURCE) $(COMPACT_REPORT_BAD)/ring.def $(COMPACT_REPORT_BAD)/ring.edit
	$(call compact_report_run,$(COMPACT_REPORT_BAD)/unfree.def,$(COMPACT_REPORT_BAD)/unfree)
	$(call compact_report_run,$(COMPACT_REPORT_BAD)/idle.def,$(COMPACT_REPORT_BAD)/idle)
	$(call compact_report_run,$(COMPACT_REPORT_BAD)/strand.def,$(COMPACT_REPORT_BAD)/strand)
	$(call compact_report_run,$(COMPACT_REPORT_BAD)/ring.def,$(COMPACT_REPORT_BAD)/ring)
	@for bad in unfree idle strand ring; do \
	  if [ "$$(cat $(COMPACT_REPORT_BAD)/$$bad/status)" = 0 ]; then echo "the report passed the $$bad copy"; exit 1; fi; done
	@grep -qF "spares: FAIL  free: no spare flop is on the branch of $(COMPACT_FREE_GATE)," $(COMPACT_REPORT_BAD)/unfree/report.log \
	  || { echo "the report failed, but not on the always-on branch left without $$(cat $(COMPACT_REPORT_BAD)/unfree.edit)"; exit 1; }
	@grep -qF "spares: FAIL  free: $$(cat $(COMPACT_REPORT_BAD)/idle.edit) is on the branch of $(COMPACT_FREE_GATE), which runs at idle" \
	  $(COMPACT_REPORT_BAD)/idle/report.log \
	  || { echo "the report failed, but not on the far flop $$(cat $(COMPACT_REPORT_BAD)/idle.edit) on the always-on branch"; exit 1; }
	@grep -qF "spares: FAIL  channel: $$(cat $(COMPACT_REPORT_BAD)/strand.edit) (" $(COMPACT_REPORT_BAD)/strand/report.log \
	  || { echo "the report failed, but not on the register $$(cat $(COMPACT_REPORT_BAD)/strand.edit) moved into a channel"; exit 1; }
	@grep -qF "spares: FAIL  ring: $$(cat $(COMPACT_REPORT_BAD)/ring.edit) (" $(COMPACT_REPORT_BAD)/ring/report.log \
	  || { echo "the report failed, but not on the logic cell $$(cat $(COMPACT_REPORT_BAD)/ring.edit) in a ring"; exit 1; }
	@echo "the report failed on all four bad copies, as it must"

compact-spare-cells-picture:
	@echo "== release 2.0 spare picture"
	$(call spare_inputs,$(COMPACT_FLOW)/final.def)
	@klayout -zz -r flow/picture_spare.py -rd def_file=$(COMPACT_FLOW)/final.def -rd lef_dir=$(SPARE_REPORT_LEF_DIR) \
	  -rd png=$(COMPACT_FLOW)/spares.png > $(COMPACT_FLOW)/picture_spare.log 2>&1 || { tail -20 $(COMPACT_FLOW)/picture_spare.log; exit 1; }
	@grep "^picture:" $(COMPACT_FLOW)/picture_spare.log

endif
