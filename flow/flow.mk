# Layout stages

FLOW := $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/cmp_unit.v
FLOW_SDC ?= constraints/flow.sdc
FLOW_CONSTRAINTS = $(FLOW_SDC) constraints/interface.tcl constraints/derates.tcl
# Settings of the layout scripts for another release, and files that they read;
# release 1.0 takes their defaults
FLOW_SETTINGS ?=
FLOW_FLOORPLAN_INPUTS ?=
FLOW_PLACE_INPUTS ?=
FLOW_ECO_INPUTS ?=
FLOW_CTS_INPUTS ?=
FLOW_ENV = FLOW_RESULTS=$(FLOW) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)' $(FLOW_SETTINGS)
FLOW_LIBRARY = flow/setup.tcl flow/scan.tcl

.PHONY: floorplan place flow-report flow-picture flow-check flow-early cts route eco power-sources final gds views handoff ir-map \
  clock-tree-report clock-trace scan-enable-paths hold-census hold-census-fails flow-picture-routed

.SECONDARY: $(FLOW)/2_place_func.sum $(FLOW)/2_place_shift.sum

# SRAM timing views without power for sign-off
# The kit's SRAM views carry placeholder power. Sign-off adds the specification's
# figure for each macro to its Liberty power, so the copies leave the figure alone.
KIT_VIEWS := $(BUILD)/kit
SIGNOFF_MACRO_VIEWS = $(foreach macro,fakeram_256x64 fakeram7_256x34 fakeregfile_128x64,$(KIT_VIEWS)/$(macro).lib)

$(KIT_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_power.py
	@mkdir -p $(@D)
	python3 flow/macro_power.py $< $@

# Stamp the inputs' contents
# A stage's .sum file is rewritten only when the sums of its inputs or the tool
# command change, so a stage is redone for new contents and never for new dates alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(strip $(PNR) $(PNR_CTS_OPTIONS) $(FLOW_SETTINGS))"; } > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new
endef

# Run a layout script and keep its log
# $(1) script, $(2) log
define run_layout
	@echo "== $(notdir $(basename $(1)))"
	@$(FLOW_ENV) $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

floorplan: $(FLOW)/1_floorplan.odb
place: $(FLOW)/2_place.odb
cts: $(FLOW)/3_cts.odb
route: $(FLOW)/4_route.odb
eco: $(FLOW)/5_eco.odb

# Floorplan, scan flops, taps, pins and power grid
$(FLOW)/1_floorplan.sum: $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/floorplan.tcl flow/pdn.tcl $(FLOW_FLOORPLAN_INPUTS) FORCE
	$(content_stamp)

$(FLOW)/1_floorplan.odb $(FLOW)/1_floorplan.def $(FLOW)/1_floorplan.v &: $(FLOW)/1_floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(FLOW)/1_floorplan.log)

# Global placement, scan chains, repair and legalization
$(FLOW)/2_place.sum: $(FLOW)/1_floorplan.odb $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/place.tcl $(FLOW_PLACE_INPUTS) FORCE
	$(content_stamp)

$(FLOW)/2_place.odb $(FLOW)/2_place.def $(FLOW)/2_place.v $(FLOW)/scan_chains.txt &: $(FLOW)/2_place.sum
	$(call run_layout,flow/place.tcl,$(FLOW)/2_place.log)

# Clock tree and timing repair
$(FLOW)/3_cts.sum: $(FLOW)/2_place.odb $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc $(FLOW_LIBRARY) flow/cts.tcl $(FLOW_CTS_INPUTS) FORCE
	$(content_stamp)

$(FLOW)/3_cts.odb $(FLOW)/3_cts.def $(FLOW)/3_cts.v &: $(FLOW)/3_cts.sum
	$(call run_layout,flow/cts.tcl,$(FLOW)/3_cts.log)

# Global and detailed routing, fill
$(FLOW)/4_route.sum: $(FLOW)/3_cts.odb $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/route.tcl FORCE
	$(content_stamp)

$(FLOW)/4_route.odb $(FLOW)/4_route.def $(FLOW)/4_route.v &: $(FLOW)/4_route.sum
	$(call run_layout,flow/route.tcl,$(FLOW)/4_route.log)

# ECO round on the routed database
$(FLOW)/5_eco.sum: $(FLOW)/4_route.odb $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/eco.tcl $(FLOW_ECO_INPUTS) FORCE
	$(content_stamp)

$(FLOW)/5_eco.odb $(FLOW)/5_eco.def $(FLOW)/5_eco.v &: $(FLOW)/5_eco.sum
	$(call run_layout,flow/eco.tcl,$(FLOW)/5_eco.log)

