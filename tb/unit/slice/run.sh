#!/usr/bin/env bash
# slice unit testbench in both simulators; FIT_FILES may name a stand-in for the fit unit
set -euo pipefail
cd "$(dirname "$0")/../../.."

OUT=${OUT:-build/slice/unit}
SEED=${SEED:-1}
mkdir -p "$OUT"

fit_files=${FIT_FILES:-$(ls rtl/slice/ofi_fit*.sv rtl/slice/ofi_div*.sv)}
slice_files=$(ls rtl/slice/*.sv | grep -v -e '/ofi_fit' -e '/ofi_div')
printf '%s\n' tb/macros/*.v tb/cells/*.v rtl/common/*.sv $fit_files $slice_files \
  tb/unit/slice/tb_slice.sv > "$OUT/files.f"

# six special tiles, each after a random one, then random tiles
python3 tb/unit/slice/gen_vectors.py --out "$OUT/vectors" --set mixed --tiles 4 --seed "$SEED"
tiles=$(cat "$OUT/vectors/tiles.txt")

for lanes in 1 2; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -GFIT_LANES=$lanes --top-module tb_slice \
    -f "$OUT/files.f" --Mdir "$OUT/verilator$lanes" -o tb_slice > "$OUT/verilator$lanes.log" 2>&1
done

# mode 1 sends as fast as the credits allow and measures the tile interval,
# mode 0 leaves random gaps and holds cl_ready low at random, mode 2 also
# holds each tile's seeds until its first sweep has started, and mode 3
# resets the slice twice in mid-tile
"$OUT/verilator1/tb_slice" +verilator+seed+"$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=1 \
  | tee "$OUT/verilator1_mode1.log"
"$OUT/verilator1/tb_slice" +verilator+seed+"$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=0 \
  | tee "$OUT/verilator1_mode0.log"
"$OUT/verilator1/tb_slice" +verilator+seed+"$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=2 \
  | tee "$OUT/verilator1_mode2.log"
"$OUT/verilator1/tb_slice" +verilator+seed+"$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=3 \
  | tee "$OUT/verilator1_mode3.log"
"$OUT/verilator2/tb_slice" +verilator+seed+"$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=1 \
  | tee "$OUT/verilator2_mode1.log"

tools/simulate.sh -f "$OUT/files.f" --top tb_slice --seed "$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=0 \
  | tee "$OUT/sim4_mode0.log"
tools/simulate.sh -f "$OUT/files.f" --top tb_slice --seed "$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=1 \
  | tee "$OUT/sim4_mode1.log"
tools/simulate.sh -f "$OUT/files.f" --top tb_slice --seed "$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=2 \
  | tee "$OUT/sim4_mode2.log"
tools/simulate.sh -f "$OUT/files.f" --top tb_slice --seed "$SEED" +vec="$OUT/vectors" +tiles="$tiles" +mode=3 \
  | tee "$OUT/sim4_mode3.log"
