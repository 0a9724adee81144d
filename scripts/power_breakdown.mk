# Power breakdown by group

# The workload's peak and idle windows, as the idle-power check takes them, are
# simulated on the layout's netlist, and each window's power is summed by
# instance at SS with sign-off's extraction, or with placement's estimate for
# a layout that is not yet routed.
BREAKDOWN_TABLE ?= $(BUILD)/breakdown/table.rst

.PHONY: power-breakdown power-breakdown-fails compact-power-breakdown eco2-power-breakdown

# Run both windows side by side
# $(1) DEF, $(2) SPEF or "placement", $(3) activity folder, $(4) output folder
define breakdown_run
	@mkdir -p $(4)
	@status=0; pids=""; \
	for window in peak idle; do \
	  BREAKDOWN_DEF=$(1) BREAKDOWN_PARASITICS=$(2) BREAKDOWN_SAIF=$(3)/$$window.saif BREAKDOWN_SCOPE=cmp_unit_tb/dut \
	    BREAKDOWN_WINDOW=$$window BREAKDOWN_RESULT=$(4)/$$window.tsv $(OPENROAD) -threads 4 scripts/power_breakdown.tcl \
	    > $(4)/$$window.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^breakdown:" $(4)/peak.log $(4)/idle.log | grep -v "^breakdown: reading"; \
	exit $$status
endef

# The activity and breakdown of one release
# $(1) own-check variables, $(2) DEF, $(3) SPEF or "placement", $(4) own-check folder, $(5) output folder
define breakdown_release
	@make --no-print-directory idle-power-activity $(1)
	$(call breakdown_run,$(2),$(3),$(4)/power,$(5))
endef

eco2-power-breakdown: $(ECO2_SRC)/patched $(ECO2_FLOW)/final.def $(ECO2_PARASITICS)/SS.spef
	@echo "== power breakdown of release 1.4"
	$(call breakdown_release,$(ECO2_OWN_VARS),$(ECO2_FLOW)/final.def,$(ECO2_PARASITICS)/SS.spef,$(ECO2)/checks-own,$(ECO2)/breakdown)

compact-power-breakdown: $(ECO2_SRC)/patched $(COMPACT_FLOW)/final.def $(COMPACT_PARASITICS)/SS.spef
	@echo "== power breakdown of release 2.0"
	$(call breakdown_release,$(COMPACT_OWN_VARS),$(COMPACT_FLOW)/final.def,$(COMPACT_PARASITICS)/SS.spef,$(COMPACT)/checks-own,$(COMPACT)/breakdown)

# The table of releases 1.4 and 2.0
power-breakdown: eco2-power-breakdown compact-power-breakdown
	@mkdir -p $(dir $(BREAKDOWN_TABLE))
	python3 scripts/power_breakdown.py --release 1.4 $(ECO2)/breakdown/peak.tsv $(ECO2)/breakdown/idle.tsv \
	  --release 2.0 $(COMPACT)/breakdown/peak.tsv $(COMPACT)/breakdown/idle.tsv --out $(BREAKDOWN_TABLE)

# Feed release 2.0's layout an activity file that holds no instance
BREAKDOWN_BAD := $(BUILD)/breakdown/bad
power-breakdown-fails: $(COMPACT_FLOW)/final.def
	@echo "== power breakdown of a layout without activity"
	@rm -rf $(BREAKDOWN_BAD)
	@mkdir -p $(BREAKDOWN_BAD)/activity
	@printf '(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION 1000000)\n(INSTANCE cmp_unit_tb\n(INSTANCE dut\n)\n)\n)\n' \
	  | tee $(BREAKDOWN_BAD)/activity/peak.saif > $(BREAKDOWN_BAD)/activity/idle.saif
	@if make --no-print-directory breakdown-bad-run > $(BREAKDOWN_BAD)/run.log 2>&1; then \
	  cat $(BREAKDOWN_BAD)/run.log; echo "the breakdown passed a layout without activity"; exit 1; fi
	@grep "^breakdown: FAIL" $(BREAKDOWN_BAD)/run.log
	@grep -q "^breakdown: FAIL, fewer than 95.0% of the pins have activity" $(BREAKDOWN_BAD)/peak.log \
	  || { echo "the breakdown failed, but not for the missing activity"; exit 1; }
	@echo "the breakdown failed, as it must"

.PHONY: breakdown-bad-run
breakdown-bad-run:
	$(call breakdown_run,$(COMPACT_FLOW)/final.def,placement,$(BREAKDOWN_BAD)/activity,$(BREAKDOWN_BAD))

# The breakdown of a stage before routing, with wires estimated from placement
# $(1) release folder, $(2) flow folder
BREAKDOWN_STAGE ?= 3_cts
define breakdown_stage
	@make --no-print-directory idle-power-activity OWN=$(1)/trial-$(BREAKDOWN_STAGE) OWN_FLOW=$(2) OWN_LAYOUT=$(2)/$(BREAKDOWN_STAGE) \
	  OWN_RTL='$(ECO2_RTL_FILES)' OWN_BENCH='$(ECO2_SRC)/tb/cmp_tb_pkg.sv $(ECO2_SRC)/tb/cmp_unit_tb.sv'
	$(call breakdown_run,$(2)/$(BREAKDOWN_STAGE).def,placement,$(1)/trial-$(BREAKDOWN_STAGE)/power,$(1)/breakdown-$(BREAKDOWN_STAGE))
endef

.PHONY: compact-stage-breakdown lp-stage-breakdown lp-stage-table

compact-stage-breakdown: $(ECO2_SRC)/patched
	@echo "== power breakdown of release 2.0 at $(BREAKDOWN_STAGE)"
	$(call breakdown_stage,$(COMPACT),$(COMPACT_FLOW))

lp-stage-breakdown: $(ECO2_SRC)/patched
	@echo "== power breakdown of release 2.1 at $(BREAKDOWN_STAGE)"
	$(call breakdown_stage,$(LP),$(LP_FLOW))

# Release 2.1 against 2.0 at one stage
lp-stage-table:
	python3 scripts/power_breakdown.py --release 2.0 $(COMPACT)/breakdown-$(BREAKDOWN_STAGE)/peak.tsv $(COMPACT)/breakdown-$(BREAKDOWN_STAGE)/idle.tsv \
	  --release 2.1 $(LP)/breakdown-$(BREAKDOWN_STAGE)/peak.tsv $(LP)/breakdown-$(BREAKDOWN_STAGE)/idle.tsv \
	  --out $(LP)/breakdown-$(BREAKDOWN_STAGE)/table.rst
