#!/bin/bash
# one unit of the working tree against the same unit of a reference revision,
# from reset with scan_en at 0, for scripts/release_equivalence.py, which sets
# PROOF_* and reads the last line: RESULT unit verdict seconds note
#
# usage: release_proof.sh UNIT FOLDER
set -uo pipefail

unit=$1
folder=$(realpath -m "$2")
tools=$(dirname "$(realpath "$0")")
start=$(date +%s)

result() {
  echo "RESULT $unit $1 $(( $(date +%s) - start )) $2"
  exit 0
}

rm -rf "$folder"
mkdir -p "$folder/reference" "$folder/working" "$folder/net"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
libraries=()
for lib in $libs; do
  libraries+=(--lib "$lib")
done
boxes=()
for box in ${PROOF_BOXES:-}; do
  boxes+=(--blackbox "$box")
done

# both references, and the working unit synthesized
for side in reference working; do
  if [ $side = reference ]; then files=$PROOF_REFERENCE_FILES; else files=$PROOF_WORKING_FILES; fi
  gatesyn ref --top "$unit" "${libraries[@]}" "${boxes[@]}" --remove-port scan_out --ignore-assertions \
    -o "$folder/$side/ref.v" --findings "$folder/$side/findings.txt" $files ${PROOF_MODELS:-} \
    > "$folder/ref_$side.log" 2>&1 || result error "the $side reference could not be written (ref_$side.log)"
done
UNIT_OUT=$folder/syn UNIT_TOP=$unit UNIT_LIBS="$libs" UNIT_FILES="$PROOF_WORKING_FILES ${PROOF_MODELS:-}" \
  UNIT_BOXES="${PROOF_BOXES:-}" UNIT_RESETS="${PROOF_RESET:-}" \
  gatesyn "$tools/mutant_unit.tcl" > "$folder/syn.log" 2>&1 || result error "synthesis failed (syn.log)"
cp -r "$folder/syn/hints" "$folder/hints"

# scan_out leaves the netlist as a wire; a reference without scan_en gets
# it as an input that nothing reads
python3 - "$folder/syn/netlist.v" "$folder/net/netlist.v" "$folder/reference/ref.v" <<'EDIT' || result error "the port edit failed"
import re
import sys

netlist, target, reference = sys.argv[1:]
text = open(netlist).read()
header_end = text.index(");") + 1
if re.search(r"\bscan_out\b", text[:header_end]):
    header = re.sub(r"\s*,\s*scan_out\b(?=\s*\))|\bscan_out\s*,\s*", "", text[:header_end], count=1)
    text = header + text[header_end:]
    text = re.sub(r"^(\s*)output(\s+\[[^]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)

text = open(reference).read()
header_end = text.index(");")
if not re.search(r"\bscan_en\b", text[:header_end]):
    text, count = re.subn(r"^(module \S+\()", r"\1scan_en, ", text, count=1, flags=re.M)
    text, added = re.subn(r"^(module [^;]*;\n)", r"\1  input scan_en;\n", text, count=1, flags=re.M)
    if count != 1 or added != 1:
        sys.exit("no module header in " + reference)
    open(reference, "w").write(text)
EDIT

lib_list=$(printf "'%s', " $libs)
if [ -n "${PROOF_RESET:-}" ]; then
  start_rule=$'mode: reset\nreset: {'"$PROOF_RESET"$': 0}\nreset_cycles: 2'
else
  start_rule="mode: replace"
fi

# the netlist against its own RTL, then against the reference's. Against the
# reference only a macro model's x may take any value, since it stands for read
# data after an edge without a read; any other x there must match every value.
macro_pattern="^\s*($(echo ${PROOF_BOXES:-none} | tr ' ' '|'))\b"
status=()
for check in working reference; do
  golden_x=free
  if [ $check = working ]; then
    rules="mode: replace"
    grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/$check/findings.txt" && golden_x=dont_care
  else
    rules=$start_rule
    grep -qE "$macro_pattern" "$folder/$check/ref.v" && golden_x=dont_care
  fi
  cat > "$folder/job_$check.yaml" <<JOB
input_paths:
  - ['$check/ref.v', '$check/ref.v.boxes']
  - ['net/netlist.v', '$check/ref.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${lib_list%, }]
$rules
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['hints']
report_json: 'report_$check.json'
budget_wall_s: ${PROOF_BUDGET_S:-600}
threads: ${PROOF_THREADS:-2}
JOB
  (cd "$folder" && eqcheck --config "job_$check.yaml" > "eq_$check.log" 2>&1)
  status+=($?)
  grep -h 'Verdict:' "$folder/eq_$check.log" | sed 's/.*Verdict: /  /' | cut -c1-400
done

own=${status[0]}
against=${status[1]}
verdict_of() { grep -ho 'Verdict: [A-Z-]*' "$folder/eq_$1.log" | tail -1 | cut -d' ' -f2; }
if [ -n "${PROOF_RESET:-}" ]; then
  terms="from 2 cycles of $PROOF_RESET low"
else
  terms="from any power-up state"
fi
[ "$golden_x" = dont_care ] && terms="$terms, read data after an edge without a read taken as any value"
if (( own > 2 || against > 2 )); then
  result error "the checker exited $own against the unit's own RTL and $against against the reference"
elif (( own == 1 )); then
  result error "the netlist differs from the unit's own RTL (eq_working.log)"
elif (( against == 1 )); then
  result different "$(grep -h 'points that differ' "$folder/eq_reference.log" | head -1 \
    | sed -E 's/.*\(([0-9]+)\): (.*)/\1 points differ: \2/' | cut -c1-240)"
elif (( own == 2 || against == 2 )); then
  result undecided "no answer within ${PROOF_BUDGET_S:-600} s: $(verdict_of working) against the unit's own RTL, $(verdict_of reference) against the reference"
fi
result proved "$terms"
