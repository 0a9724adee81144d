# Release 3.1, release 3.0 with two mends

# Release 3.0's RTL with a fourth patch (mend/rtl.patch): the cache spends an
# L2 credit only on a request that it sends, and the walker flushes a partial
# byte only where the target has room for it. mend/tb.patch adds the tests of
# both to the top testbench. The release is laid out anew by 3.0's recipe and
# make rules, in 3.0's outline with 3.0's pins, in a folder of its own.

ifndef GRADE_INNER

MEND := $(BUILD)/mend
MEND_PATCHES := $(ECO2_PATCHES) wide/rtl.patch mend/rtl.patch mend/tb.patch
MEND_CONFIG := signoff/cmp_unit_mend.toml
MEND_SIGNOFF_OUT ?= $(BUILD)/signoff/cmp_unit_mend

# Settings of 3.1 beyond 3.0's, each with its reason
# FLOW_ECO_RECOVER_POWER, FLOW_ECO_RECOVER_MARGIN: the repair at placement took
# 2,411 cells to LVT against 3.0's 1,496, so the first layout leaked 0.0736 mW
# against the limit of 0.073 mW with +59 ps of setup (run 65). The ECO stage
# takes LVT cells back to RVT, footprint for footprint, where the block keeps
# 35 ps of setup on extracted wires, 5 ps above the release's goal.
# FLOW_ECO_RECOVER_BAR_SLVT: with SLVT allowed, the recovery took 46 cells to
# it, and 19 stayed after the ECO stage took SLVT back (run 65).
MEND_SETTINGS := FLOW_ECO_RECOVER_POWER=100 FLOW_ECO_RECOVER_MARGIN=35 FLOW_ECO_RECOVER_BAR_SLVT=1

# 3.0's rules with 3.1's folder, patches and configuration
# The views check compares the abstract with 3.0's, which 3.1's must equal so
# that it fits 3.0's slot. The port timing is not held to 3.0's: a new
# placement moves it by up to 24 ps in a group (run 65).
MEND_MAKE = make --no-print-directory WIDE=$(MEND) WIDE_RELEASE=3.1 WIDE_PATCHES='$(MEND_PATCHES)' \
  WIDE_CONFIG=$(MEND_CONFIG) WIDE_DESIGN=mend/design.json WIDE_SIGNOFF_OUT=$(MEND_SIGNOFF_OUT) WIDE_EXTRA_SETTINGS='$(MEND_SETTINGS)' \
  WIDE_VIEWS_REFERENCES='VIEWS_LEF_REFERENCE=$(WIDE_HANDOFF)/cmp_unit.lef'

MEND_STEPS := sources lint synth synth-ungated bench bench-sim unit-cache floorplan place cts route eco final gds report trial-route picture \
  congestion-map tree-step clock-tree-report scan-enable-paths picture-routed placed-ir flow-check gate-check early \
  equiv-placed clock-trace hold-census views handoff ir-map own-checks own-checks-fails views-check spare-report-placed \
  spare-report equiv

.PHONY: $(addprefix mend-,$(MEND_STEPS)) signoff-3.1

# Each step of release 3.1 by 3.0's rule of the same name
$(addprefix mend-,$(MEND_STEPS)): mend-%:
	@$(MEND_MAKE) wide-$*

# The whole sign-off of release 3.1, as 3.0's
signoff-3.1:
	@$(MEND_MAKE) signoff-3.0

handoff: mend-handoff

# The mends' tests on 3.0's RTL, where each must fail
# The top testbench with 3.1's patch runs its reset and limits runs on the
# simulator against 3.0's RTL. The reset run must miss the fourth request
# after a one-edge reset, and the limits run the TARGET_FULL record.
MEND_BAD := $(MEND)/tests-bad

