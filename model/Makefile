# Model checking of the cache protocol

BUILD ?= ../build/cache/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 300

MODELS = l2_port l2_port_one_credit cache_pipeline cache_pipeline_one_miss

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# Derive the smaller configurations
$(BUILD)/l2_port.m: l2_port.m | $(BUILD)
	cp $< $@

$(BUILD)/l2_port_one_credit.m: l2_port.m | $(BUILD)
	sed 's/^  CREDITS: 2;/  CREDITS: 1;/' $< > $@
	grep -q '^  CREDITS: 1;' $@

$(BUILD)/cache_pipeline.m: cache_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/cache_pipeline_one_miss.m: cache_pipeline.m | $(BUILD)
	sed 's/^  MISSES: 2;/  MISSES: 1;/' $< > $@
	grep -q '^  MISSES: 1;' $@

# Generate, compile and run each verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "checking $*"
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log
	@tail -1 $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
