# Release 1.3, release 1.1 laid out anew with spare cells

# Release 1.1's synthesized netlist (its patched RTL through the same script at
# 1.111 ns) is laid out anew in its own build folder, by 1.0's floorplan script
# (outline, macro places, pins copied from 1.0's floorplan, power grid) and 1.0's
# stage scripts, with clusters of spare cells added after global placement for
# metal-only fixes (the plan's section "Spare cells"). The stages run in a make
# of their own with the release's folder and settings; the other releases' rules
# and files are not touched.

SPARE_FLOW := $(SPARE)/flow
SPARE_CONFIG := signoff/cmp_unit_spare.toml
SPARE_NETLIST := $(ECO1)/synth/cmp_unit.v
SPARE_HANDOFF := $(BUILD)/handoff-1.3
SPARE_PARASITICS := $(SPARE)/signoff-parasitics/parasitics
SPARE_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_spare
SPARE_PIN_SOURCE := $(BUILD)/flow/1_floorplan.def

# Settings of the layout scripts for release 1.3, each with its reason
# FLOW_SPARES: the spare clusters, created after global placement (flow/spares.tcl).
# FLOW_PIN_SOURCE: the pins are copied from 1.0's floorplan, which 1.1 kept, so
# that the release fits 1.1's slot; the pin placer would weigh the new netlist.
# FLOW_SCAN_EN_ROOT_BUFFER: a buffer between the scan enable port and its tree,
# which sign-off's port buffer check asks for (the grade's run 21 met the tree
# with no buffer).
# FLOW_CTS_KEEP_BARS: SLVT freed after the tree keeps the other bars, so that no
# scan flop, spare or functional, is swapped to SLVT (the grade's run 19).
SPARE_SETTINGS := FLOW_SPARES=1 FLOW_PIN_SOURCE=$(SPARE_PIN_SOURCE) FLOW_SCAN_EN_ROOT_BUFFER=1 FLOW_CTS_KEEP_BARS=1

SPARE_MAKE = make --no-print-directory SPARE_INNER=1 GRADE_INNER=1 FLOW=$(SPARE_FLOW) FLOW_NETLIST=$(SPARE_NETLIST) \
  FLOW_SETTINGS='$(SPARE_SETTINGS)' FLOW_FLOORPLAN_INPUTS=$(SPARE_PIN_SOURCE) FLOW_PLACE_INPUTS=flow/spares.tcl

# Leave the release's own rules out of the make that runs its stages
ifndef SPARE_INNER

.PHONY: spare-synth spare-floorplan spare-place spare-cts spare-route spare-eco spare-final spare-gds

# The netlist is 1.1's own file, built by 1.1's rule
spare-synth: $(SPARE_NETLIST)

# Each stage of release 1.3, by the stage rules of 1.0 in the release's folder
spare-floorplan: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/1_floorplan.odb
spare-place: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/2_place.odb
spare-cts: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/3_cts.odb
spare-route: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/4_route.odb
spare-eco: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/5_eco.odb
spare-final: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/final.odb
spare-gds: $(SPARE_NETLIST) $(SPARE_PIN_SOURCE)
	@$(SPARE_MAKE) $(SPARE_FLOW)/cmp_unit.gds

$(SPARE_FLOW)/final.odb $(SPARE_FLOW)/final.def $(SPARE_FLOW)/final.v $(SPARE_FLOW)/scan_chains.txt: spare-final
$(SPARE_FLOW)/cmp_unit.gds: spare-gds
$(SPARE_FLOW)/1_floorplan.def: spare-floorplan
$(SPARE_FLOW)/2_place.def $(SPARE_FLOW)/2_place.v: spare-place

.PHONY: spare-flow-check spare-early spare-equiv-placed spare-tree-step spare-clock-tree-report spare-hold-census \
  spare-scan-enable-paths spare-picture

# Floorplan check of the placed release
spare-flow-check: spare-place
	@$(SPARE_MAKE) flow-check

# Constraints and taps of the placed release
spare-early: spare-place $(SIGNOFF_MACRO_VIEWS)
	signoff run $(SPARE_CONFIG) --early $(SPARE_FLOW)/2_place.def --out $(SPARE)/signoff-early

# Equivalence of the placed release, for CI
spare-equiv-placed: spare-place
	@make --no-print-directory equiv-spare SPARE_EQUIV_NETLIST=$(SPARE_FLOW)/2_place.v

# Reports of the placed and routed release
spare-tree-step: spare-place
	@$(SPARE_MAKE) tree-step
spare-clock-tree-report:
	@$(SPARE_MAKE) clock-tree-report
spare-hold-census:
	@$(SPARE_MAKE) hold-census
spare-scan-enable-paths:
	@$(SPARE_MAKE) scan-enable-paths
spare-picture:
	@$(SPARE_MAKE) flow-picture-routed

