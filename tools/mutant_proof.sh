#!/bin/bash
# equivalence of a drawn mutant with the frozen RTL, from reset, at one unit
#
# usage: mutant_proof.sh LEVEL NUMBER FOLDER [DRAW], from the repository root; DRAW is R2 (release 1.2)
# unless given
# The netlist of the mutated unit is checked against its own RTL first, so
# that the second check, against the frozen RTL from reset, speaks for the
# mutant. Only exit 0 of both passes.
set -uo pipefail

level=$1
number=$2
folder=$(realpath -m "$3")
draw=${4:-R2}
root=$(pwd)
tools=$(dirname "$(realpath "$0")")

rm -rf "$folder"
mkdir -p "$folder/mutated" "$folder/golden" "$folder/mutant" "$folder/net"
read -r top frozen others < <(python3 scripts/mutant_edits.py "$level" "$number" "$folder/mutated" --draw "$draw") || exit 5
mutated=$folder/mutated/$(basename "$frozen")

gatesyn ref --top "$top" --ignore-assertions -o "$folder/golden/ref.v" --findings "$folder/golden/findings.txt" \
  $others "$frozen" > "$folder/ref_golden.log" 2>&1 || exit 5
gatesyn ref --top "$top" --ignore-assertions -o "$folder/mutant/ref.v" --findings "$folder/mutant/findings.txt" \
  $others "$mutated" > "$folder/ref_mutant.log" 2>&1 || exit 5

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
UNIT_OUT=$folder/syn UNIT_TOP=$top UNIT_LIBS="$libs" UNIT_FILES="$others $mutated" \
  gatesyn "$tools/mutant_unit.tcl" > "$folder/syn.log" 2>&1 || exit 5
cp "$folder/syn/netlist.v" "$folder/net/netlist.v"
cp -r "$folder/syn/hints" "$folder/hints"

lib_list=$(printf "'%s', " $libs)
for check in mutant golden; do
  if [ "$check" = mutant ]; then
    mode="mode: replace"
  else
    mode=$'mode: reset\nreset: {rst_n: 0}\nreset_cycles: 2'
  fi
  cat > "$folder/job_$check.yaml" <<JOB
input_paths:
  - ['$check/ref.v', '$check/ref.v.boxes']
  - ['net/netlist.v', '$check/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
$mode
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['hints']
report_json: 'report_$check.json'
budget_wall_s: ${BUDGET_S:-500}
threads: ${THREADS:-2}
JOB
  (cd "$folder" && eqcheck --config "job_$check.yaml" > "eq_$check.log" 2>&1)
  status=$?
  echo "$level $number against the $check RTL: exit $status, $(grep -h 'Verdict' "$folder/eq_$check.log" | sed 's/.*Verdict: //' | cut -c1-160)"
  [ $status = 0 ] || exit $status
done
cd "$root"