# Placed timing in both modes at the slow corner, clocks ideal
flow-report: $(FLOW)/2_place_func.rpt $(FLOW)/2_place_shift.rpt

$(FLOW)/2_place_%.sum: $(FLOW)/2_place.odb constraints/%.sdc constraints/interface.tcl constraints/derates.tcl flow/setup.tcl flow/report.tcl FORCE
	$(content_stamp)

$(FLOW)/2_place_%.rpt: $(FLOW)/2_place_%.sum
	@echo "== report $*"
	@FLOW_STAGE=2_place FLOW_MODE=$* $(FLOW_ENV) $(PNR) flow/report.tcl > $(FLOW)/2_place_$*.log 2>&1 || { tail -20 $(FLOW)/2_place_$*.log; exit 1; }
	@grep "^report:" $(FLOW)/2_place_$*.log

# Global route of the placed block, with its overflow and placed timing
.PHONY: trial-route
trial-route: $(FLOW)/2_place_route.log

$(FLOW)/2_place_route.sum: $(FLOW)/2_place.odb $(FLOW_CONSTRAINTS) flow/setup.tcl flow/trial_route.tcl FORCE
	$(content_stamp)

$(FLOW)/2_place_route.log: $(FLOW)/2_place_route.sum
	$(call run_layout,flow/trial_route.tcl,$@)
	@grep -A12 "^Final congestion report" $@ | sed -n '1,12p'; grep "^worst slack\|^tns\|^trial_route" $@

# Congestion map of the placed block
# The open router's global route, with the routing stage's adjustments, fills
# the map, which only its graphical interface writes out.
.PHONY: congestion-map
congestion-map: $(FLOW)/congestion.png

$(FLOW)/congestion.csv: $(FLOW)/2_place.def flow/congestion.tcl
	@echo "== congestion"
	@QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$< CONGESTION_CSV=$@ openroad -gui -no_init flow/congestion.tcl > $(FLOW)/congestion.log 2>&1 < /dev/null; \
	  test -s $@ || { tail -20 $(FLOW)/congestion.log; exit 1; }

$(FLOW)/congestion.png: $(FLOW)/congestion.csv $(FLOW)/2_place.def flow/congestion_map.py
	@python3 flow/congestion_map.py $(FLOW)/congestion.csv $(FLOW)/2_place.def $@

# Picture of the placed block
flow-picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/2_place.def flow/picture.tcl
	@echo "== picture"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

# Picture of the routed block
flow-picture-routed: $(FLOW)/routed.png

$(FLOW)/routed.png: $(FLOW)/final.def flow/picture.tcl
	@echo "== picture of the routed block"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) flow/picture.tcl > $(FLOW)/picture_routed.log 2>&1 || { tail -20 $(FLOW)/picture_routed.log; exit 1; }

# Floorplan and scan targets on the placed block
# Another slot passes its outline, utilization and least channel in CHECK_SETTINGS.
CHECK_SETTINGS ?=
flow-check: $(FLOW)/1_floorplan.def $(FLOW)/2_place.def
	@echo "== floorplan check"
	@$(CHECK_SETTINGS) CHECK_FLOORPLAN_DEF=$(FLOW)/1_floorplan.def CHECK_PLACED_DEF=$(FLOW)/2_place.def $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^check:" $(FLOW)/check_floorplan.log; exit $$status

# Constraints and taps of the placed block
flow-early: $(FLOW)/2_place.def $(SIGNOFF_MACRO_VIEWS)
	signoff run signoff/cmp_unit.toml --early $(FLOW)/2_place.def --out $(BUILD)/signoff-early

# Bump feed points for IR sign-off, from the floorplan's grid
POWER_SOURCES_FILE ?= signoff/cmp_unit.power.toml
power-sources: $(FLOW)/1_floorplan.odb flow/power_sources.tcl
	@POWER_SOURCES=$(POWER_SOURCES_FILE) $(FLOW_ENV) $(PNR) flow/power_sources.tcl > $(FLOW)/power_sources.log 2>&1 || { tail -20 $(FLOW)/power_sources.log; exit 1; }
	@grep "^power:" $(FLOW)/power_sources.log

# Worst paths of each cycle of the tree step
tree-step: $(FLOW)/2_place.odb
	@FLOW_STAGE=$${FLOW_STAGE:-2_place} $(FLOW_ENV) $(PNR) flow/tree_step.tcl > $(FLOW)/tree_step.log 2>&1 || { tail -20 $(FLOW)/tree_step.log; exit 1; }
	@grep "^tree step" $(FLOW)/tree_step.log

