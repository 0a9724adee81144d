# Project checks beside the sign-off command

include tools/own_checks.mk

OWN := $(BUILD)/checks-own
OWN_FIGURES := $(OWN)/figures.txt
OWN_FAILS_FIGURES := $(OWN)/figures-fails.txt
OWN_FLOW := $(BUILD)/flow

# Layout under check: the final layout once it has a netlist beside it
OWN_LAYOUT ?= $(if $(and $(wildcard $(OWN_FLOW)/final.def),$(wildcard $(OWN_FLOW)/final.v)),$(OWN_FLOW)/final,$(OWN_FLOW)/5_eco)
OWN_NETLIST ?= $(OWN_LAYOUT).v
OWN_DEF ?= $(OWN_LAYOUT).def
OWN_SPEF ?= $(firstword $(wildcard $(OWN_LAYOUT).spef $(OWN_FLOW)/5_eco.spef))
OWN_CHAINS ?= $(OWN_FLOW)/scan_chains.txt
OWN_FLOORPLAN ?= $(OWN_FLOW)/1_floorplan.def
OWN_SYNTH ?= $(BUILD)/synth/cmp_unit.v
# Netlist of the four-state reset check: the synthesized one, or a layout netlist
OWN_XPROP_NETLIST ?= $(OWN_SYNTH)
OWN_RTL ?= $(RTL_FILES)
OWN_BENCH ?= tb/cmp_tb_pkg.sv tb/cmp_unit_tb.sv
# Arguments of the workload run for the power windows, such as another clock period
OWN_WORKLOAD_ARGS ?=
# Placed DEF whose spare cells count in the utilization at the start of placement
OWN_SPARE_DEF ?=
# Utilization target of another slot (release 2.0), and a tighter tolerance (release 3.0)
OWN_UTILIZATION_TARGET ?=
OWN_UTILIZATION_TOLERANCE ?=
# Macro models and masters of another macro set (release 3.0)
OWN_MACRO_MODELS ?= $(MACRO_MODELS)
OWN_MACROS ?=
# Idle and leakage limits of the standard cells at SS, and the SLVT cell list (release 2.1)
OWN_IDLE_LIMIT_MW ?=
OWN_LEAKAGE_LIMIT_MW ?=
OWN_SLVT_LIST ?=

OWN_CHECKS = scan-shift xprop utilization slvt-share idle-power
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-fails $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) idle-power-activity

# Run every check and keep going past a miss
# The figures start afresh, so that a check that cannot run leaves no old figure.
own-checks:
	@rm -f $(OWN_FIGURES)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "== own checks: figures in $(OWN_FIGURES)"; \
	cat $(OWN_FIGURES); \
	if [ -n "$$failed" ]; then echo "own checks missed:$$failed"; exit 1; fi; \
	echo "own checks: all pass"

# Show that every check fails on its bad input
own-checks-fails:
	@passed=""; \
	for check in $(addsuffix -fails,$(OWN_CHECKS)); do \
	  $(OWN_MAKE) $$check || passed="$$passed $$check"; \
	done; \
	if [ -n "$$passed" ]; then echo "checks that passed a bad input:$$passed"; exit 1; fi; \
	echo "own checks: every check failed its bad input"

# Check that an input of a check exists
# The checks never build the layout, so that a check run cannot restart the flow.
# $(1) files
define need_inputs
	@for file in $(1); do test -f $$file || { echo "missing $$file: build it first"; exit 1; }; done
endef

# Expect a failure
# $(1) command, $(2) log that must hold the failure, $(3) pattern of the failure
define expect_failure
	@if $(1); then echo "the check passed a bad input"; exit 1; fi
	@grep -q -- "$(3)" $(2) || { echo "the check failed, but not on the bad input"; exit 1; }
	@echo "the check failed, as it must"
endef

# Cell models
$(OWN)/cells/models.f: scripts/cell_models.sh
	@scripts/cell_models.sh $(KIT_CELLS) $(OWN)/cells

