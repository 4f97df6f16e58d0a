#!/usr/bin/env bash
# fit unit testbench in both simulators; MODEL names the reference model file
set -euo pipefail
cd "$(dirname "$0")/../../.."

MODEL=${MODEL:-model/ofi_model.py}
OUT=${OUT:-build/fit}
SEED=${SEED:-1}

python3 tb/unit/fit/gen_vectors.py --model "$MODEL" --out "$OUT/vectors" --seed "$SEED"

verilator --binary --timing -j 3 -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-LATCH --top-module tb_fit \
  -f tb/unit/fit/files.f --Mdir "$OUT/verilator" -o tb_fit > "$OUT/verilator.log" 2>&1
"$OUT/verilator/tb_fit" +verilator+seed+"$SEED" +vectors="$OUT/vectors" | tee "$OUT/verilator_run.log"

poppy sim -f tb/unit/fit/files.f --top tb_fit --seed "$SEED" +vectors="$OUT/vectors" | tee "$OUT/poppy_run.log"