# Clock arrivals by branch, register skew apart from the SRAMs, and the path to each gate
clock-tree-report: $(FLOW)/final.odb $(FLOW)/5_eco.spef scripts/clock_tree.tcl
	@TREE_STAGE=final TREE_SPEF=$(FLOW)/5_eco.spef $(FLOW_ENV) $(PNR) scripts/clock_tree.tcl > $(FLOW)/clock_tree.log 2>&1 || { tail -20 $(FLOW)/clock_tree.log; exit 1; }
	@grep "^tree:" $(FLOW)/clock_tree.log

# Clock path stage by stage to chosen registers, on sign-off's parasitics
TRACE_SINKS ?= u_command.reset_in$$_DFF_P_ u_cache.arrive_line[18]$$_DFF_P_ u_command.cmd_valid_seen$$_SDFF_PP0_ \
  u_cache.clear_set[0]$$_DFFE_PP_
clock-trace: $(FLOW)/final.odb scripts/clock_trace.tcl
	@test -n "$(TRACE_PARASITICS)" || { echo "clock-trace needs TRACE_PARASITICS, a folder of sign-off's parasitics"; exit 1; }
	@TRACE_SPEF_SS=$(TRACE_PARASITICS)/SS.spef TRACE_SPEF_FF=$(TRACE_PARASITICS)/FF.spef TRACE_SINKS='$(TRACE_SINKS)' \
	  $(FLOW_ENV) $(PNR) scripts/clock_trace.tcl > $(FLOW)/clock_trace.log 2>&1 || { tail -20 $(FLOW)/clock_trace.log; exit 1; }
	@grep "^trace:" $(FLOW)/clock_trace.log

# Worst setup and hold paths from scan_en in shift mode
scan-enable-paths: $(FLOW)/final.odb $(FLOW)/5_eco.spef scripts/scan_enable_paths.tcl
	@SCAN_STAGE=final SCAN_SPEF=$(FLOW)/5_eco.spef $(FLOW_ENV) $(PNR) scripts/scan_enable_paths.tcl > $(FLOW)/scan_enable_paths.log 2>&1 || { tail -20 $(FLOW)/scan_enable_paths.log; exit 1; }
	@grep "^scan_en:" $(FLOW)/scan_enable_paths.log

# Hold buffers by where they sit
# HOLD_PAIRS=1 adds the scan hops by clock branch pair, and HOLD_LIMIT_TOTAL and
# HOLD_LIMIT_SCAN fail the census above those buffer counts.
HOLD_OPTIONS = $(if $(HOLD_PAIRS),HOLD_PAIRS=$(HOLD_PAIRS)) $(if $(HOLD_LIMIT_TOTAL),HOLD_LIMIT_TOTAL=$(HOLD_LIMIT_TOTAL)) \
  $(if $(HOLD_LIMIT_SCAN),HOLD_LIMIT_SCAN=$(HOLD_LIMIT_SCAN)) $(if $(HOLD_LIMIT_SRAM),HOLD_LIMIT_SRAM=$(HOLD_LIMIT_SRAM))

hold-census: $(FLOW)/final.def scripts/hold_buffers.tcl
	@HOLD_DEF=$(FLOW)/final.def $(HOLD_OPTIONS) $(OPENROAD) scripts/hold_buffers.tcl > $(FLOW)/hold_buffers.log 2>&1; \
	  status=$$?; grep "^hold:" $(FLOW)/hold_buffers.log; exit $$status

# Show that the limits fail a layout over them (HOLD_BAD_DEF)
hold-census-fails:
	@test -n "$(HOLD_BAD_DEF)" && test -n "$(HOLD_LIMIT_TOTAL)$(HOLD_LIMIT_SCAN)$(HOLD_LIMIT_SRAM)" || \
	  { echo "hold-census-fails needs HOLD_BAD_DEF and HOLD_LIMIT_TOTAL, HOLD_LIMIT_SCAN or HOLD_LIMIT_SRAM"; exit 1; }
	@mkdir -p $(FLOW)
	@HOLD_DEF=$(HOLD_BAD_DEF) $(HOLD_OPTIONS) $(OPENROAD) scripts/hold_buffers.tcl > $(FLOW)/hold_buffers_bad.log 2>&1; \
	  status=$$?; grep "^hold: FAIL" $(FLOW)/hold_buffers_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^hold: FAIL .* over the limit" $(FLOW)/hold_buffers_bad.log; then \
	    echo "the check failed, as it must"; \
	  else \
	    echo "the check passed a bad input"; exit 1; \
	  fi