# Scan shift
# $(1) chain order, $(2) netlist, $(3) folder, $(4) figures file
define scan_shift_run
	@mkdir -p $(3)
	@python3 scripts/scan_chains.py lengths $(1) $(2) $(3)/lengths.txt
	@{ cat $(OWN)/cells/models.f; printf '%s\n' $(OWN_MACRO_MODELS) $(2) tests/own/scan_shift_tb.sv; } > $(3)/files.f
	@echo "scan: shifting through every chain, log in $(3)/shift.log"
	@$(call own_gate_sim,$(3)/files.f,scan_shift_tb,$$(cat $(3)/lengths.txt)) > $(3)/shift.log 2>&1 || true
	@grep "^scan: chain" $(3)/shift.log || tail -20 $(3)/shift.log
	@scripts/record_figure.sh $(4) scan_shift_chains $$(awk '/^FIGURE scan_shift_chains/ { print $$3 }' $(3)/shift.log | grep . || echo 0)
	@grep -q "^SCAN PASS" $(3)/shift.log
endef

scan-shift: $(OWN)/cells/models.f
	@echo "== scan shift: $(OWN_NETLIST), chains of $(OWN_CHAINS)"
	$(call need_inputs,$(OWN_NETLIST) $(OWN_CHAINS))
	$(call scan_shift_run,$(OWN_CHAINS),$(OWN_NETLIST),$(OWN)/scan,$(OWN_FIGURES))

# Feed a chain order with one flop moved from chain 2 to chain 3
scan-shift-fails: $(OWN)/cells/models.f
	@echo "== scan shift on a broken chain order"
	$(call need_inputs,$(OWN_NETLIST) $(OWN_CHAINS))
	@mkdir -p $(OWN)/scan-fails
	@python3 scripts/scan_chains.py break $(OWN_CHAINS) $(OWN)/scan-fails/broken_chains.txt
	$(call expect_failure,$(OWN_MAKE) scan-shift-run-broken,$(OWN)/scan-fails/shift.log,chain 2 FAILS)

.PHONY: scan-shift-run-broken
scan-shift-run-broken:
	$(call scan_shift_run,$(OWN)/scan-fails/broken_chains.txt,$(OWN_NETLIST),$(OWN)/scan-fails,$(OWN_FAILS_FIGURES))

# Unknown control outputs after reset
# $(1) run name, $(2) file list, $(3) simulator function, $(4) extra arguments, $(5) folder
define xprop_run
	@echo "xprop: $(1), log in $(5)/$(1).log"
	@$(call $(3),$(2),xprop_tb,$(4)) > $(5)/$(1).log 2>&1 || true
	@grep "^xprop: \|^XPROP" $(5)/$(1).log | sed 's/^/  /' || tail -20 $(5)/$(1).log
endef

# $(1) folder, $(2) figures file, $(3) logs
define xprop_figure
	@scripts/record_figure.sh $(2) xprop_unknown_outputs $$(cat $(addprefix $(1)/,$(3)) | awk '/was unknown from/ { print $$2 }' | sort -u | wc -l)
	@for log in $(3); do grep -q "^XPROP PASS" $(1)/$$log || exit 1; done
endef

xprop: $(OWN)/cells/models.f
	@echo "== reset X-propagation: RTL and $(OWN_XPROP_NETLIST)"
	$(call need_inputs,$(OWN_XPROP_NETLIST))
	@mkdir -p $(OWN)/xprop
	@{ cat $(OWN)/cells/rvt.f; printf '%s\n' $(OWN_MACRO_MODELS) $(OWN_RTL) tests/own/xprop_tb.sv; } > $(OWN)/xprop/rtl.f
	@{ cat $(OWN)/cells/models.f; printf '%s\n' $(OWN_MACRO_MODELS) $(OWN_XPROP_NETLIST) tests/own/xprop_tb.sv; } > $(OWN)/xprop/netlist.f
	$(call xprop_run,rtl,$(OWN)/xprop/rtl.f,own_rtl_sim,,$(OWN)/xprop)
	$(call xprop_run,netlist,$(OWN)/xprop/netlist.f,own_gate_sim,$(call own_sim_define,GATE_NETLIST),$(OWN)/xprop)
	$(call xprop_figure,$(OWN)/xprop,$(OWN_FIGURES),rtl.log netlist.log)