.PHONY: mend-tests-fails mend-probes mend-probes-fails
mend-tests-fails: $(WIDE_SRC)/patched
	@$(MEND_MAKE) wide-sources
	@mkdir -p $(MEND_BAD)
	@echo "== release 3.1's tests on 3.0's RTL"
	@python3 scripts/bench_design.py mend/design.json $(MEND)/src $(WIDE_SRC) '+test=reset' '+test=limits' > $(MEND_BAD)/design.json
	@make --no-print-directory bench-sim BENCH_SIM_DESIGN=$(MEND_BAD)/design.json BENCH_SIM=$(MEND_BAD) > $(MEND_BAD)/bench-sim.log 2>&1; \
	  status=$$?; grep "^bench-sim:" $(MEND_BAD)/bench-sim.log; \
	  if [ $$status -ne 0 ] && grep -q "^bench-sim: 0 of 2 runs pass" $(MEND_BAD)/bench-sim.log \
	    && grep -q "in flight with the L2 held, expected 4" $(MEND_BAD)/run1.log \
	    && grep -q "expected TARGET_FULL" $(MEND_BAD)/run2.log; then \
	    grep -m1 "in flight with the L2 held" $(MEND_BAD)/run1.log; grep -m1 "expected TARGET_FULL" $(MEND_BAD)/run2.log; \
	    echo "both runs failed on the new tests, as they must"; \
	  else echo "a run passed 3.0's RTL, or failed elsewhere"; exit 1; fi

# The reset run with the RTL probes of the root gate and the credit count
# The bench reads dut.u_root_gate.enable and dut.u_cache.credits only when
# CMP_TB_PROBES is defined, since sign-off also runs it on netlists. It must
# pass on 3.1's RTL. 3.0's RTL fails it earlier, at the fourth request, so the
# probe's bad input is 3.1's RTL with credits_away held high, which keeps the
# root gate open with every request sent.
# $(1) folder, $(2) source copy
define mend_probes
	@mkdir -p $(1)
	@python3 scripts/bench_design.py mend/design.json $(MEND)/src $(2) '+test=reset' > $(1)/design.json
	@python3 -c 'import json; d = json.load(open("$(1)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(1)/files.f
	@printf '%s\n' $(KIT_CELL_MODELS) >> $(1)/files.f
	@$(VERILATOR_BENCH) -DCMP_TB_PROBES --top-module cmp_unit_tb -Mdir $(1)/obj -f $(1)/files.f > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
	@$(1)/obj/Vcmp_unit_tb +test=reset +seed=7 +period_ns=1.111 > $(1)/run.log 2>&1; echo $$? > $(1)/status
endef

mend-probes:
	@$(MEND_MAKE) wide-sources
	@echo "== release 3.1's reset run with the RTL probes"
	$(call mend_probes,$(MEND)/probes,$(MEND)/src)
	@grep "^BENCH" $(MEND)/probes/run.log
	@[ "$$(cat $(MEND)/probes/status)" = 0 ] && grep -q "^BENCH PASS" $(MEND)/probes/run.log

mend-probes-fails:
	@$(MEND_MAKE) wide-sources
	@echo "== release 3.1's reset run with the RTL probes, credits_away held high"
	@rm -rf $(MEND)/probes-bad && mkdir -p $(MEND)/probes-bad && cp -r $(MEND)/src $(MEND)/probes-bad/src
	@sed -i 's/assign credits_away = credits < 3'"'"'(CREDITS);/assign credits_away = 1'"'"'b1;/' $(MEND)/probes-bad/src/rtl/cmp_cache.sv
	@if cmp -s $(MEND)/src/rtl/cmp_cache.sv $(MEND)/probes-bad/src/rtl/cmp_cache.sv; then echo "the edit did not apply"; exit 1; fi
	$(call mend_probes,$(MEND)/probes-bad,$(MEND)/probes-bad/src)
	@if [ "$$(cat $(MEND)/probes-bad/status)" != 0 ] && grep -q "root gate enable 1" $(MEND)/probes-bad/run.log; then \
	  grep -m1 "root gate enable 1" $(MEND)/probes-bad/run.log; echo "the run failed with the root gate open, as it must"; \
	else echo "the run passed a bad input, or failed elsewhere"; exit 1; fi

endif
