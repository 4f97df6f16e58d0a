# stitch unit testbench in Verilator; run from this folder with 'make'

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/stitch
VECTORS := $(BUILD)/vectors
BENCH := $(BUILD)/verilator/tb_stitch
FRAMES := 3x2 2x2 1x1 row rows 4x3 case00 case01 case03 case05 3x2s 2x3 wide 1x4
SEEDS := 1 2 3
LOADS := "+gap=0 +stall=0 +rate" "+gap=30 +stall=30" "+gap=0 +stall=60" "+gap=70 +stall=10" "+gap=5 +stall=90" "+gap=20 +stall=30 +reset=20000" "+gap=0 +stall=50 +reset=120000"

.PHONY: all vectors bench run full clean

all: run full

vectors: $(VECTORS)/info.hex

$(VECTORS)/info.hex: gen_vectors.py tb_stitch.sv $(ROOT)/model/ofi_model.py $(ROOT)/model/gen_cases.py Makefile
	python3 gen_vectors.py --out $(VECTORS) $(FRAMES)

bench: $(BENCH)

$(BENCH): stitch.f tb_stitch.sv $(wildcard $(ROOT)/rtl/stitch/*.sv)
	cd $(ROOT) && verilator --binary --timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD \
	  --top-module tb_stitch -f tb/unit/stitch/stitch.f --Mdir $(BUILD)/verilator -o tb_stitch

run: vectors bench
	@set -e; for seed in $(SEEDS); do for load in $(LOADS); do \
	  echo "seed $$seed $$load"; \
	  $(BENCH) +vectors=$(VECTORS) $$load +verilator+seed+$$seed | tee $(BUILD)/last.log | grep -E 'reset after|matched|PASS'; \
	  grep -q '^PASS' $(BUILD)/last.log; \
	done; done

# one default frame of 35x20 tiles, then a frame of one tile
full: bench gen_vectors.py
	python3 gen_vectors.py --out $(BUILD)/full 1080p 1x1
	$(BENCH) +vectors=$(BUILD)/full +gap=10 +stall=20 +verilator+seed+4 | tee $(BUILD)/full.log | grep -E 'matched|PASS'
	grep -q '^PASS' $(BUILD)/full.log

clean:
	rm -rf $(BUILD)/verilator $(VECTORS) $(BUILD)/full