# Feed a netlist in which the cmd_ready register has lost its reset
xprop-fails: $(OWN)/cells/models.f
	@echo "== reset X-propagation on a netlist with a reset cut"
	$(call need_inputs,$(OWN_XPROP_NETLIST))
	@mkdir -p $(OWN)/xprop-fails
	@python3 scripts/cut_reset.py $(OWN_XPROP_NETLIST) 'u_command.cmd_ready$$' $(OWN)/xprop-fails/cut.v
	@{ cat $(OWN)/cells/models.f; printf '%s\n' $(OWN_MACRO_MODELS) $(OWN)/xprop-fails/cut.v tests/own/xprop_tb.sv; } > $(OWN)/xprop-fails/netlist.f
	$(call xprop_run,netlist,$(OWN)/xprop-fails/netlist.f,own_gate_sim,$(call own_sim_define,GATE_NETLIST),$(OWN)/xprop-fails)
	$(call expect_failure,$(OWN_MAKE) xprop-figure-cut,$(OWN)/xprop-fails/netlist.log,cmd_ready was unknown)

.PHONY: xprop-figure-cut
xprop-figure-cut:
	$(call xprop_figure,$(OWN)/xprop-fails,$(OWN_FAILS_FIGURES),netlist.log)

# Utilization at the start of placement
# $(1) floorplan DEF, $(2) folder, $(3) figures file
define utilization_run
	@mkdir -p $(2)
	@UTILIZATION_DEF=$(1) UTILIZATION_RESULT=$(2)/result.txt $(if $(OWN_SPARE_DEF),UTILIZATION_SPARE_DEF=$(OWN_SPARE_DEF)) \
	  $(if $(OWN_UTILIZATION_TARGET),UTILIZATION_TARGET=$(OWN_UTILIZATION_TARGET)) $(if $(OWN_UTILIZATION_TOLERANCE),UTILIZATION_TOLERANCE=$(OWN_UTILIZATION_TOLERANCE)) \
	  $(OPENROAD) scripts/utilization.tcl > $(2)/utilization.log 2>&1; \
	  status=$$?; grep "^utilization:" $(2)/utilization.log || tail -20 $(2)/utilization.log; \
	  if [ -s $(2)/result.txt ]; then scripts/record_figure.sh $(3) $$(cat $(2)/result.txt); fi; exit $$status
endef

utilization:
	@echo "== utilization at the start of placement: $(OWN_FLOORPLAN)"
	$(call need_inputs,$(OWN_FLOORPLAN))
	$(call utilization_run,$(OWN_FLOORPLAN),$(OWN)/utilization,$(OWN_FIGURES))

# Feed the floorplan with its upper rows cut off, about 70% full
utilization-fails:
	@echo "== utilization on a floorplan at about 70%"
	$(call need_inputs,$(OWN_FLOORPLAN))
	@mkdir -p $(OWN)/utilization-fails
	@python3 scripts/shrink_core.py $(OWN_FLOORPLAN) 0.771 $(OWN)/utilization-fails/shrunk.def
	$(call expect_failure,$(OWN_MAKE) utilization-run-shrunk,$(OWN)/utilization-fails/utilization.log,outside the target)

.PHONY: utilization-run-shrunk
utilization-run-shrunk:
	$(call utilization_run,$(OWN)/utilization-fails/shrunk.def,$(OWN)/utilization-fails,$(OWN_FAILS_FIGURES))

