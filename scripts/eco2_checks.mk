# Checks of ECO 2 on release 1.4

ECO2_MASKS := $(ECO2)/masks
ECO2_MASKS_BASE ?= $(SPARE_FLOW)/cmp_unit.gds
ECO2_MASKS_GDS ?= $(ECO2_FLOW)/cmp_unit.gds
ECO2_MASKS_BAD := $(ECO2_MASKS)/bad
ECO2_REPORT_DEF ?= $(ECO2_FLOW)/final.def
ECO2_REPORT := $(ECO2)/spare-report
ECO2_REPORT_BAD := $(ECO2)/spare-report-bad
ECO2_PICTURE_DEF ?= $(ECO2_FLOW)/final.def
ECO2_PICTURE_NETS ?= $(ECO2_FLOW)/eco2_nets.txt

.PHONY: eco2-masks eco2-masks-fails eco2-spare-report eco2-spare-report-fails eco2-picture

# Compare two GDS files layer by layer
# $(1) old GDS, $(2) new GDS, $(3) output folder
define eco2_mask_list
	@mkdir -p $(3)
	@{ klayout -zz -r scripts/mask_list.py -rd old_gds=$(1) -rd new_gds=$(2) -rd out=$(3)/masks.txt 2>&1; \
	   echo $$? > $(3)/status; } | tee $(3)/masks.log
endef

# Run the report with the fix's list
# $(1) checked DEF, $(2) output folder
define eco2_report_run
	@mkdir -p $(2)
	@{ python3 scripts/spare_report.py --def $(1) --reference $(SPARE_FLOW)/2_place.def --chains $(SPARE_REPORT_CHAINS) \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(SPARE_REPORT_NETLIST) \
	   --fix $(ECO2_FIX) --out $(2) 2>&1; echo $$? > $(2)/status; } | tee $(2)/report.log
endef

eco2-masks:
	@echo "== mask list of $(ECO2_MASKS_GDS) against $(ECO2_MASKS_BASE)"
	$(call spare_inputs,$(ECO2_MASKS_BASE) $(ECO2_MASKS_GDS))
	$(call eco2_mask_list,$(ECO2_MASKS_BASE),$(ECO2_MASKS_GDS),$(ECO2_MASKS))
	@exit $$(cat $(ECO2_MASKS)/status)

# Shift one cell by a site in a copy of the base, and look for a base layer that names it
eco2-masks-fails:
	@echo "== mask list on a bad copy of $(ECO2_MASKS_BASE)"
	$(call spare_inputs,$(ECO2_MASKS_BASE))
	@rm -rf $(ECO2_MASKS_BAD)
	@mkdir -p $(ECO2_MASKS_BAD)
	@klayout -zz -r scripts/mask_list_bad.py -rd source=$(ECO2_MASKS_BASE) -rd target=$(ECO2_MASKS_BAD)/moved.gds \
	  -rd edited=$(ECO2_MASKS_BAD)/moved.edit
	$(call eco2_mask_list,$(ECO2_MASKS_BASE),$(ECO2_MASKS_BAD)/moved.gds,$(ECO2_MASKS_BAD)/moved)
	@if [ "$$(cat $(ECO2_MASKS_BAD)/moved/status)" = 0 ]; then echo "the mask list passed the moved copy"; exit 1; fi
	@grep -qE "^masks: FAIL  (Active|fin|Gate) drawing \([0-9]+/0\) is no metal or via layer and differs: instances of $$(cat $(ECO2_MASKS_BAD)/moved.edit): 1 moved" \
	  $(ECO2_MASKS_BAD)/moved/masks.log \
	  || { echo "the mask list failed, but not on the base layers of the moved $$(cat $(ECO2_MASKS_BAD)/moved.edit)"; exit 1; }
	@echo "the mask list failed on the moved copy, as it must"

eco2-spare-report:
	@echo "== spare report on $(ECO2_REPORT_DEF) with $(ECO2_FIX), against $(SPARE_FLOW)/2_place.def"
	$(call spare_inputs,$(ECO2_REPORT_DEF) $(ECO2_FIX) $(SPARE_FLOW)/2_place.def $(SPARE_REPORT_CHAINS) $(SPARE_REPORT_NETLIST))
	$(call eco2_report_run,$(ECO2_REPORT_DEF),$(ECO2_REPORT))
	@exit $$(cat $(ECO2_REPORT)/status)

# Use a spare that the list does not name, and undo one pin of the list, each in a copy
eco2-spare-report-fails:
	@echo "== spare report with $(ECO2_FIX) on bad copies of $(ECO2_REPORT_DEF)"
	$(call spare_inputs,$(ECO2_REPORT_DEF) $(ECO2_FIX) $(SPARE_FLOW)/2_place.def $(SPARE_REPORT_CHAINS) $(SPARE_REPORT_NETLIST))
	@rm -rf $(ECO2_REPORT_BAD)
	@mkdir -p $(ECO2_REPORT_BAD)
	@python3 scripts/spare_report_bad.py borrow $(ECO2_REPORT_DEF) $(ECO2_REPORT_BAD)/borrowed.def $(ECO2_REPORT_BAD)/borrowed.edit $(ECO2_FIX)
	@python3 scripts/spare_report_bad.py revert $(ECO2_REPORT_DEF) $(ECO2_REPORT_BAD)/reverted.def $(ECO2_REPORT_BAD)/reverted.edit $(ECO2_FIX)
	$(call eco2_report_run,$(ECO2_REPORT_BAD)/borrowed.def,$(ECO2_REPORT_BAD)/borrowed)
	$(call eco2_report_run,$(ECO2_REPORT_BAD)/reverted.def,$(ECO2_REPORT_BAD)/reverted)
	@for bad in borrowed reverted; do \
	  if [ "$$(cat $(ECO2_REPORT_BAD)/$$bad/status)" = 0 ]; then echo "the report passed the $$bad copy"; exit 1; fi; done
	@grep -qF "spares: FAIL  used: $$(cat $(ECO2_REPORT_BAD)/borrowed.edit) is used but the list does not name it" \
	  $(ECO2_REPORT_BAD)/borrowed/report.log \
	  || { echo "the report failed, but not on the spare $$(cat $(ECO2_REPORT_BAD)/borrowed.edit) used outside the list"; exit 1; }
	@grep -qF "spares: FAIL  fix: $$(cat $(ECO2_REPORT_BAD)/reverted.edit) is on net" $(ECO2_REPORT_BAD)/reverted/report.log \
	  || { echo "the report failed, but not on the pin $$(cat $(ECO2_REPORT_BAD)/reverted.edit) off its listed net"; exit 1; }
	@echo "the report failed on both bad copies, as it must"

eco2-picture:
	@echo "== ECO 2 picture"
	$(call spare_inputs,$(ECO2_PICTURE_DEF) $(ECO2_FIX) $(ECO2_PICTURE_NETS))
	@mkdir -p $(ECO2_FLOW)
	@klayout -zz -r flow/picture_eco2.py -rd def_file=$(ECO2_PICTURE_DEF) -rd lef_dir=$(SPARE_REPORT_LEF_DIR) \
	  -rd fix=$(ECO2_FIX) -rd nets=$(ECO2_PICTURE_NETS) -rd png=$(ECO2_FLOW)/eco2.png \
	  > $(ECO2_FLOW)/picture_eco2.log 2>&1 || { tail -20 $(ECO2_FLOW)/picture_eco2.log; exit 1; }
	@grep "^picture:" $(ECO2_FLOW)/picture_eco2.log
