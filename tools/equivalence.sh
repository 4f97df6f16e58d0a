#!/bin/bash
# equivalence of a gate netlist with the RTL
#
# usage: TOP=.. NETLIST=.. HINTS=.. LIBS=".." RTL=".." PARAMETERS=".." equivalence.sh FOLDER
# eqcheck refuses inputs in its own folder and paths through links, so it runs
# in the real folder with the reference and the netlist one folder below.
set -euo pipefail

folder=$(realpath -m "$1")
rm -rf "$folder"
mkdir -p "$folder/reference" "$folder/netlist"
cp "$NETLIST" "$folder/netlist/netlist.v"
cp -r "$(realpath "$HINTS")" "$folder/hints"

parameters=()
for parameter in $PARAMETERS; do
  parameters+=(-G "$parameter")
done
libraries=()
for lib in $LIBS; do
  libraries+=(--lib "$lib")
done

gatesyn ref --top "$TOP" "${libraries[@]}" "${parameters[@]}" --ignore-assertions \
  -o "$folder/reference/reference.v" --findings "$folder/reference/findings.txt" $RTL

# x in the reference (undriven bits, reads past an end) may take any value
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/reference/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " $LIBS)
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
clock: ['clk']
constants: {scan_en: 0}
hints: ['hints']
report_json: 'report.json'
budget_wall_s: 3600
threads: ${THREADS:-3}
JOB

cd "$folder"
eqcheck --config job.yaml
