# ECO 1: the line request count in the completion record
# The 1.0 sources stay as released. The patches in eco/ are applied to a copy,
# and the layout is changed on the 1.0 routed database.

ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch

# Copy the sources and apply the patches
# The copy is made again only when a source or a patch changes its contents.
# The stamp's scratch file is named by the shell's process, since several
# make runs of the releases may check it at once.
$(ECO1)/src.sum: $(RTL_FILES) $(MACRO_MODELS) rtl/lint.vlt $(wildcard tb/*.sv tests/unit/*.sv tests/unit/*.mk) $(ECO1_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; cmp -s $@.$$$$.new $@ || mv $@.$$$$.new $@; rm -f $@.$$$$.new

$(ECO1_SRC)/patched: $(ECO1)/src.sum
	@echo "== ECO 1 sources"
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb $(ECO1_SRC)/
	@cp -r tests/unit $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco1-sources eco1-lint eco1-synth
eco1-sources: $(ECO1_SRC)/patched
eco1-synth: $(ECO1)/synth/cmp_unit.v

# Check that the patched RTL reads cleanly
eco1-lint: $(ECO1_SRC)/patched
	@echo "== lint of the patched RTL"
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module cmp_unit rtl/lint.vlt $(MACRO_MODELS) $(ECO1_RTL_FILES) $(KIT_CELL_MODELS)

# Cones of the new and changed registers, from the patched netlist
ECO1_FLOW := $(ECO1)/flow

$(ECO1)/cones.tcl: $(ECO1)/synth/cmp_unit.v $(BUILD)/synth/cmp_unit.v flow/eco_cones.py
	@echo "== ECO 1 cones"
	@python3 flow/eco_cones.py $(ECO1)/synth/cmp_unit.v $(BUILD)/synth/cmp_unit.v $(FLOW_HOME)/platforms/asap7/lef $@ | grep -v "^eco_cones: register"

# Change the released routed database
$(ECO1_FLOW)/5_eco.sum: $(FLOW)/final.odb $(FLOW)/scan_chains.txt $(ECO1)/cones.tcl $(FLOW_CONSTRAINTS) $(FLOW_LIBRARY) flow/eco1.tcl FORCE
	$(content_stamp)

$(ECO1_FLOW)/5_eco.odb $(ECO1_FLOW)/5_eco.def $(ECO1_FLOW)/5_eco.v $(ECO1_FLOW)/scan_chains.txt $(ECO1_FLOW)/eco_removed.txt &: $(ECO1_FLOW)/5_eco.sum
	@echo "== eco1"
	@FLOW_RESULTS=$(ECO1_FLOW) FLOW_SDC=$(FLOW_SDC) ECO_START=$(FLOW)/final.odb ECO_CONES=$(ECO1)/cones.tcl ECO_CHAINS_IN=$(FLOW)/scan_chains.txt \
	  $(PNR) flow/eco1.tcl > $(ECO1_FLOW)/5_eco.log 2>&1 || { tail -40 $(ECO1_FLOW)/5_eco.log; exit 1; }
	@grep "^eco: \(created\|removed [0-9]\|restored\|wires\|chain\)" $(ECO1_FLOW)/5_eco.log

# Final database and GDS, by the release's own scripts
$(ECO1_FLOW)/final.sum: $(ECO1_FLOW)/5_eco.odb flow/setup.tcl flow/final.tcl FORCE
	$(content_stamp)

$(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v &: $(ECO1_FLOW)/final.sum
	@echo "== eco1 final"
	@FLOW_RESULTS=$(ECO1_FLOW) $(PNR) flow/final.tcl > $(ECO1_FLOW)/final.log 2>&1 || { tail -40 $(ECO1_FLOW)/final.log; exit 1; }

$(ECO1_FLOW)/gds.sum: $(ECO1_FLOW)/final.def flow/gds.py FORCE
	$(content_stamp)

$(ECO1_FLOW)/cmp_unit.gds: $(ECO1_FLOW)/gds.sum
	@echo "== eco1 gds"
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO1_FLOW)/final.def -rd gds_file=$@ > $(ECO1_FLOW)/gds.log 2>&1 || { tail -20 $(ECO1_FLOW)/gds.log; exit 1; }
	@grep "^gds: wrote" $(ECO1_FLOW)/gds.log

.PHONY: eco1 eco1-final eco1-gds
eco1: $(ECO1_FLOW)/5_eco.odb
eco1-final: $(ECO1_FLOW)/final.odb
eco1-gds: $(ECO1_FLOW)/cmp_unit.gds

# Hand-off views of release 1.1, beside those of 1.0
ECO1_CONFIG := signoff/cmp_unit_eco1.toml
ECO1_HANDOFF := $(BUILD)/handoff-1.1
ECO1_PARASITICS := $(ECO1)/signoff-parasitics/parasitics
ECO1_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_eco1
ECO1_VIEW_FILES = $(ECO1_HANDOFF)/cmp_unit.gds $(ECO1_HANDOFF)/cmp_unit.lef $(ECO1_HANDOFF)/cmp_unit.v \
  $(ECO1_HANDOFF)/cmp_unit_func.sdc $(ECO1_HANDOFF)/cmp_unit_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(ECO1_HANDOFF)/cmp_unit_$(corner).lib $(ECO1_HANDOFF)/cmp_unit_$(corner).spef)

.PHONY: eco1-views eco1-handoff eco1-ir-map eco1-bench eco1-own-checks eco1-views-check signoff-eco1

eco1-views: $(ECO1_VIEW_FILES)
eco1-handoff: eco1-views eco1-ir-map

$(ECO1_FLOW)/parasitics.sum: $(ECO1_FLOW)/final.def $(ECO1_FLOW)/cmp_unit.gds $(ECO1_CONFIG) FORCE
	$(content_stamp)

$(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/TT.spef $(ECO1_PARASITICS)/FF.spef &: $(ECO1_FLOW)/parasitics.sum $(SIGNOFF_MACRO_VIEWS)
	@echo "== eco1 sign-off extraction"
	signoff run $(ECO1_CONFIG) --only parasitics --out $(ECO1)/signoff-parasitics

$(ECO1_FLOW)/views.sum: $(ECO1_FLOW)/final.odb $(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/TT.spef $(ECO1_PARASITICS)/FF.spef \
  $(FLOW_CONSTRAINTS) constraints/func.sdc constraints/shift.sdc flow/views.tcl $(PNR_VIEWS_SETUP) FORCE
	$(content_stamp)

# Run one session of the views script on the ECO layout
# $(1) step: a mode, or a corner alone
define eco1_views
	@echo "== eco1 views $(1)"
	@mkdir -p $(ECO1_HANDOFF)
	@VIEW_STEP=$(1) HANDOFF=$(ECO1_HANDOFF) VIEW_PARASITICS=$(ECO1_PARASITICS) FLOW_RESULTS=$(ECO1_FLOW) FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) flow/views.tcl > $(ECO1_FLOW)/views_$(1).log 2>&1 || { tail -20 $(ECO1_FLOW)/views_$(1).log; exit 1; }
endef

$(ECO1_HANDOFF)/cmp_unit_func.sdc $(ECO1_HANDOFF)/cmp_unit.v $(ECO1_HANDOFF)/cmp_unit.lef &: $(ECO1_FLOW)/views.sum
	$(call eco1_views,func)

$(ECO1_HANDOFF)/cmp_unit_shift.sdc: $(ECO1_FLOW)/views.sum
	$(call eco1_views,shift)

$(ECO1_HANDOFF)/cmp_unit_%.lib $(ECO1_HANDOFF)/cmp_unit_%.spef: $(ECO1_FLOW)/views.sum $(ECO1_HANDOFF)/cmp_unit_func.sdc
	$(call eco1_views,$*)

$(ECO1_HANDOFF)/cmp_unit.gds: $(ECO1_FLOW)/cmp_unit.gds
	@mkdir -p $(@D)
	cp $< $@

# Peak-load IR map of the ECO layout; alone, this runs the power and IR checks
eco1-ir-map: $(ECO1_FLOW)/cmp_unit.gds $(SIGNOFF_MACRO_VIEWS)
	@echo "== eco1 IR map"
	signoff run $(ECO1_CONFIG) --only power,ir --out $(ECO1)/signoff-ir
	python3 flow/ir_map.py $(ECO1)/signoff-ir/ir $(ECO1_HANDOFF)

# The testbench and design checks of the ECO configuration
eco1-bench: $(ECO1_SRC)/patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(ECO1)/signoff-bench

# The project's own checks on the ECO layout
# The ECO keeps the released floorplan, so utilization at the start of
# placement is read from it.
ECO1_OWN_VARS = OWN=$(ECO1)/checks-own OWN_FLOW=$(ECO1_FLOW) OWN_LAYOUT=$(ECO1_FLOW)/final OWN_SPEF=$(ECO1_FLOW)/5_eco.spef \
  OWN_FLOORPLAN=$(FLOW)/1_floorplan.def OWN_SYNTH=$(ECO1)/synth/cmp_unit.v OWN_RTL='$(ECO1_RTL_FILES)' \
  OWN_BENCH='$(ECO1_SRC)/tb/cmp_tb_pkg.sv $(ECO1_SRC)/tb/cmp_unit_tb.sv'

eco1-own-checks: $(ECO1_SRC)/patched
	@make --no-print-directory own-checks $(ECO1_OWN_VARS)

eco1-views-check:
	@make --no-print-directory views-check VIEWS_HANDOFF=$(ECO1_HANDOFF) VIEWS_SIGNOFF=$(ECO1_SIGNOFF_OUT)/timing \
	  VIEWS_CHAINS=$(ECO1_FLOW)/scan_chains.txt VIEWS_CHECK=$(ECO1)/views-check

# Rebuild the ECO to GDS and views, run every sign-off check, then the own checks and the two-step equivalence
signoff-eco1: $(ECO1_FLOW)/cmp_unit.gds eco1-views $(SIGNOFF_MACRO_VIEWS)
	@rm -f $(ECO1)/signoff.failed
	@echo "== ECO 1 sign-off"
	@signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) || touch $(ECO1)/signoff.failed
	@echo "== ECO 1 IR map"
	@python3 flow/ir_map.py $(ECO1_SIGNOFF_OUT)/ir $(ECO1_HANDOFF) || touch $(ECO1)/signoff.failed
	@scripts/run_checks.sh eco1-own-checks eco1-views-check equiv-eco1 || touch $(ECO1)/signoff.failed
	@test ! -f $(ECO1)/signoff.failed || { echo "make signoff-eco1: a check failed"; exit 1; }

# The control unit testbench on the patched copy, in both simulators
ECO1_CONTROL_FILES = $(ECO1_SRC)/tests/unit/control_tb.sv $(ECO1_SRC)/rtl/cmp_clock_mux.sv $(ECO1_SRC)/rtl/cmp_clock_gate.sv \
  $(ECO1_SRC)/rtl/cmp_command.sv $(ECO1_SRC)/rtl/cmp_source.sv $(ECO1_SRC)/rtl/cmp_target.sv $(KIT_CELL_MODELS)

.PHONY: eco1-unit
eco1-unit: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1)/unit/control
	@echo "== unit: control, patched"
	$(VERILATOR_BENCH) --top-module control_tb -Mdir $(ECO1)/unit/control $(ECO1_CONTROL_FILES)
	$(ECO1)/unit/control/Vcontrol_tb
	@make --no-print-directory unit-sim UNIT_SIM=$(ECO1)/unit-sim UNIT_SIM_BENCHES=control UNIT_SIM_FILES_control='$(ECO1_CONTROL_FILES)'

# make handoff builds the views of both releases
handoff: eco1-handoff

# Reports of the ECO layout: scan_en paths and hold buffers by place
.PHONY: eco1-scan-enable-paths eco1-hold-census
eco1-scan-enable-paths: $(ECO1_FLOW)/final.odb
	@SCAN_STAGE=final SCAN_SPEF=$(ECO1_FLOW)/5_eco.spef FLOW_RESULTS=$(ECO1_FLOW) FLOW_SDC=$(FLOW_SDC) $(PNR) scripts/scan_enable_paths.tcl > $(ECO1_FLOW)/scan_enable_paths.log 2>&1 || { tail -20 $(ECO1_FLOW)/scan_enable_paths.log; exit 1; }
	@grep "^scan_en:" $(ECO1_FLOW)/scan_enable_paths.log

eco1-hold-census: $(ECO1_FLOW)/final.def
	@HOLD_DEF=$(ECO1_FLOW)/final.def $(OPENROAD) scripts/hold_buffers.tcl > $(ECO1_FLOW)/hold_buffers.log 2>&1; \
	  status=$$?; grep "^hold:" $(ECO1_FLOW)/hold_buffers.log; exit $$status

# Picture of the ECO's new cells on the released layout
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/eco1.png

$(ECO1_FLOW)/eco1.png: $(ECO1_FLOW)/final.def flow/picture_eco1.py
	@echo "== eco1 picture"
	@klayout -zz -r flow/picture_eco1.py -rd def_file=$< -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$@ > $(ECO1_FLOW)/picture.log 2>&1 || { tail -20 $(ECO1_FLOW)/picture.log; exit 1; }
	@grep "^picture:" $(ECO1_FLOW)/picture.log
