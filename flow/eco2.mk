# ECO 2 and release 1.4: a pulse on int_req, made with release 1.3's spare cells
#
# The RTL and testbench of 1.4 are the locked sources with ECO 1's patches and
# then ECO 2's applied to a copy. The layout is 1.3's final database with the
# connections of eco2/fix.txt made and the touched nets routed alone (the
# plan's section "ECO 2"); no cell is placed, sized, added or removed.

# The inner makes of the other releases' stages leave these rules out
ifndef GRADE_INNER

ECO2_SRC := $(ECO2)/src
ECO2_FLOW := $(ECO2)/flow
ECO2_PATCHES := eco/rtl.patch eco/tb.patch eco2/rtl.patch eco2/tb.patch
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/cmp_unit_eco2.toml
ECO2_FIX := eco2/fix.txt
ECO2_HANDOFF := $(BUILD)/handoff-1.4
ECO2_PARASITICS := $(ECO2)/signoff-parasitics/parasitics
ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_eco2
ECO2_START := $(SPARE_FLOW)/final.odb
ECO2_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# Copy the sources and apply the patches
# The copy is made again only when a source or a patch changes its contents.
$(ECO2)/src.sum: $(RTL_FILES) $(MACRO_MODELS) rtl/lint.vlt $(wildcard tb/*.sv tests/unit/*.sv tests/unit/*.mk) $(ECO2_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

$(ECO2_SRC)/patched: $(ECO2)/src.sum
	@echo "== ECO 2 sources"
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb $(ECO2_SRC)/
	@cp -r tests/unit $(ECO2_SRC)/tests/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco2-sources eco2-lint eco2-synth eco2-unit eco2-bench
eco2-sources: $(ECO2_SRC)/patched
eco2-synth: $(ECO2)/synth/cmp_unit.v

# Check that the patched RTL reads cleanly
eco2-lint: $(ECO2_SRC)/patched
	@echo "== lint of ECO 2's RTL"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module cmp_unit rtl/lint.vlt $(MACRO_MODELS) $(ECO2_RTL_FILES) $(KIT_CELL_MODELS)

# The control unit testbench on the patched copy, in both simulators
ECO2_CONTROL_FILES = $(ECO2_SRC)/tests/unit/control_tb.sv $(ECO2_SRC)/rtl/cmp_clock_mux.sv $(ECO2_SRC)/rtl/cmp_clock_gate.sv \
  $(ECO2_SRC)/rtl/cmp_command.sv $(ECO2_SRC)/rtl/cmp_source.sv $(ECO2_SRC)/rtl/cmp_target.sv $(KIT_CELL_MODELS)

eco2-unit: $(ECO2_SRC)/patched
	@mkdir -p $(ECO2)/unit/control
	@echo "== unit: control, ECO 2"
	$(VERILATOR_BENCH) --top-module control_tb -Mdir $(ECO2)/unit/control $(ECO2_CONTROL_FILES)
	$(ECO2)/unit/control/Vcontrol_tb
	@make --no-print-directory unit-sim UNIT_SIM=$(ECO2)/unit-sim UNIT_SIM_BENCHES=control UNIT_SIM_FILES_control='$(ECO2_CONTROL_FILES)'

# The testbench and design checks of the release's configuration
eco2-bench: $(ECO2_SRC)/patched
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2)/signoff-bench

# The top testbench's runs on the simulator
.PHONY: eco2-bench-sim
eco2-bench-sim: $(ECO2_SRC)/patched
	@make --no-print-directory bench-sim BENCH_SIM_DESIGN=eco2/design.json BENCH_SIM=$(ECO2)/bench-sim

# The connections of the fix, on 1.3's final database
$(ECO2_FLOW)/eco2.sum: $(ECO2_START) $(ECO2_FIX) flow/setup.tcl flow/eco2.tcl FORCE
	$(content_stamp)

$(ECO2_FLOW)/eco2_connected.odb $(ECO2_FLOW)/eco2_connected.def $(ECO2_FLOW)/eco2_nets.txt &: $(ECO2_FLOW)/eco2.sum
	@echo "== eco2 connections"
	@FLOW_RESULTS=$(ECO2_FLOW) ECO_START=$(ECO2_START) ECO_FIX=$(ECO2_FIX) \
	  $(PNR) flow/eco2.tcl > $(ECO2_FLOW)/eco2.log 2>&1 || { tail -40 $(ECO2_FLOW)/eco2.log; exit 1; }
	@grep "^eco2: \(the list\|dont_touch\|created\|touched\)" $(ECO2_FLOW)/eco2.log

# The touched nets alone, routed in a scratch copy whose other nets are held
$(ECO2_FLOW)/eco2_held.def: $(ECO2_FLOW)/eco2_connected.def $(ECO2_FLOW)/eco2_nets.txt flow/eco2_def.py
	@python3 flow/eco2_def.py hold --connected $(ECO2_FLOW)/eco2_connected.def --nets $(ECO2_FLOW)/eco2_nets.txt \
	  --tech-lef $(word 1,$(ECO2_LEFS)) --out $@

$(ECO2_FLOW)/eco2_route.sum: $(ECO2_FLOW)/eco2_held.def flow/eco2_route.tcl FORCE
	$(content_stamp)

$(ECO2_FLOW)/eco2_routed_scratch.def: $(ECO2_FLOW)/eco2_route.sum
	@echo "== eco2 route of the touched nets"
	@FLOW_RESULTS=$(ECO2_FLOW) $(PNR) flow/eco2_route.tcl > $(ECO2_FLOW)/eco2_route.log 2>&1 || { tail -40 $(ECO2_FLOW)/eco2_route.log; exit 1; }
	@grep "^eco2_route:\|GRT-0018" $(ECO2_FLOW)/eco2_route.log

$(ECO2_FLOW)/eco2_spliced.def: $(ECO2_FLOW)/eco2_routed_scratch.def $(ECO2_FLOW)/eco2_connected.def flow/eco2_def.py
	@python3 flow/eco2_def.py splice --connected $(ECO2_FLOW)/eco2_connected.def --routed $(ECO2_FLOW)/eco2_routed_scratch.def \
	  --nets $(ECO2_FLOW)/eco2_nets.txt --tech-lef $(word 1,$(ECO2_LEFS)) --lef $(ECO2_LEFS) --out $@

# The ECO stage's database: the new wiring drawn into the connected database,
# whose DEF must then equal the spliced one byte for byte. Then the final
# database and GDS by the release's own scripts.
$(ECO2_FLOW)/5_eco.sum: $(ECO2_FLOW)/eco2_connected.odb $(ECO2_FLOW)/eco2_routed_scratch.def $(ECO2_FLOW)/eco2_spliced.def \
  flow/setup.tcl flow/eco2_load.tcl FORCE
	$(content_stamp)

$(ECO2_FLOW)/5_eco.odb $(ECO2_FLOW)/5_eco.def $(ECO2_FLOW)/5_eco.v &: $(ECO2_FLOW)/5_eco.sum
	@echo "== eco2 database"
	@FLOW_RESULTS=$(ECO2_FLOW) $(PNR) flow/eco2_load.tcl > $(ECO2_FLOW)/eco2_load.log 2>&1 || { tail -40 $(ECO2_FLOW)/eco2_load.log; exit 1; }
	@grep "^eco2_load:" $(ECO2_FLOW)/eco2_load.log
	@cmp $(ECO2_FLOW)/5_eco.def $(ECO2_FLOW)/eco2_spliced.def || { echo "eco2: the database's DEF differs from the spliced DEF"; exit 1; }

$(ECO2_FLOW)/final.sum: $(ECO2_FLOW)/5_eco.odb flow/setup.tcl flow/final.tcl FORCE
	$(content_stamp)

$(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v &: $(ECO2_FLOW)/final.sum
	@echo "== eco2 final"
	@FLOW_RESULTS=$(ECO2_FLOW) $(PNR) flow/final.tcl > $(ECO2_FLOW)/final.log 2>&1 || { tail -40 $(ECO2_FLOW)/final.log; exit 1; }
	@grep "^final: [0-9]\|ANT-000[12]" $(ECO2_FLOW)/final.log

$(ECO2_FLOW)/gds.sum: $(ECO2_FLOW)/final.def flow/gds.py FORCE
	$(content_stamp)

$(ECO2_FLOW)/cmp_unit.gds: $(ECO2_FLOW)/gds.sum
	@echo "== eco2 gds"
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO2_FLOW)/final.def -rd gds_file=$@ > $(ECO2_FLOW)/gds.log 2>&1 || { tail -20 $(ECO2_FLOW)/gds.log; exit 1; }
	@grep "^gds: wrote" $(ECO2_FLOW)/gds.log

# The chains are 1.3's: the fix moves no flop and no scan wire
$(ECO2_FLOW)/scan_chains.txt: $(SPARE_FLOW)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco2 eco2-final eco2-gds
eco2: $(ECO2_FLOW)/5_eco.odb
eco2-final: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/scan_chains.txt
eco2-gds: $(ECO2_FLOW)/cmp_unit.gds

# Hand-off views of release 1.4, beside those of the other releases
ECO2_VIEW_FILES = $(ECO2_HANDOFF)/cmp_unit.gds $(ECO2_HANDOFF)/cmp_unit.lef $(ECO2_HANDOFF)/cmp_unit.v \
  $(ECO2_HANDOFF)/cmp_unit_func.sdc $(ECO2_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(ECO2_HANDOFF)/cmp_unit_$(corner).lib $(ECO2_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: eco2-views eco2-handoff eco2-ir-map eco2-own-checks eco2-views-check eco2-views-check-fails signoff-1.4

eco2-views: $(ECO2_VIEW_FILES)
eco2-handoff: eco2-views eco2-ir-map

$(ECO2_FLOW)/parasitics.sum: $(ECO2_FLOW)/final.def $(ECO2_FLOW)/cmp_unit.gds $(ECO2_CONFIG) FORCE
	$(content_stamp)

$(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/TT.spef $(ECO2_PARASITICS)/FF.spef &: $(ECO2_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 1.4 sign-off extraction"
	signoff run $(ECO2_CONFIG) --only parasitics --out $(ECO2)/signoff-parasitics

$(ECO2_FLOW)/views.sum: $(ECO2_FLOW)/final.odb $(ECO2_PARASITICS)/SS.spef $(ECO2_PARASITICS)/TT.spef $(ECO2_PARASITICS)/FF.spef \
  $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) FORCE
	$(content_stamp)

# Run one session of the views script on release 1.4
# $(1) step: a mode, or a corner alone
define eco2_views
	@echo "== release 1.4 views $(1)"
	@mkdir -p $(ECO2_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(ECO2_HANDOFF) VIEW_PARASITICS=$(ECO2_PARASITICS) FLOW_RESULTS=$(ECO2_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) flow/views.tcl > $(ECO2_FLOW)/views_$(1).log 2>&1 || { tail -20 $(ECO2_FLOW)/views_$(1).log; exit 1; }
endef

$(ECO2_HANDOFF)/cmp_unit_func.sdc $(ECO2_HANDOFF)/cmp_unit.v $(ECO2_HANDOFF)/cmp_unit.lef &: $(ECO2_FLOW)/views.sum
	$(call eco2_views,func)

$(ECO2_HANDOFF)/cmp_unit_shift.sdc: $(ECO2_FLOW)/views.sum
	$(call eco2_views,shift)

$(ECO2_HANDOFF)/cmp_unit_%.lib $(ECO2_HANDOFF)/cmp_unit_%.spef: $(ECO2_FLOW)/views.sum $(ECO2_HANDOFF)/cmp_unit_func.sdc
	$(call eco2_views,$*)

$(ECO2_HANDOFF)/cmp_unit.gds: $(ECO2_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of release 1.4; alone, this runs the power and IR checks
eco2-ir-map: $(ECO2_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== release 1.4 IR map"
	signoff run $(ECO2_CONFIG) --only power,ir --out $(ECO2)/signoff-ir
	python3 flow/ir_map.py $(ECO2)/signoff-ir/ir $(ECO2_HANDOFF)

# The project's own checks on the layout of release 1.4
# Utilization at the start of placement is 1.3's (the same placement and
# spares); the four-state reset check simulates the final netlist, which holds
# the used spare flop.
ECO2_OWN_VARS = OWN=$(ECO2)/checks-own OWN_FLOW=$(ECO2_FLOW) OWN_LAYOUT=$(ECO2_FLOW)/final \
  OWN_FLOORPLAN=$(SPARE_FLOW)/1_floorplan.def OWN_SYNTH=$(ECO2)/synth/cmp_unit.v OWN_RTL='$(ECO2_RTL_FILES)' \
  OWN_BENCH='$(ECO2_SRC)/tb/cmp_tb_pkg.sv $(ECO2_SRC)/tb/cmp_unit_tb.sv' OWN_SPARE_DEF=$(SPARE_FLOW)/2_place.def \
  OWN_XPROP_NETLIST=$(ECO2_FLOW)/final.v

eco2-own-checks: $(ECO2_SRC)/patched $(ECO2_FLOW)/scan_chains.txt
	@make --no-print-directory own-checks $(ECO2_OWN_VARS)

# The views check on release 1.4, with its abstract compared to 1.3's
eco2-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(ECO2_HANDOFF) VIEWS_SIGNOFF=$(ECO2_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(ECO2_FLOW)/scan_chains.txt VIEWS_CHECK=$(ECO2)/views-check VIEWS_LEF_REFERENCE=$(SPARE_HANDOFF)/cmp_unit.lef

eco2-views-check-fails:
	@make --no-print-directory views-check-fails VIEWS_HANDOFF=$(ECO2_HANDOFF) VIEWS_SIGNOFF=$(ECO2_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(ECO2_FLOW)/scan_chains.txt VIEWS_CHECK=$(ECO2)/views-check VIEWS_LEF_REFERENCE=$(SPARE_HANDOFF)/cmp_unit.lef

# Rebuild release 1.4 to GDS and views, run every sign-off check, then the own
# checks, the spare-cell report, the mask list, the views check and the
# two-step equivalence
signoff-1.4: eco2-gds eco2-final eco2-views spare-views $(SIGNOFF_MACRO_VIEWS) $(ECO2)/synth/cmp_unit.v
	@rm -f $(ECO2)/signoff.failed
	@echo "== release 1.4 sign-off"
	@signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT) || touch $(ECO2)/signoff.failed
	@echo "== release 1.4 IR map"
	@python3 flow/ir_map.py $(ECO2_SIGNOFF_OUT)/ir $(ECO2_HANDOFF) || touch $(ECO2)/signoff.failed
	@scripts/run_checks.sh eco2-own-checks eco2-spare-report eco2-masks eco2-views-check equiv-eco2 || touch $(ECO2)/signoff.failed
	@test ! -f $(ECO2)/signoff.failed || { echo "make signoff-1.4: a check failed"; exit 1; }

# make handoff builds the views of every release
handoff: eco2-handoff

include scripts/eco2_checks.mk

endif
