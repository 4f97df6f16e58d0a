#!/usr/bin/env python3
import argparse
import fnmatch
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


def side(folder, name, top, files, exposed=(), cut=(), registers=False):
    # registers that an invariant names become outputs of both sides
    selection = " ".join(f"w:{wire}" for wire in exposed)
    # a cut module is the same in both designs, so its outputs become inputs that both share
    everted = " ".join(["t:fakeram*"] + [f"t:{module}" for module in cut])
    boxes = [name for name in files if pathlib.Path(name).stem in cut]
    files = [name for name in files if name not in boxes]
    script = f"""
read_verilog -sv -lib {' '.join(MACROS + boxes)}
read_slang --top {top} --ignore-assertions --compat vcs {' '.join(files)}
hierarchy -top {top}
proc
flatten
memory -nomap
memory_map
opt_clean
expose -evert {everted}
{f"expose {selection}" if selection else ""}
rename {top} {name}
write_json {folder}/{name}.json
"""
    (folder / f"{name}.ys").write_text(script)
    if run(["yosys", "-q", "-s", str(folder / f"{name}.ys")], folder / f"{name}.log"):
        sys.exit(5)
    design = json.loads((folder / f"{name}.json").read_text())
    # the macros are cut out at their pins, so only the unit's own module stays
    design["modules"] = {name: design["modules"][name]}
    ungated = ungate(design["modules"][name])
    if registers:
        module = design["modules"][name]
        stored = {bit for cell in module["cells"].values() if cell["type"] == "$dff"
                  for bit in cell["connections"]["Q"]}
        for wire, net in module["netnames"].items():
            if (not net.get("hide_name") and wire not in module["ports"] and net["bits"]
                    and all(bit in stored for bit in net["bits"])):
                module["ports"][wire] = {"direction": "output", "bits": net["bits"]}
                REGISTERED.add(wire)
    (folder / f"{name}.json").write_text(json.dumps(design))
    return design["modules"][name]["ports"], ungated


# registers of the unit made ports for an invariant
REGISTERED = set()


def binary(value):
    return format(value, "032b")


# A register behind a clock gate loads at a clock edge exactly when the gate's latch, open while the clock is
# low, holds a 1, and that is the latch's input just before the edge. Each such register is put on the free
# clock with its gate's input as a load enable, so that the prover steps whole cycles. The gated clock itself
# then only reaches macro clock pins, which are not compared, and is replaced by the enable there.
def ungate(module):
    clock = module["ports"]["clk"]["bits"]
    cells = module["cells"]
    # the latch's input is the process's mux on the clock, whose clock-low side is the gate's enable
    low_side = {}
    for cell in cells.values():
        pins = cell["connections"]
        if cell["type"] == "$mux" and pins["S"] == clock and len(pins["Y"]) == 1:
            low_side[pins["Y"][0]] = pins["A"][0]
    latches = {}
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] == "$dlatch" and pins["EN"] == clock and int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            latches[pins["Q"][0]] = (name, low_side.get(pins["D"][0], pins["D"][0]))
    gated = {}
    for name, cell in cells.items():
        pins = cell["connections"]
        if cell["type"] == "$and" and len(pins["Y"]) == 1:
            for one, other in ((pins["A"], pins["B"]), (pins["B"], pins["A"])):
                if one == clock and other[0] in latches:
                    gated[pins["Y"][0]] = (name, latches[other[0]][0], latches[other[0]][1])
    if not gated:
        return 0
    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    used += [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    fresh = max(used) + 1
    moved = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        if "CLK" not in pins or pins["CLK"][0] not in gated:
            continue
        if cell["type"] != "$dff" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit(f"{name}: a {cell['type']} on a gated clock, which the proof can't take")
        width = len(pins["Q"])
        load = list(range(fresh, fresh + width))
        fresh += width
        cells[f"{name}$load"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": binary(width)}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": pins["Q"], "B": pins["D"], "S": [gated[pins["CLK"][0]][2]], "Y": load},
        }
        pins["D"] = load
        pins["CLK"] = clock
        moved += 1
    replace = {bit: enable for bit, (_, _, enable) in gated.items()}
    for name in [gate for gate, _, _ in gated.values()] + [latch for latch, _ in latches.values()]:
        cells.pop(name, None)
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [replace.get(bit, bit) for bit in bits]
    for port in module["ports"].values():
        port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]
    for net in module["netnames"].values():
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
    return moved


