# fit unit testbench in Verilator and in the four-state simulator; run from this folder with 'make'

ROOT := $(abspath ../../..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/fit
VECTORS := $(BUILD)/vectors
BENCH := $(BUILD)/verilator/tb_fit
MODEL ?= $(ROOT)/model/ofi_model.py
SEEDS := 1 2 3

.ONESHELL:
.SHELLFLAGS := -o pipefail -ec
.PHONY: all vectors bench run four_state clean

all: run four_state

vectors: $(VECTORS)/info.hex

$(VECTORS)/info.hex: gen_vectors.py $(MODEL) Makefile
	python3 gen_vectors.py --model $(MODEL) --out $(VECTORS)

bench: $(BENCH)

$(BENCH): files.f tb_fit.sv $(wildcard $(ROOT)/rtl/slice/ofi_fit*.sv $(ROOT)/rtl/slice/ofi_div*.sv)
	cd $(ROOT)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-LATCH \
	  --top-module tb_fit -f tb/unit/fit/files.f --Mdir $(BUILD)/verilator -o tb_fit

run: vectors bench
	for seed in $(SEEDS); do
	  $(BENCH) +vectors=$(VECTORS) +verilator+seed+$$seed | tee $(BUILD)/last.log | grep -E 'latency|passed'
	  grep -q '^BENCH PASS' $(BUILD)/last.log
	done

four_state: vectors
	cd $(ROOT)
	$(call simulation_run,tb/unit/fit/files.f,tb_fit,1,+vectors=$(VECTORS),$(BUILD)/four_state.log)
	grep -E 'latency|passed' $(BUILD)/four_state.log

clean:
	rm -rf $(BUILD)/verilator $(VECTORS)