# SLVT share of the layout's standard cells
# $(1) DEF, $(2) folder, $(3) figures file
define slvt_run
	@mkdir -p $(2)
	@python3 scripts/slvt_share.py $(1) $(2)/result.txt $(if $(OWN_SLVT_LIST),$(2)/slvt_cells.txt) > $(2)/slvt.log 2>&1; \
	  status=$$?; cat $(2)/slvt.log; if [ -s $(2)/result.txt ]; then scripts/record_figure.sh $(3) $$(cat $(2)/result.txt); fi; exit $$status
endef

slvt-share:
	@echo "== SLVT share: $(OWN_DEF)"
	$(call need_inputs,$(OWN_DEF))
	$(call slvt_run,$(OWN_DEF),$(OWN)/slvt,$(OWN_FIGURES))

# Feed the layout with every other standard cell turned into SLVT
slvt-share-fails:
	@echo "== SLVT share on a layout with half its cells in SLVT"
	$(call need_inputs,$(OWN_DEF))
	@mkdir -p $(OWN)/slvt-fails
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /_ASAP7_75t_(R|L) / && !/TAPCELL|FILLER|DECAP/ && (count++ % 2 == 0) { sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ") } \
	  { print }' $(OWN_DEF) > $(OWN)/slvt-fails/many_slvt.def
	$(call expect_failure,$(OWN_MAKE) slvt-run-many,$(OWN)/slvt-fails/slvt.log,slvt: FAIL)

.PHONY: slvt-run-many
slvt-run-many:
	$(call slvt_run,$(OWN)/slvt-fails/many_slvt.def,$(OWN)/slvt-fails,$(OWN_FAILS_FIGURES))

# Idle and peak power
# The windows come from a workload run on the RTL, and the layout's netlist
# repeats the run twice, writing the activity of one window each time. The
# idle window runs on to the end of the run, about 20 idle cycles past idle_end_ns.
OWN_POWER := $(OWN)/power

idle-power-activity: $(OWN)/cells/models.f
	@echo "== workload activity: $(OWN_NETLIST)"
	$(call need_inputs,$(OWN_NETLIST))
	@mkdir -p $(OWN_POWER)
	@{ cat $(OWN)/cells/rvt.f; printf '%s\n' $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_BENCH); } > $(OWN_POWER)/rtl.f
	@{ cat $(OWN)/cells/models.f; printf '%s\n' $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_BENCH); } > $(OWN_POWER)/netlist.f
	@echo "power: workload on the RTL for its windows"
	@$(call own_rtl_sim,$(OWN_POWER)/rtl.f,cmp_unit_tb,+test=workload $(OWN_WORKLOAD_ARGS)) > $(OWN_POWER)/rtl.log 2>&1 || { tail -20 $(OWN_POWER)/rtl.log; exit 1; }
	@scripts/workload_windows.sh $(OWN_POWER)/rtl.log > $(OWN_POWER)/windows.txt
	@echo "power: windows in ps (peak, idle): $$(cat $(OWN_POWER)/windows.txt)"
	@echo "power: workload on the netlist, peak window"
	@read peak_start peak_end idle_start idle_end < $(OWN_POWER)/windows.txt; \
	  $(call own_gate_sim,$(OWN_POWER)/netlist.f,cmp_unit_tb,+test=workload $(OWN_WORKLOAD_ARGS) $(call own_sim_window,$(OWN_POWER)/peak_nets.saif,cmp_unit_tb.dut,$$peak_start,$$peak_end)) > $(OWN_POWER)/peak.log 2>&1; \
	  grep -q "FAIL" $(OWN_POWER)/peak.log && { grep FAIL $(OWN_POWER)/peak.log | head; exit 1; }; true
	@echo "power: workload on the netlist, idle window to the end"
	@read peak_start peak_end idle_start idle_end < $(OWN_POWER)/windows.txt; \
	  $(call own_gate_sim,$(OWN_POWER)/netlist.f,cmp_unit_tb,+test=workload $(OWN_WORKLOAD_ARGS) $(call own_sim_window,$(OWN_POWER)/idle_nets.saif,cmp_unit_tb.dut,$$idle_start,)) > $(OWN_POWER)/idle.log 2>&1 || { tail -20 $(OWN_POWER)/idle.log; exit 1; }
	@grep -q "^BENCH PASS" $(OWN_POWER)/idle.log || { echo "power: the workload fails on the netlist"; exit 1; }
	@scripts/workload_windows.sh $(OWN_POWER)/idle.log | cmp -s - $(OWN_POWER)/windows.txt || { echo "power: the netlist's windows differ from the RTL's"; exit 1; }
	@grep "^(DURATION" $(OWN_POWER)/peak_nets.saif $(OWN_POWER)/idle_nets.saif
	@python3 scripts/saif_pins.py $(OWN_POWER)/peak_nets.saif $(OWN_NETLIST) cmp_unit_tb/dut $(OWN_POWER)/peak.saif
	@python3 scripts/saif_pins.py $(OWN_POWER)/idle_nets.saif $(OWN_NETLIST) cmp_unit_tb/dut $(OWN_POWER)/idle.saif

