#!/bin/bash
# equivalence of a gate netlist with the RTL
#
# usage: TOP=.. NETLIST=.. HINTS=.. LIBS=".." RTL=".." PARAMETERS=".." equivalence.sh FOLDER
# optional: BLACKBOXES="module.." CLOCKS="clk.." REMOVE_PORTS="port.." THREADS=n
# eqcheck refuses inputs in its own folder and paths through links, so it runs
# in the real folder with the reference and the netlist one folder below.
set -euo pipefail

folder=$(realpath -m "$1")
rm -rf "$folder"
mkdir -p "$folder/reference" "$folder/netlist"
# the chains drive scan_out, which the RTL ties low, so the check leaves these
# outputs out on both sides: the netlist keeps them as wires
python3 - "$NETLIST" "$folder/netlist/netlist.v" "${REMOVE_PORTS:-}" <<'EDIT'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(source).read()
for port in ports:
    header_end = text.index(");") + 1
    header = re.sub(rf"\s*,\s*{port}\b(?=\s*\))|\b{port}\s*,\s*", "", text[:header_end], count=1)
    text = header + text[header_end:]
    text = re.sub(rf"^(\s*)output(\s+\[[^]]+\])?\s+{port}\s*;", r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
open(target, "w").write(text)
EDIT
cp -r "$(realpath "$HINTS")" "$folder/hints"

parameters=()
for parameter in $PARAMETERS; do
  parameters+=(-G "$parameter")
done
libraries=()
for lib in $LIBS; do
  libraries+=(--lib "$lib")
done

removed=()
for port in ${REMOVE_PORTS:-}; do
  removed+=(--remove-port "$port")
done
boxes=()
for box in ${BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done

gatesyn ref --top "$TOP" "${libraries[@]}" "${parameters[@]}" "${removed[@]}" "${boxes[@]}" --ignore-assertions \
  -o "$folder/reference/reference.v" --findings "$folder/reference/findings.txt" $RTL

# x in the reference (undriven bits, reads past an end) may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/reference/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " $LIBS)
clocks=(${CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")

# with several clocks the control rule ends in no answer (control-hazard), so
# it is off and glitches and crossings between the clocks go unchecked here
clock_rule=
if (( ${#clocks[@]} > 1 )); then
  clock_rule=$'\ncontrol_rule: off'
fi

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/netlist.v', 'reference/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]$clock_rule
constants: {scan_en: 0}
hints: ['hints']
report_json: 'report.json'
budget_wall_s: 3600
threads: ${THREADS:-3}
JOB

cd "$folder"
eqcheck --config job.yaml
