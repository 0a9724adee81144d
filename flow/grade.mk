# Release 1.2, the 1.0 GHz grade

# The patched RTL of release 1.1 is synthesized and laid out anew for a 1.0 ns
# core clock, in its own build folder, with the same floorplan script (outline,
# macro places, pins and power grid) and the same stage scripts as 1.0. The
# stages run in a make of their own with the grade's folder, netlist,
# constraints and settings; 1.0's rules and files are not touched.

GRADE_FLOW := $(GRADE)/flow
GRADE_CONFIG := signoff/cmp_unit_1ghz.toml
GRADE_FLOW_SDC := constraints/flow_1ghz.sdc
GRADE_HANDOFF := $(BUILD)/handoff-1.2
GRADE_PARASITICS := $(GRADE)/signoff-parasitics/parasitics
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_1ghz
GRADE_PIN_SOURCE := $(BUILD)/flow/1_floorplan.def

# Settings of the layout scripts for the grade, each with its reason
# FLOW_FUNC_SDC: reports, views and power read the grade's functional constraints.
# FLOW_CTS_KEEP_BARS: the first run (19) swapped 26 scan flops to SLVT, which the
# plan bars, because freeing SLVT after the tree freed the barred cells too.
# FLOW_SCAN_EN_ROOT_BUFFER: in run 21 the scan enable port met its tree's top
# loads with no buffer (sign-off's port_buffers); in 1.0 a repair buffer happened
# to stand there.
# FLOW_PIN_SOURCE: the pins are copied from 1.0's floorplan, which 1.1 kept, so
# that the grade's abstract equals 1.1's; in run 21 the pin placer, weighing the
# new netlist, had moved 1,069 lines of the abstract.
# FLOW_ECO_RECOVER_POWER: run 19 closed at +98.9 ps with 1,280 SLVT cells, most
# of them on paths that met, so the ECO stage gives the slack over 25 ps back.
GRADE_SETTINGS := FLOW_FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_CTS_KEEP_BARS=1 FLOW_ECO_RECOVER_POWER=100 \
  FLOW_SCAN_EN_ROOT_BUFFER=1 FLOW_PIN_SOURCE=$(GRADE_PIN_SOURCE)

GRADE_MAKE = make --no-print-directory GRADE_INNER=1 FLOW=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE)/synth/cmp_unit.v \
  FLOW_SDC=$(GRADE_FLOW_SDC) FLOW_SETTINGS='$(GRADE_SETTINGS)' FLOW_FLOORPLAN_INPUTS=$(GRADE_PIN_SOURCE)

# Leave the grade's own rules out of the make that runs its stages
# Their files lie in the folder that the stage rules of that make now name.
ifndef GRADE_INNER

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-gds \
  grade-flow-check grade-early grade-tree-step grade-paths grade-start-paths \
  grade-picture grade-clock-tree-report grade-hold-census grade-scan-enable-paths

grade-synth: $(GRADE)/synth/cmp_unit.v

# Each stage of the grade's layout, by the stage rules of 1.0 in the grade's folder
grade-floorplan: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/1_floorplan.odb
grade-place: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/2_place.odb
grade-cts: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/3_cts.odb
grade-route: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/4_route.odb
grade-eco: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/5_eco.odb
grade-final: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/final.odb
grade-gds: $(GRADE)/synth/cmp_unit.v $(GRADE_PIN_SOURCE)
	@$(GRADE_MAKE) $(GRADE_FLOW)/cmp_unit.gds

$(GRADE_FLOW)/final.odb $(GRADE_FLOW)/final.def $(GRADE_FLOW)/final.v $(GRADE_FLOW)/scan_chains.txt: grade-final
$(GRADE_FLOW)/cmp_unit.gds: grade-gds
$(GRADE_FLOW)/1_floorplan.def: grade-floorplan
$(GRADE_FLOW)/2_place.def $(GRADE_FLOW)/2_place.v: grade-place

# Floorplan check of the placed grade
grade-flow-check: grade-place
	@$(GRADE_MAKE) flow-check

# Constraints and taps of the placed grade
grade-early: grade-place $(SIGNOFF_MACRO_VIEWS)
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/2_place.def --out $(GRADE)/signoff-early

# Equivalence of the placed grade, for CI
.PHONY: grade-equiv-placed
grade-equiv-placed: grade-place
	@make --no-print-directory equiv-grade GRADE_EQUIV_NETLIST=$(GRADE_FLOW)/2_place.v

