# ECO 1: the line request count in the completion record
# The 1.0 sources stay as released. The patches in eco/ are applied to a copy,
# and the layout is changed on the 1.0 routed database.

ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Copy the sources and apply the patches
# The copy is made again only when a source or a patch changes its contents.
$(ECO1)/src.sum: $(RTL_FILES) $(MACRO_MODELS) rtl/lint.vlt $(wildcard tb/*.sv tests/unit/*.sv tests/unit/*.mk) $(ECO1_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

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
