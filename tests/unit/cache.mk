# Cache unit testbench in Verilator
#   make -f tests/unit/cache.mk [SEED=n]

CACHE_BUILD ?= build/cache/tb
SEED ?= 1

CACHE_SOURCES = \
	rtl/macros/fakeram_256x64.v \
	rtl/macros/fakeram7_256x34.v \
	rtl/cmp_sram_bank.sv \
	rtl/cmp_sram_tag.sv \
	rtl/cmp_cache.sv \
	tests/unit/cache_tb.sv

.PHONY: cache-test cache-lint

cache-test: $(CACHE_BUILD)/Vcache_tb
	$(CACHE_BUILD)/Vcache_tb +seed=$(SEED)

$(CACHE_BUILD)/Vcache_tb: $(CACHE_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module cache_tb \
		--Mdir $(CACHE_BUILD) -o Vcache_tb $(CACHE_SOURCES)

cache-lint:
	verilator --lint-only -Wall --top-module cmp_cache $(filter-out tests/%,$(CACHE_SOURCES))
	TMPDIR=/tmp yosys -q -p 'read_slang $(filter-out tests/%,$(CACHE_SOURCES)); hierarchy -top cmp_cache; proc; check -assert'