# Hand-off views of release 1.3, beside those of the other releases
SPARE_VIEW_FILES = $(SPARE_HANDOFF)/cmp_unit.gds $(SPARE_HANDOFF)/cmp_unit.lef $(SPARE_HANDOFF)/cmp_unit.v \
  $(SPARE_HANDOFF)/cmp_unit_func.sdc $(SPARE_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(SPARE_HANDOFF)/cmp_unit_$(corner).lib $(SPARE_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: spare-views spare-handoff spare-ir-map spare-bench spare-own-checks spare-views-check spare-views-check-fails signoff-1.3

spare-views: $(SPARE_VIEW_FILES)
spare-handoff: spare-views spare-ir-map

$(SPARE_FLOW)/parasitics.sum: $(SPARE_FLOW)/final.def $(SPARE_FLOW)/cmp_unit.gds $(SPARE_CONFIG) FORCE
	$(content_stamp)

$(SPARE_PARASITICS)/SS.spef $(SPARE_PARASITICS)/TT.spef $(SPARE_PARASITICS)/FF.spef &: $(SPARE_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 1.3 sign-off extraction"
	signoff run $(SPARE_CONFIG) --only parasitics --out $(SPARE)/signoff-parasitics

$(SPARE_FLOW)/views.sum: $(SPARE_FLOW)/final.odb $(SPARE_PARASITICS)/SS.spef $(SPARE_PARASITICS)/TT.spef $(SPARE_PARASITICS)/FF.spef \
  $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) FORCE
	$(content_stamp)

# Run one session of the views script on release 1.3
# $(1) step: a mode, or a corner alone
define spare_views
	@echo "== release 1.3 views $(1)"
	@mkdir -p $(SPARE_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(SPARE_HANDOFF) VIEW_PARASITICS=$(SPARE_PARASITICS) FLOW_RESULTS=$(SPARE_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) flow/views.tcl > $(SPARE_FLOW)/views_$(1).log 2>&1 || { tail -20 $(SPARE_FLOW)/views_$(1).log; exit 1; }
endef

$(SPARE_HANDOFF)/cmp_unit_func.sdc $(SPARE_HANDOFF)/cmp_unit.v $(SPARE_HANDOFF)/cmp_unit.lef &: $(SPARE_FLOW)/views.sum
	$(call spare_views,func)

$(SPARE_HANDOFF)/cmp_unit_shift.sdc: $(SPARE_FLOW)/views.sum
	$(call spare_views,shift)

$(SPARE_HANDOFF)/cmp_unit_%.lib $(SPARE_HANDOFF)/cmp_unit_%.spef: $(SPARE_FLOW)/views.sum $(SPARE_HANDOFF)/cmp_unit_func.sdc
	$(call spare_views,$*)

$(SPARE_HANDOFF)/cmp_unit.gds: $(SPARE_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 1.3; alone, this runs the power and IR checks
spare-ir-map: $(SPARE_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 1.3 IR map"
	signoff run $(SPARE_CONFIG) --only power,ir --out $(SPARE)/signoff-ir
	python3 flow/ir_map.py $(SPARE)/signoff-ir/ir $(SPARE_HANDOFF)

# The testbench and design checks of the release's configuration
spare-bench: $(ECO1_SRC)/patched
	signoff run $(SPARE_CONFIG) --only lock,design,bench --out $(SPARE)/signoff-bench

# The project's own checks on the layout of release 1.3
# The spare cells of the placed layout count in the utilization at the start of
# placement, since they are added after global placement, and the four-state
# reset check simulates the final netlist, which holds the spare flops.
SPARE_OWN_VARS = OWN=$(SPARE)/checks-own OWN_FLOW=$(SPARE_FLOW) OWN_LAYOUT=$(SPARE_FLOW)/final OWN_SPEF=$(SPARE_FLOW)/5_eco.spef \
  OWN_FLOORPLAN=$(SPARE_FLOW)/1_floorplan.def OWN_SYNTH=$(SPARE_NETLIST) OWN_RTL='$(ECO1_RTL_FILES)' \
  OWN_BENCH='$(ECO1_SRC)/tb/cmp_tb_pkg.sv $(ECO1_SRC)/tb/cmp_unit_tb.sv' OWN_SPARE_DEF=$(SPARE_FLOW)/2_place.def \
  OWN_XPROP_NETLIST=$(SPARE_FLOW)/final.v

spare-own-checks: $(ECO1_SRC)/patched
	@make --no-print-directory own-checks $(SPARE_OWN_VARS)

# The views check on release 1.3, with its abstract compared to 1.1's
spare-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(SPARE_HANDOFF) VIEWS_SIGNOFF=$(SPARE_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(SPARE_FLOW)/scan_chains.txt VIEWS_CHECK=$(SPARE)/views-check VIEWS_LEF_REFERENCE=$(ECO1_HANDOFF)/cmp_unit.lef

spare-views-check-fails:
	@make --no-print-directory views-check-fails VIEWS_HANDOFF=$(SPARE_HANDOFF) VIEWS_SIGNOFF=$(SPARE_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(SPARE_FLOW)/scan_chains.txt VIEWS_CHECK=$(SPARE)/views-check VIEWS_LEF_REFERENCE=$(ECO1_HANDOFF)/cmp_unit.lef

# Rebuild release 1.3 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, the views check and the two-step equivalence
signoff-1.3: spare-gds spare-views eco1-views $(SIGNOFF_MACRO_VIEWS)
	@rm -f $(SPARE)/signoff.failed
	@echo "== release 1.3 sign-off"
	@signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF_OUT) || touch $(SPARE)/signoff.failed
	@echo "== release 1.3 IR map"
	@python3 flow/ir_map.py $(SPARE_SIGNOFF_OUT)/ir $(SPARE_HANDOFF) || touch $(SPARE)/signoff.failed
	@scripts/run_checks.sh spare-own-checks spare-report-placed spare-report spare-views-check equiv-spare || touch $(SPARE)/signoff.failed
	@test ! -f $(SPARE)/signoff.failed || { echo "make signoff-1.3: a check failed"; exit 1; }

# make handoff builds the views of every release
handoff: spare-handoff

include scripts/spare_checks.mk

endif