# Final database, checked and written as DEF for sign-off
final: $(FLOW)/final.odb

$(FLOW)/final.sum: $(FLOW)/5_eco.odb flow/setup.tcl flow/final.tcl FORCE
	$(content_stamp)

$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v &: $(FLOW)/final.sum
	$(call run_layout,flow/final.tcl,$(FLOW)/final.log)

# GDS with the kit's cell layouts, macros as black boxes
gds: $(FLOW)/cmp_unit.gds

$(FLOW)/gds.sum: $(FLOW)/final.def flow/gds.py FORCE
	$(content_stamp)

$(FLOW)/cmp_unit.gds: $(FLOW)/gds.sum
	@echo "== gds"
	@$(FLOW_ENV) klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/final.def -rd gds_file=$@ > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }
	@grep "^gds: wrote" $(FLOW)/gds.log

# Hand-off views: abstract, netlist, constraints by mode, timing and parasitics by corner
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF
VIEW_FILES = $(HANDOFF)/cmp_unit.gds $(HANDOFF)/cmp_unit.lef $(HANDOFF)/cmp_unit.v \
  $(HANDOFF)/cmp_unit_func.sdc $(HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/cmp_unit_$(corner).lib $(HANDOFF)/cmp_unit_$(corner).spef)

views: $(VIEW_FILES)
handoff: views ir-map

# Parasitics of the routed block, as sign-off extracts them
VIEW_PARASITICS := $(BUILD)/signoff-parasitics/parasitics

$(FLOW)/parasitics.sum: $(FLOW)/final.def $(FLOW)/cmp_unit.gds $(SIGNOFF_CONFIG) FORCE
	$(content_stamp)

$(VIEW_PARASITICS)/SS.spef $(VIEW_PARASITICS)/TT.spef $(VIEW_PARASITICS)/FF.spef &: $(FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== sign-off extraction"
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/signoff-parasitics

$(FLOW)/views.sum: $(FLOW)/final.odb $(VIEW_PARASITICS)/SS.spef $(VIEW_PARASITICS)/TT.spef $(VIEW_PARASITICS)/FF.spef \
  $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) FORCE
	$(content_stamp)

# Run one session of the views script
# $(1) step: a mode, or a corner alone
define run_views
	@echo "== views $(1)"
	@mkdir -p $(HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(HANDOFF) VIEW_PARASITICS=$(VIEW_PARASITICS) $(FLOW_ENV) $(PNR) flow/views.tcl > $(FLOW)/views_$(1).log 2>&1 || { tail -20 $(FLOW)/views_$(1).log; exit 1; }
endef

$(HANDOFF)/cmp_unit_func.sdc $(HANDOFF)/cmp_unit.v $(HANDOFF)/cmp_unit.lef &: $(FLOW)/views.sum
	$(call run_views,func)

$(HANDOFF)/cmp_unit_shift.sdc: $(FLOW)/views.sum
	$(call run_views,shift)

$(HANDOFF)/cmp_unit_%.lib $(HANDOFF)/cmp_unit_%.spef: $(FLOW)/views.sum $(HANDOFF)/cmp_unit_func.sdc
	$(call run_views,$*)

$(HANDOFF)/cmp_unit.gds: $(FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map from the whole sign-off run
SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit

# The map is drawn from the drop that sign-off computes. make signoff draws it from
# its own whole run; alone, this target runs the power and IR checks on the layout.
ir-map: $(FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== IR map"
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(BUILD)/signoff-ir
	python3 flow/ir_map.py $(BUILD)/signoff-ir/ir $(HANDOFF)

# Rebuild release 1.0 to GDS and views, run every sign-off check, then the project's own checks
# Every step runs even when sign-off fails, so that one run shows all the misses.
# No line names $(MAKE), because make -n would then start a whole sign-off run.
signoff-1.0: gds views $(SIGNOFF_MACRO_VIEWS)
	@rm -f $(BUILD)/signoff.failed
	@echo "== sign-off"
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || touch $(BUILD)/signoff.failed
	@echo "== IR map"
	@python3 flow/ir_map.py $(SIGNOFF_OUT)/ir $(HANDOFF) || touch $(BUILD)/signoff.failed
	@scripts/run_checks.sh $(OWN_CHECKS) views-check || touch $(BUILD)/signoff.failed
	@test ! -f $(BUILD)/signoff.failed || { echo "make signoff-1.0: a check failed"; exit 1; }