# $(1) peak SAIF, $(2) idle SAIF, $(3) folder, $(4) figures file
define power_run
	@mkdir -p $(3)
	@echo "power: standard cells at SS, log in $(3)/power.log"
	@POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) POWER_PEAK_SAIF=$(1) POWER_IDLE_SAIF=$(2) POWER_SCOPE=cmp_unit_tb/dut \
	  $(if $(OWN_IDLE_LIMIT_MW),POWER_IDLE_LIMIT_MW=$(OWN_IDLE_LIMIT_MW)) $(if $(OWN_LEAKAGE_LIMIT_MW),POWER_LEAKAGE_LIMIT_MW=$(OWN_LEAKAGE_LIMIT_MW)) \
	  $(if $(OWN_MACROS),FLOW_MACROS='$(OWN_MACROS)') POWER_RESULT=$(3)/result.txt $(OPENROAD) -threads 4 scripts/idle_power.tcl > $(3)/power.log 2>&1; \
	  status=$$?; grep "^power:\|^Annotated\|^Total\|^Macro" $(3)/power.log || tail -20 $(3)/power.log; \
	  if [ -s $(3)/result.txt ]; then while read key value; do scripts/record_figure.sh $(4) $$key $$value; done < $(3)/result.txt; fi; \
	  exit $$status
endef

idle-power: idle-power-activity
	@echo "== idle power: $(OWN_DEF)"
	$(call need_inputs,$(OWN_DEF))
	$(call power_run,$(OWN_POWER)/peak.saif,$(OWN_POWER)/idle.saif,$(OWN_POWER),$(OWN_FIGURES))

# Feed the peak window's activity as the idle window
idle-power-fails: $(if $(wildcard $(OWN_POWER)/peak.saif),,idle-power-activity)
	@echo "== idle power with the idle window placed over the peak window"
	$(call expect_failure,$(OWN_MAKE) idle-power-run-wrong,$(OWN)/power-fails/power.log,power: FAIL)
ifneq ($(OWN_LEAKAGE_LIMIT_MW),)
	@echo "== leakage of a layout with half its cells in SLVT"
	$(call need_inputs,$(OWN)/slvt-fails/many_slvt.def)
	$(call expect_failure,$(OWN_MAKE) idle-power-run-leaky OWN_DEF=$(OWN)/slvt-fails/many_slvt.def,$(OWN)/power-leaky/power.log,power: FAIL$(comma) leakage)
endif

.PHONY: idle-power-run-wrong
idle-power-run-wrong:
	$(call power_run,$(OWN_POWER)/peak.saif,$(OWN_POWER)/peak.saif,$(OWN)/power-fails,$(OWN_FAILS_FIGURES))

.PHONY: idle-power-run-leaky
idle-power-run-leaky:
	$(call power_run,$(OWN_POWER)/peak.saif,$(OWN_POWER)/idle.saif,$(OWN)/power-leaky,$(OWN_FAILS_FIGURES))
