# Spare cell report and picture of release 1.3

SPARE_REPORT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_REPORT_NETLIST := $(ECO1)/synth/cmp_unit.v
SPARE_REPORT_CHAINS := $(SPARE_FLOW)/scan_chains.txt
SPARE_REPORT_BAD_SOURCE ?= $(SPARE_FLOW)/final.def
SPARE_REPORT_BAD := $(SPARE)/spare-report-bad

.PHONY: spare-report-placed spare-report spare-report-fails spare-cells-picture

# Stop unless every input file exists
define spare_inputs
	@for file in $(1); do test -f $$file || { echo "missing $$file: build it first"; exit 1; }; done
endef

# Run the report
# $(1) checked DEF, $(2) reference DEF, $(3) output folder
define spare_report_run
	@mkdir -p $(3)
	@{ python3 scripts/spare_report.py --def $(1) --reference $(2) --chains $(SPARE_REPORT_CHAINS) \
	   --lef-dir $(SPARE_REPORT_LEF_DIR) --recipe flow/spares.tcl --synth-netlist $(SPARE_REPORT_NETLIST) \
	   --out $(3) 2>&1; echo $$? > $(3)/status; } | tee $(3)/report.log
endef

spare-report-placed:
	@echo "== spare report on $(SPARE_FLOW)/2_place.def"
	$(call spare_inputs,$(SPARE_FLOW)/2_place.def $(SPARE_REPORT_CHAINS) $(SPARE_REPORT_NETLIST))
	$(call spare_report_run,$(SPARE_FLOW)/2_place.def,$(SPARE_FLOW)/2_place.def,$(SPARE)/spare-report-placed)
	@exit $$(cat $(SPARE)/spare-report-placed/status)

spare-report:
	@echo "== spare report on $(SPARE_FLOW)/final.def against $(SPARE_FLOW)/2_place.def"
	$(call spare_inputs,$(SPARE_FLOW)/final.def $(SPARE_FLOW)/2_place.def $(SPARE_REPORT_CHAINS) $(SPARE_REPORT_NETLIST))
	$(call spare_report_run,$(SPARE_FLOW)/final.def,$(SPARE_FLOW)/2_place.def,$(SPARE)/spare-report)
	@exit $$(cat $(SPARE)/spare-report/status)

# Break the spares in each of four copies, and look for the finding that names the change
spare-report-fails:
	@echo "== spare report on bad copies of $(SPARE_REPORT_BAD_SOURCE)"
	$(call spare_inputs,$(SPARE_REPORT_BAD_SOURCE) $(SPARE_FLOW)/2_place.def $(SPARE_REPORT_CHAINS) $(SPARE_REPORT_NETLIST))
	@rm -rf $(SPARE_REPORT_BAD)
	@mkdir -p $(SPARE_REPORT_BAD)
	@python3 scripts/spare_report_bad.py untie $(SPARE_REPORT_BAD_SOURCE) $(SPARE_REPORT_BAD)/untied.def $(SPARE_REPORT_BAD)/untied.edit
	@python3 scripts/spare_report_bad.py move $(SPARE_REPORT_BAD_SOURCE) $(SPARE_REPORT_BAD)/moved.def $(SPARE_REPORT_BAD)/moved.edit
	@python3 scripts/spare_report_bad.py swapclock $(SPARE_REPORT_BAD_SOURCE) $(SPARE_REPORT_BAD)/swapped.def $(SPARE_REPORT_BAD)/swapped.edit
	@python3 scripts/spare_report_bad.py crowd $(SPARE_REPORT_BAD_SOURCE) $(SPARE_REPORT_BAD)/crowded.def $(SPARE_REPORT_BAD)/crowded.edit
	$(call spare_report_run,$(SPARE_REPORT_BAD)/untied.def,$(SPARE_FLOW)/2_place.def,$(SPARE_REPORT_BAD)/untied)
	$(call spare_report_run,$(SPARE_REPORT_BAD)/moved.def,$(SPARE_FLOW)/2_place.def,$(SPARE_REPORT_BAD)/moved)
	$(call spare_report_run,$(SPARE_REPORT_BAD)/swapped.def,$(SPARE_FLOW)/2_place.def,$(SPARE_REPORT_BAD)/swapped)
	$(call spare_report_run,$(SPARE_REPORT_BAD)/crowded.def,$(SPARE_FLOW)/2_place.def,$(SPARE_REPORT_BAD)/crowded)
	@for bad in untied moved swapped crowded; do \
	  if [ "$$(cat $(SPARE_REPORT_BAD)/$$bad/status)" = 0 ]; then echo "the report passed the $$bad copy"; exit 1; fi; done
	@grep -qF "spares: FAIL  input: $$(cat $(SPARE_REPORT_BAD)/untied.edit) is unconnected" $(SPARE_REPORT_BAD)/untied/report.log \
	  || { echo "the report failed, but not on the untied input $$(cat $(SPARE_REPORT_BAD)/untied.edit)"; exit 1; }
	@grep -qF "spares: FAIL  place: $$(cat $(SPARE_REPORT_BAD)/moved.edit) moved" $(SPARE_REPORT_BAD)/moved/report.log \
	  || { echo "the report failed, but not on the moved spare $$(cat $(SPARE_REPORT_BAD)/moved.edit)"; exit 1; }
	@grep -qF "spares: FAIL  branch: $$(cat $(SPARE_REPORT_BAD)/swapped.edit) is on the branch of" $(SPARE_REPORT_BAD)/swapped/report.log \
	  || { echo "the report failed, but not on the spare flop $$(cat $(SPARE_REPORT_BAD)/swapped.edit) on another branch"; exit 1; }
	@grep -qF "spares: FAIL  cluster: $$(cat $(SPARE_REPORT_BAD)/crowded.edit) (" $(SPARE_REPORT_BAD)/crowded/report.log \
	  || { echo "the report failed, but not on the logic cell $$(cat $(SPARE_REPORT_BAD)/crowded.edit) inside a cluster"; exit 1; }
	@echo "the report failed on all four bad copies, as it must"

spare-cells-picture:
	@echo "== spare picture"
	$(call spare_inputs,$(SPARE_FLOW)/final.def)
	@klayout -zz -r flow/picture_spare.py -rd def_file=$(SPARE_FLOW)/final.def -rd lef_dir=$(SPARE_REPORT_LEF_DIR) \
	  -rd png=$(SPARE_FLOW)/spares.png > $(SPARE_FLOW)/picture_spare.log 2>&1 || { tail -20 $(SPARE_FLOW)/picture_spare.log; exit 1; }
	@grep "^picture:" $(SPARE_FLOW)/picture_spare.log
