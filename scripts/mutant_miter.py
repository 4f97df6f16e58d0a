#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

import mutant_edits

MACROS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeram7_256x32.v",
          "tb/macros/fakeram7_256x34.v", "tb/macros/fakeram7_128x64.v"]


def run(command, log, folder=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder).returncode


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def side(folder, name, top, files):
    script = f"""
read_verilog -sv -lib {' '.join(MACROS)}
read_slang --top {top} --ignore-assertions --compat vcs {' '.join(files)}
hierarchy -top {top}
proc
flatten
opt_clean
expose -evert t:fakeram*
rename {top} {name}
write_verilog -noattr {folder}/{name}.v
write_json {folder}/{name}.json
"""
    (folder / f"{name}.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(folder / f"{name}.ys")], folder / f"{name}.log"):
        sys.exit(5)
    return json.loads((folder / f"{name}.json").read_text())["modules"][name]["ports"]


# Both designs take the same inputs, with the reset held for the first two cycles. A macro's writes are
# compared and its reads are not: its read data is one shared input where both designs read the same word in
# the cycle before, and free for each design elsewhere, since the two memories then hold the same words.
def wrapper(ports, environment):
    inputs = []
    connections = []
    compares = []
    wires = []
    macros = sorted({port.rsplit(".", 1)[0] for port in ports if port.endswith(".ce_in")})
    for port, info in ports.items():
        width = len(info["bits"])
        bits = f"[{width - 1}:0] " if width > 1 else ""
        if info["direction"] == "input":
            if port == "clk" or port.endswith(".clk"):
                connections.append((port, "clk"))
            elif port == "rst_n":
                connections.append((port, "reset_n"))
            elif port == "scan_en":
                connections.append((port, "1'b0"))
            elif port.endswith(".rd_out"):
                inputs.append(f"input {bits}{escaped('free_' + port)}")
                inputs.append(f"input {bits}{escaped('other_' + port)}")
            elif port in environment.get("driven", {}):
                connections.append((port, environment["driven"][port]))
            else:
                inputs.append(f"input {bits}{escaped('free_' + port)}")
                connections.append((port, escaped("free_" + port)))
            continue
        for copy in ("gold", "gate"):
            wires.append(f"wire {bits}{escaped(copy + '_' + port)};")
        if not re.search(r"\.(ce_in|we_in|addr_in|wd_in)$", port):
            compares.append(f"({escaped('gold_' + port)} !== {escaped('gate_' + port)})")
    logic = []
    for macro in macros:
        pin = {name: {copy: escaped(f"{copy}_{macro}.{name}") for copy in ("gold", "gate")}
               for name in ("ce_in", "we_in", "addr_in", "wd_in")}
        same = escaped(f"same_{macro}")
        logic.append(f"reg {same} = 1'b0;")
        logic.append(f"always @(posedge clk) {same} <= {pin['ce_in']['gold']} && {pin['ce_in']['gate']}"
                     f" && {pin['addr_in']['gold']} == {pin['addr_in']['gate']};")
        writes = {copy: f"({pin['ce_in'][copy]} && {pin['we_in'][copy]})" for copy in ("gold", "gate")}
        compares.append(f"({writes['gold']} !== {writes['gate']})")
        compares.append(f"({writes['gold']} && ({pin['addr_in']['gold']} !== {pin['addr_in']['gate']}"
                        f" || {pin['wd_in']['gold']} !== {pin['wd_in']['gate']}))")
    lines = ["module proof_top (", "  output bad,", "  input clk,", "  input reset_request,"]
    lines.append(",\n".join("  " + line for line in inputs + environment.get("inputs", [])))
    lines.append(");")
    lines.append("  reg [1:0] step = 2'd0;")
    lines.append("  always @(posedge clk) if (step != 2'd2) step <= step + 2'd1;")
    lines.append(environment.get("reset", "  wire reset_n = step == 2'd2 && !reset_request;"))
    lines.extend("  " + wire for wire in wires)
    lines.extend("  " + line for line in logic + environment.get("logic", []))
    for copy in ("gold", "gate"):
        pins = [f".{escaped(port)}({value})" for port, value in connections]
        for port, info in ports.items():
            if port.endswith(".rd_out"):
                macro = port.rsplit(".", 1)[0]
                value = escaped("free_" + port)
                if copy == "gate":
                    value = f"({escaped('same_' + macro)} ? {value} : {escaped('other_' + port)})"
                pins.append(f".{escaped(port)}({value})")
            elif info["direction"] == "output":
                pins.append(f".{escaped(port)}({escaped(copy + '_' + port)})")
        lines.append(f"  {copy} u_{copy} (" + ", ".join(pins) + ");")
    differ = " || ".join(compares) or "1'b0"
    lines.append(f"  assign bad = step == 2'd2 && ({differ});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a drawn mutant equal to the frozen RTL at its unit's ports, "
                                                 "from reset. Exit 0 proved, 1 not equal, 2 no answer, 5 a step failed.")
    parser.add_argument("level")
    parser.add_argument("number", type=int)
    parser.add_argument("folder")
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    top, frozen, others, mutated, environment = mutant_edits.write(args.level, args.number, folder / "mutated")
    ports = side(folder, "gold", top, others + [frozen])
    gate_ports = side(folder, "gate", top, others + [str(mutated)])
    if gate_ports.keys() != ports.keys():
        sys.exit(5)
    limits = mutant_edits.ENVIRONMENTS.get(environment, {})
    (folder / "proof_top.v").write_text(wrapper(ports, limits))
    # clock gates are latches, so every register is then stepped by the clock's own samples
    registers = "clk2fflogic" if limits.get("clock_gates") else "async2sync\ndffunmap"

    # every register starts at 0 in both designs, as in the sign-off's own proofs
    script = f"""
read_verilog {folder}/gold.v {folder}/gate.v
read_verilog -sv {folder}/proof_top.v
hierarchy -top proof_top
proc
flatten
memory_map
opt_clean
{registers}
setundef -init -zero
opt -fast
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
write_aiger -zinit {folder}/proof.aig
"""
    (folder / "aiger.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(folder / "aiger.ys")], folder / "aiger.log"):
        sys.exit(5)
    # the prover's own steps stop its property search after a minute; what it leaves is searched again
    status = run(["timeout", str(args.seconds), "yosys-abc", "-c",
                  "read_aiger proof.aig; print_stats; strash; dprove -v"], folder / "prove.log", folder)
    text = (folder / "prove.log").read_text()
    if "UNDECIDED" in text and (folder / "sm01.aig").exists():
        status = run(["timeout", str(args.seconds + 60), "yosys-abc", "-c",
                      f"read_aiger sm01.aig; print_stats; pdr -T {args.seconds} -v"], folder / "search.log", folder)
        text = (folder / "search.log").read_text()
    if re.search(r"Networks are equivalent|Property proved", text):
        verdict, code = "equivalent", 0
    elif re.search(r"Networks are (not|NOT) equivalent|was asserted in frame|Output \d+ of miter .* was asserted", text):
        verdict, code = "not equivalent", 1
    else:
        verdict, code = f"no answer (prover exit {status})", 2
    print(f"{args.level} mutant {args.number} in {top}: {verdict}")
    sys.exit(code)


if __name__ == "__main__":
    main()