def resolve(pattern, ports):
    found = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
    if len(found) != 1:
        sys.exit(f"{pattern}: {len(found)} ports match")
    return found[0]


# Both designs take the same inputs, with the reset held for the first two cycles. A macro's writes are
# compared and its reads are not: its read data is one shared input where both designs read the same word in
# the cycle before, and free for each design elsewhere, since the two memories then hold the same words. Each
# wrapper clocks its macro only in cycles with ce, so the read data is held until the macro's next access.
def wrapper(ports, environment):
    exposed = {alias: resolve(pattern, ports)
               for alias, pattern in environment.get("expose", {}).items()}
    inputs = []
    equal = []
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
        if port in REGISTERED or port in exposed.values() and "differ" in environment:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in environment["differ"]):
                equal.append(f"({escaped('gold_' + port)} == {escaped('gate_' + port)})")
            continue
        if port in exposed.values():
            continue
        qualifier = environment.get("qualified", {}).get(port)
        if re.search(r"\.(clk|ce_in|we_in|addr_in|wd_in)$", port):
            pass
        elif qualifier:
            compares.append(f"({escaped('gold_' + qualifier)} && ({escaped('gold_' + port)} !== {escaped('gate_' + port)}))")
        else:
            compares.append(f"({escaped('gold_' + port)} !== {escaped('gate_' + port)})")
    logic = []
    for macro in macros:
        pin = {name: {copy: escaped(f"{copy}_{macro}.{name}") for copy in ("gold", "gate")}
               for name in ("ce_in", "we_in", "addr_in", "wd_in")}
        same = escaped(f"same_{macro}")
        width = len(ports[f"{macro}.rd_out"]["bits"])
        logic.append(f"reg {same} = 1'b0;")
        for copy in ("gold", "gate"):
            read = escaped(f"read_{copy}_{macro}")
            logic.append(f"reg {read} = 1'b0;")
            logic.append(f"reg [{width - 1}:0] {escaped(f'held_{copy}_{macro}')} = {width}'d0;")
            logic.append(f"always @(posedge clk) {read} <= {pin['ce_in'][copy]};")
            logic.append(f"always @(posedge clk) {escaped(f'held_{copy}_{macro}')} <= {escaped(f'data_{copy}_{macro}')};")
        logic.append(f"always @(posedge clk) {same} <= {pin['ce_in']['gold']} && {pin['ce_in']['gate']}"
                     f" && {pin['addr_in']['gold']} == {pin['addr_in']['gate']};")
        writes = {copy: f"({pin['ce_in'][copy]} && {pin['we_in'][copy]})" for copy in ("gold", "gate")}
        compares.append(f"({writes['gold']} !== {writes['gate']})")
        compares.append(f"({writes['gold']} && ({pin['addr_in']['gold']} !== {pin['addr_in']['gate']}"
                        f" || {pin['wd_in']['gold']} !== {pin['wd_in']['gate']}))")
    for macro in macros:
        width = len(ports[f"{macro}.rd_out"]["bits"])
        port = f"{macro}.rd_out"
        fresh = {"gold": escaped("free_" + port),
                 "gate": f"({escaped('same_' + macro)} ? {escaped('free_' + port)} : {escaped('other_' + port)})"}
        for copy in ("gold", "gate"):
            wires.append(f"wire [{width - 1}:0] {escaped(f'data_{copy}_{macro}')};")
            logic.append(f"assign {escaped(f'data_{copy}_{macro}')} = {escaped(f'read_{copy}_{macro}')}"
                         f" ? {fresh[copy]} : {escaped(f'held_{copy}_{macro}')};")
    lines = ["module proof_top (", "  output bad,", "  input clk,", "  input reset_request,"]
    lines.append(",\n".join("  " + line for line in inputs + environment.get("inputs", [])))
    lines.append(");")
    lines.append("  reg [1:0] step = 2'd0;")
    lines.append("  always @(posedge clk) if (step != 2'd2) step <= step + 2'd1;")
    lines.append(environment.get("reset", "  wire reset_n = step == 2'd2 && !reset_request;"))
    lines.extend("  " + wire for wire in wires)
    for alias, wire in ((alias, wire) for alias, wire in exposed.items() if alias != wire):
        width = len(ports[wire]["bits"])
        bits = f"[{width - 1}:0] " if width > 1 else ""
        for copy in ("gold", "gate"):
            lines.append(f"  wire {bits}{copy}_{alias} = {escaped(copy + '_' + wire)};")
    lines.extend("  " + line for line in logic + environment.get("logic", []))
    for copy in ("gold", "gate"):
        pins = [f".{escaped(port)}({value})" for port, value in connections]
        for port, info in ports.items():
            if port.endswith(".rd_out"):
                macro = port.rsplit(".", 1)[0]
                pins.append(f".{escaped(port)}({escaped(f'data_{copy}_{macro}')})")
            elif info["direction"] == "output":
                pins.append(f".{escaped(port)}({escaped(copy + '_' + port)})")
        lines.append(f"  {copy} u_{copy} (" + ", ".join(pins) + ");")
    differ = " || ".join(compares) or "1'b0"
    # an invariant is proved along with the ports, which makes the property inductive
    held = " && ".join([environment.get("invariant", "1'b1")] + equal)
    bad = f"step == 2'd2 && ({environment.get('compare_when', '1')} && ({differ}) || !({held}))"
    # a register without a reset must be covered in the reset's cycles too, or induction starts from any value
    if "reset_invariant" in environment:
        reset_held = " && ".join([environment["reset_invariant"]] + equal)
        bad += f" || step != 2'd2 && !(step != 2'd3 && {reset_held})"
    lines.append(f"  assign bad = {bad};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a drawn mutant equal to the frozen RTL at its unit's ports, "
                                                 "from reset. Exit 0 proved, 1 not equal, 2 no answer, 5 a step failed.")
    parser.add_argument("level")
    parser.add_argument("number", type=int)
    parser.add_argument("folder")
    parser.add_argument("--draw", default="R2", choices=sorted(mutant_edits.DRAWS))
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--case", type=pathlib.Path,
                        help="a JSON whose 'old' and 'new' replace the mutant's text, in the same unit and limits")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    change = None
    if args.case:
        case = json.loads(args.case.read_text())
        change = case["old"], case["new"]
    top, frozen, others, mutated, environment = mutant_edits.write(args.level, args.number, folder / "mutated",
                                                                       args.draw, change)
    limits = mutant_edits.ENVIRONMENTS.get(environment, {})
    exposed = limits.get("expose", {}).values()
    cut = limits.get("cut", [])
    registers = "differ" in limits
    ports, moved = side(folder, "gold", top, others + [frozen], exposed, cut, registers)
    gate_ports, _ = side(folder, "gate", top, others + [str(mutated)], exposed, cut, registers)
    if gate_ports.keys() != ports.keys():
        sys.exit(5)
    (folder / "proof_top.v").write_text(wrapper(ports, limits))
    print(f"{moved} registers of the frozen unit moved from gated clocks to load enables")

    # every register starts at 0 in both designs, as in the sign-off's own proofs
    script = f"""
read_json {folder}/gold.json
read_json {folder}/gate.json
read_verilog -sv {folder}/proof_top.v
hierarchy -top proof_top
proc
flatten
memory_map
opt_clean
async2sync
dffunmap
setundef -init -zero
setundef -zero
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

    # with an invariant the property is meant to hold by induction over one cycle, from the initial state
    if "invariant" in limits:
        induction = script.replace(f"write_aiger -zinit {folder}/proof.aig",
                                   "sat -tempinduct -prove bad 0 -set-init-zero -maxsteps 1")
        (folder / "induct.ys").write_text(induction)
        status = run(["timeout", str(args.seconds), "yosys", "-s", str(folder / "induct.ys")], folder / "prove.log")
        text = (folder / "prove.log").read_text()
        # a failed base case breaks the invariant or the ports from reset, which need not make the designs differ
        if status == 0 and "Induction step proven: SUCCESS" in text:
            verdict, code = "equivalent (induction)", 0
        elif "model found for base case" in text:
            verdict, code = "no answer (the property fails from reset)", 2
        elif "Induction step failed" in text:
            verdict, code = "no answer (the induction step fails)", 2
        else:
            verdict, code = f"no answer (induction, exit {status})", 2
        print(f"{args.level} mutant {args.number} of {args.draw} in {top}: {verdict}")
        sys.exit(code)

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
    print(f"{args.level} mutant {args.number} of {args.draw} in {top}: {verdict}")
    sys.exit(code)


if __name__ == "__main__":
    main()
