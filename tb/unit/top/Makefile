# top unit testbench in Verilator and in the four-state simulator; run from this folder with 'make'
# STANDINS names a folder with behavioural ofi_slice.sv and ofi_stitch.sv (see README.rst)

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/top
STANDINS ?= $(BUILD)
RESULTS ?= 64
SEEDS := 1 2 3
DEFINES := -DSTANDIN_RESULTS=$(RESULTS) -DTB_RESULTS=$(RESULTS)
SOURCES := $(shell sed 's|^|$(ROOT)/|' files.f) $(STANDINS)/ofi_slice.sv $(STANDINS)/ofi_stitch.sv
BENCH := $(BUILD)/verilator/tb_top

.ONESHELL:
.SHELLFLAGS := -o pipefail -ec
.PHONY: all bench run four_state clean

all: run four_state

$(BUILD)/all.f: files.f Makefile
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $@

bench: $(BENCH)

$(BENCH): $(BUILD)/all.f $(SOURCES)
	verilator --binary --timing --assert -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(DEFINES) --top-module tb_top -f $(BUILD)/all.f --Mdir $(BUILD)/verilator -o tb_top > $(BUILD)/verilator.log 2>&1

run: bench
	for seed in $(SEEDS); do
	  $(BENCH) +verilator+seed+$$seed > $(BUILD)/last.log 2>&1 || { tail -20 $(BUILD)/last.log; exit 1; }
	  grep -q '^BENCH PASS' $(BUILD)/last.log && ! grep -q 'BENCH FAIL' $(BUILD)/last.log || { tail -20 $(BUILD)/last.log; exit 1; }
	  echo "seed $$seed passed"
	done

four_state: $(BUILD)/all.f
	$(call simulation_run,$(BUILD)/all.f,tb_top,1,--timescale 1ps/1ps $(DEFINES),$(BUILD)/four_state.log)
	echo "four-state run passed"

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/all.f $(BUILD)/*.log
