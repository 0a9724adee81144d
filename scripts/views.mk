# Hand-off views as an integrator reads them

VIEWS_CHECK := $(BUILD)/views-check
VIEWS_HANDOFF ?= $(BUILD)/handoff
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/timing
VIEWS_CHAINS ?= $(BUILD)/flow/scan_chains.txt
VIEWS_BAD := $(VIEWS_CHECK)/bad
VIEWS_TIMING_BAD := $(VIEWS_CHECK)/timing-bad

.PHONY: views-check views-check-fails views-timing-fails

# Run the check
# $(1) hand-off folder, $(2) chain list, $(3) output folder, $(4) steps, all when empty
define views_run
	@mkdir -p $(3)
	@{ VIEWS_HANDOFF=$(1) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_CHAINS=$(2) VIEWS_OUT=$(3) $(if $(4),VIEWS_STEPS='$(4)') \
	   $(if $(VIEWS_LEF_REFERENCE),VIEWS_LEF_REFERENCE=$(VIEWS_LEF_REFERENCE)) \
	   $(if $(VIEWS_TIMING_REFERENCE),VIEWS_TIMING_REFERENCE=$(VIEWS_TIMING_REFERENCE)) \
	   $(if $(VIEWS_TIMING_TOLERANCE),VIEWS_TIMING_TOLERANCE=$(VIEWS_TIMING_TOLERANCE)) \
	   $(OPENROAD) scripts/check_views.tcl 2>&1; echo $$? > $(3)/status; } | tee $(3)/check.log
endef

views-check:
	@echo "== views check: $(VIEWS_HANDOFF) against $(VIEWS_SIGNOFF)"
	@for file in $(VIEWS_HANDOFF)/cmp_unit.lef $(VIEWS_HANDOFF)/cmp_unit.v $(VIEWS_CHAINS); do \
	  test -f $$file || { echo "missing $$file: build it first"; exit 1; }; done
	$(call views_run,$(VIEWS_HANDOFF),$(VIEWS_CHAINS),$(VIEWS_CHECK))
	@exit $$(cat $(VIEWS_CHECK)/status)

# Feed an abstract without ld_data[7] and with one VDD shape moved off its bump,
# functional constraints with one port misspelled, and a chain list with two
# flops of chain 5 swapped
views-check-fails:
	@echo "== views check on a bad abstract, bad constraints and a bad chain list"
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)/handoff
	@for file in $(VIEWS_HANDOFF)/*; do ln -s $$(realpath $$file) $(VIEWS_BAD)/handoff/; done
	@rm $(VIEWS_BAD)/handoff/cmp_unit.lef $(VIEWS_BAD)/handoff/cmp_unit_func.sdc
	@python3 scripts/check_views_bad.py lef $(VIEWS_HANDOFF)/cmp_unit.lef $(VIEWS_BAD)/handoff/cmp_unit.lef
	@python3 scripts/check_views_bad.py sdc $(VIEWS_HANDOFF)/cmp_unit_func.sdc $(VIEWS_BAD)/handoff/cmp_unit_func.sdc
	@python3 scripts/check_views_bad.py chains $(VIEWS_CHAINS) $(VIEWS_BAD)/scan_chains.txt
	$(call views_run,$(VIEWS_BAD)/handoff,$(VIEWS_BAD)/scan_chains.txt,$(VIEWS_BAD)/out,abstract netlist sdc_func_SS)
	@if [ "$$(cat $(VIEWS_BAD)/out/status)" = 0 ]; then echo "the check passed a bad input"; exit 1; fi
	@for pattern in 'FAIL  abstract_pins: .*ld_data\[7\]' 'FAIL  abstract_supply: .* 1 shapes under no bump' \
	    'FAIL  sdc_func_SS: .*cmd_dta\[0\]. not found' 'FAIL  scan_chains: .*chain 5 differs from position 10' \
	    $(if $(VIEWS_LEF_REFERENCE),'FAIL  abstract_same: .* differ'); do \
	  grep -q "^views: $$pattern" $(VIEWS_BAD)/out/check.log || { echo "the check failed, but not on the bad input ($$pattern)"; exit 1; }; done
	@echo "the check failed, as it must"

# Hold a hand-off whose clock arrives later to the port timing of the reference release
# Only the liberty steps at SS and FF run, with the reference steps they need.
views-timing-fails:
	@echo "== views check: port timing of $(VIEWS_HANDOFF) against $(VIEWS_TIMING_REFERENCE)"
	@test -n "$(VIEWS_TIMING_REFERENCE)" || { echo "name the reference hand-off in VIEWS_TIMING_REFERENCE"; exit 1; }
	@rm -rf $(VIEWS_TIMING_BAD)
	$(call views_run,$(VIEWS_HANDOFF),$(VIEWS_CHAINS),$(VIEWS_TIMING_BAD),liberty_SS liberty_FF)
	@grep -q '^views: FAIL  timing_same_\(SS\|FF\):' $(VIEWS_TIMING_BAD)/check.log || { echo "the check passed a bad input"; exit 1; }
	@echo "the check failed, as it must"