# Worst path of each cycle of the tree step, placed or at another stage
grade-tree-step: grade-place
	@$(GRADE_MAKE) tree-step

# Worst paths by group on the routed grade, with sign-off's extraction
# GRADE_PATHS_DB and GRADE_PATHS_SPEF choose another layout, such as 1.1's at the
# start of the grade (grade-start-paths).
GRADE_PATHS_DB ?= $(GRADE_FLOW)/final.odb
GRADE_PATHS_SPEF ?= $(GRADE_PARASITICS)
GRADE_PATHS_OUT ?= $(GRADE_FLOW)/paths

grade-paths:
	@mkdir -p $(GRADE_PATHS_OUT)
	@PATHS_DB=$(GRADE_PATHS_DB) PATHS_SDC=$(GRADE_FUNC_SDC) PATHS_SPEF=$(GRADE_PATHS_SPEF) PATHS_REPORT=$(GRADE_PATHS_OUT)/paths.rpt \
	  $(PNR) scripts/path_groups.tcl > $(GRADE_PATHS_OUT)/paths.log 2>&1 || { tail -20 $(GRADE_PATHS_OUT)/paths.log; exit 1; }
	@grep "^paths:\|^tns" $(GRADE_PATHS_OUT)/paths.log

# The 1.1 layout timed at 1.0 ns: where the grade starts (the plan's table)
grade-start-paths: $(ECO1_FLOW)/final.odb $(ECO1_PARASITICS)/SS.spef
	@make --no-print-directory grade-paths GRADE_PATHS_DB=$(ECO1_FLOW)/final.odb GRADE_PATHS_SPEF=$(ECO1_PARASITICS) \
	  GRADE_PATHS_OUT=$(GRADE)/start-paths

# Reports of the routed grade
grade-clock-tree-report:
	@$(GRADE_MAKE) clock-tree-report
grade-hold-census:
	@$(GRADE_MAKE) hold-census
grade-scan-enable-paths:
	@$(GRADE_MAKE) scan-enable-paths
grade-picture:
	@$(GRADE_MAKE) flow-picture-routed

# Picture of the grade's SLVT cells among the rest
.PHONY: grade-slvt-picture
grade-slvt-picture: $(GRADE_FLOW)/final.def
	@echo "== grade SLVT picture"
	@klayout -zz -r flow/picture_grade.py -rd def_file=$(GRADE_FLOW)/final.def -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef \
	  -rd png=$(GRADE_FLOW)/slvt.png > $(GRADE_FLOW)/picture_slvt.log 2>&1 || { tail -20 $(GRADE_FLOW)/picture_slvt.log; exit 1; }
	@grep "^picture:" $(GRADE_FLOW)/picture_slvt.log

# Hand-off views of release 1.2, beside those of 1.0 and 1.1
GRADE_VIEW_FILES = $(GRADE_HANDOFF)/cmp_unit.gds $(GRADE_HANDOFF)/cmp_unit.lef $(GRADE_HANDOFF)/cmp_unit.v \
  $(GRADE_HANDOFF)/cmp_unit_func.sdc $(GRADE_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(GRADE_HANDOFF)/cmp_unit_$(corner).lib $(GRADE_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: grade-views grade-handoff grade-ir-map grade-bench grade-own-checks grade-views-check grade-views-check-fails signoff-1.2

grade-views: $(GRADE_VIEW_FILES)
grade-handoff: grade-views grade-ir-map

$(GRADE_FLOW)/parasitics.sum: $(GRADE_FLOW)/final.def $(GRADE_FLOW)/cmp_unit.gds $(GRADE_CONFIG) FORCE
	$(content_stamp)

$(GRADE_PARASITICS)/SS.spef $(GRADE_PARASITICS)/TT.spef $(GRADE_PARASITICS)/FF.spef &: $(GRADE_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== grade sign-off extraction"
	signoff run $(GRADE_CONFIG) --only parasitics --out $(GRADE)/signoff-parasitics

$(GRADE_FLOW)/views.sum: $(GRADE_FLOW)/final.odb $(GRADE_PARASITICS)/SS.spef $(GRADE_PARASITICS)/TT.spef $(GRADE_PARASITICS)/FF.spef \
  $(FLOW_CONSTRAINTS) $(GRADE_FUNC_SDC) constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) FORCE
	$(content_stamp)

# Run one session of the views script on the grade
# $(1) step: a mode, or a corner alone
define grade_views
	@echo "== grade views $(1)"
	@mkdir -p $(GRADE_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(GRADE_HANDOFF) VIEW_PARASITICS=$(GRADE_PARASITICS) FLOW_RESULTS=$(GRADE_FLOW) FLOW_SDC=$(GRADE_FLOW_SDC) \
	  $(GRADE_SETTINGS) $(PNR) flow/views.tcl > $(GRADE_FLOW)/views_$(1).log 2>&1 || { tail -20 $(GRADE_FLOW)/views_$(1).log; exit 1; }
endef

$(GRADE_HANDOFF)/cmp_unit_func.sdc $(GRADE_HANDOFF)/cmp_unit.v $(GRADE_HANDOFF)/cmp_unit.lef &: $(GRADE_FLOW)/views.sum
	$(call grade_views,func)

$(GRADE_HANDOFF)/cmp_unit_shift.sdc: $(GRADE_FLOW)/views.sum
	$(call grade_views,shift)

$(GRADE_HANDOFF)/cmp_unit_%.lib $(GRADE_HANDOFF)/cmp_unit_%.spef: $(GRADE_FLOW)/views.sum $(GRADE_HANDOFF)/cmp_unit_func.sdc
	$(call grade_views,$*)

$(GRADE_HANDOFF)/cmp_unit.gds: $(GRADE_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of the grade; alone, this runs the power and IR checks
grade-ir-map: $(GRADE_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== grade IR map"
	signoff run $(GRADE_CONFIG) --only power,ir --out $(GRADE)/signoff-ir
	python3 flow/ir_map.py $(GRADE)/signoff-ir/ir $(GRADE_HANDOFF)

# The testbench and design checks of the grade's configuration
grade-bench: $(ECO1_SRC)/patched
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE)/signoff-bench

# The project's own checks on the grade's layout
# The grade has its own synthesized netlist and floorplan database, and its
# workload runs at the 1.0 ns clock, so that the power windows and activity are
# those of the faster clock.
GRADE_OWN_VARS = OWN=$(GRADE)/checks-own OWN_FLOW=$(GRADE_FLOW) OWN_LAYOUT=$(GRADE_FLOW)/final OWN_SPEF=$(GRADE_FLOW)/5_eco.spef \
  OWN_FLOORPLAN=$(GRADE_FLOW)/1_floorplan.def OWN_SYNTH=$(GRADE)/synth/cmp_unit.v OWN_RTL='$(ECO1_RTL_FILES)' \
  OWN_BENCH='$(ECO1_SRC)/tb/cmp_tb_pkg.sv $(ECO1_SRC)/tb/cmp_unit_tb.sv' OWN_WORKLOAD_ARGS=+period_ns=1.0

grade-own-checks: $(ECO1_SRC)/patched
	@$(GRADE_SETTINGS) make --no-print-directory own-checks $(GRADE_OWN_VARS)

# The views check on the grade, with its abstract compared to 1.1's
grade-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(GRADE_HANDOFF) VIEWS_SIGNOFF=$(GRADE_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(GRADE_FLOW)/scan_chains.txt VIEWS_CHECK=$(GRADE)/views-check VIEWS_LEF_REFERENCE=$(ECO1_HANDOFF)/cmp_unit.lef

grade-views-check-fails:
	@make --no-print-directory views-check-fails VIEWS_HANDOFF=$(GRADE_HANDOFF) VIEWS_SIGNOFF=$(GRADE_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(GRADE_FLOW)/scan_chains.txt VIEWS_CHECK=$(GRADE)/views-check VIEWS_LEF_REFERENCE=$(ECO1_HANDOFF)/cmp_unit.lef

# Rebuild the grade to GDS and views, run every sign-off check, then the own
# checks, the views check and the two-step equivalence
signoff-1.2: grade-gds grade-views eco1-views $(SIGNOFF_MACRO_VIEWS)
	@rm -f $(GRADE)/signoff.failed
	@echo "== release 1.2 (1.0 GHz grade) sign-off"
	@signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_SIGNOFF_OUT) || touch $(GRADE)/signoff.failed
	@echo "== release 1.2 IR map"
	@python3 flow/ir_map.py $(GRADE_SIGNOFF_OUT)/ir $(GRADE_HANDOFF) || touch $(GRADE)/signoff.failed
	@scripts/run_checks.sh grade-own-checks grade-views-check equiv-grade || touch $(GRADE)/signoff.failed
	@test ! -f $(GRADE)/signoff.failed || { echo "make signoff-1.2: a check failed"; exit 1; }

# make handoff builds the views of every release
handoff: grade-handoff

endif
