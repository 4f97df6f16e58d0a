#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import gating_share

# every clock with the top's signal that is high while its domain is out of reset
CLOCKS = {"clk": "core_rst_n", "pclk": "apb_rst_n"}
SRAM = re.compile(r"fakeram\w*$")
SRAM_COUNT = 29
UNDER = 0.5

HEADER_KEYWORDS = ("$date", "$version", "$timescale", "$comment")
BODY_KEYWORDS = ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end")


class Failure(Exception):
    pass


class Register:
    def __init__(self, path, level, instance, unit):
        self.path = path
        self.level = level
        self.instance = instance
        self.unit = unit
        self.flops = 0
        self.gated = 0
        self.gates = set()
        self.ports = set()


def read_block(netlists):
    """Registers and SRAMs of the whole block, by path below the top.

    Registers are taken from the flop names of the synthesized netlists, which
    synthesis keeps as RTL variable and bit, so a group is one RTL variable of
    one instance and its flip-flop count is what the netlist holds.
    """
    levels = {}
    for name, path in netlists.items():
        try:
            module, flops, problems = gating_share.read_level(path)
        except (OSError, ValueError) as error:
            raise Failure(str(error))
        if problems:
            raise Failure(f"{name}: {problems[0]} ({len(problems)} flops in all)")
        if module.name != name:
            raise Failure(f"{path} holds {module.name}, not {name}")
        levels[name] = (module, flops)

    # the top's instances of the other levels
    top = next((name for name, (module, _) in levels.items()
                if any(instance.cell in levels for instance in module.instances.values())), None)
    if top is None:
        raise Failure("no netlist instantiates another level")
    placements = [("", top)] + sorted((instance.name, instance.cell) for instance in levels[top][0].instances.values()
                                      if instance.cell in levels)

    registers, srams = {}, {}
    for prefix, level in placements:
        module, flops = levels[level]
        for flop in flops:
            unit = ".".join(part for part in (prefix, flop.unit) if part) or level
            path = ".".join(part for part in (prefix, flop.register) if part)
            register = registers.setdefault(path, Register(path, level, prefix or top, unit))
            register.flops += 1
            register.gated += bool(flop.gates)
            register.gates.update(re.sub(r"\.u_cell$", "", gate) for gate in flop.gates)
            register.ports.add(flop.port)
        for instance in module.instances.values():
            if SRAM.match(instance.cell):
                srams[".".join(part for part in (prefix, instance.name) if part)] = (level, instance.cell)
    return top, registers, srams


def read_units(design):
    """Module of every instance path below the top, from the RTL's instantiations."""
    description = json.loads(Path(design).read_text())
    children = {}
    for file in description["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(file).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            children[match[1]] = dict((instance, cell) for cell, instance in re.findall(
                r"\b(\w+)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(u_\w+)\s*\(", match[2]))
    return description["top"], children


def module_of(unit, top, children):
    module = top
    for part in unit.split("."):
        if part == top:
            continue
        if part.startswith("u_"):
            if part not in children.get(module, {}):
                raise Failure(f"unit {unit}: no instance {part} in {module}")
            module = children[module][part]
        elif not part.startswith("g_"):
            raise Failure(f"unit {unit}: {part} is neither instance nor generate block")
    return module


def write_dump(arguments):
    top, registers, srams = read_block(dict(arguments.netlist))
    if len(srams) != SRAM_COUNT:
        raise Failure(f"the netlists hold {len(srams)} SRAMs, not {SRAM_COUNT}")
    scope = arguments.scope
    names = [f"{scope}.{clock}" for clock in CLOCKS] + [f"{scope}.{reset}" for reset in CLOCKS.values()]
    names += [f"{scope}.{sram}.ce_in" for sram in sorted(srams)]
    names += [f"{scope}.{path}" for path in sorted(registers)]
    items = ",\n      ".join(names)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(f"""module ofi_dump;

  string file;

  // clocks, resets, SRAM enables and every register of the synthesized netlists
  initial begin
    if (!$value$plusargs("dump=%s", file)) $fatal(1, "ofi_dump: no +dump=FILE");
    $dumpfile(file);
    $dumpvars(0,
      {items});
  end

endmodule
""")
    print(f"dump of {len(registers)} registers and {len(srams)} SRAM enables in {arguments.out}")


class Trace:
    def __init__(self, path, scope):
        self.path = path
        self.scope = scope
        self.codes = {}        # code: names below the scope
        self.widths = {}       # group: bits
        self.groups = defaultdict(set)  # code: groups
        self.ce = {}           # SRAM: code
        self.cycles = dict.fromkeys(CLOCKS, 0)
        self.changes = {clock: defaultdict(int) for clock in CLOCKS}
        self.ce_high = defaultdict(int)

    def fail(self, number, reason):
        raise Failure(f"trace {self.path}: line {number}: {reason}")

    def read(self):
        with open(self.path, errors="replace") as handle:
            number = self.header(handle)
            self.body(handle, number)

    def header(self, handle):
        scopes, words, number = [], [], 0
        for number, line in enumerate(handle, 1):
            words += line.split()
            while words:
                if "$end" not in words:
                    break
                end = words.index("$end")
                statement, words = words[:end], words[end + 1:]
                if not statement:
                    self.fail(number, "$end without a statement")
                keyword = statement[0]
                if keyword == "$enddefinitions":
                    if words or len(statement) != 1:
                        self.fail(number, "text after $enddefinitions")
                    self.check_header(number)
                    return number
                if keyword == "$scope" and len(statement) == 3:
                    scopes.append(statement[2])
                elif keyword == "$upscope" and len(statement) == 1 and scopes:
                    scopes.pop()
                elif keyword == "$var" and len(statement) >= 5 and statement[2].isdigit():
                    self.declare(scopes, int(statement[2]), statement[3], statement[4])
                elif keyword not in HEADER_KEYWORDS:
                    self.fail(number, f"cannot parse '{' '.join(statement)[:60]}'")
        self.fail(number, "no $enddefinitions")

    def declare(self, scopes, width, code, reference):
        full = ".".join(scopes + [reference])
        if not full.startswith(self.scope + "."):
            return
        name = full[len(self.scope) + 1:]
        self.codes.setdefault(code, []).append(name)
        if name.endswith(".ce_in"):
            self.ce[name[:-len(".ce_in")]] = code
            return
        group = re.sub(r"(\[\d+\])+$", "", name)
        self.groups[code].add(group)
        self.widths[group] = self.widths.get(group, 0) + width

    def check_header(self, number):
        missing = [name for name in list(CLOCKS) + list(CLOCKS.values()) if name not in self.widths]
        if missing:
            self.fail(number, f"no {', '.join(missing)} below {self.scope}")
        if len(self.ce) != SRAM_COUNT:
            self.fail(number, f"{len(self.ce)} SRAM enables (ce_in) below {self.scope}, not {SRAM_COUNT}")

    def body(self, handle, number):
        code_of = {name: code for code, names in self.codes.items() for name in names}
        clocks = [(clock, code_of[clock], code_of[reset]) for clock, reset in CLOCKS.items()]
        ce = sorted(self.ce.items())
        value = dict.fromkeys(self.codes, "x")
        before = {}
        groups = self.groups
        time = -1
        for number, line in enumerate(handle, number + 1):
            head = line[:1]
            if head == "#":
                stamp = line[1:].strip()
                if not stamp.isdigit() or int(stamp) < time:
                    self.fail(number, f"bad time '{line.strip()}'")
                time = int(stamp)
                if before:
                    self.step(clocks, ce, value, before, groups)
                    before = {}
                continue
            if head and head in "bBrR":
                bits, _, code = line[1:].partition(" ")
                code = code.strip()
                if not bits or (head in "bB" and bits.strip("01xzXZ")):
                    self.fail(number, f"cannot parse '{line.strip()[:60]}'")
            elif head and head in "01xzXZ":
                bits, code = head, line[1:].strip()
            elif line.strip() in BODY_KEYWORDS or not line.strip():
                continue
            else:
                self.fail(number, f"cannot parse '{line.strip()[:60]}'")
            if code not in value:
                self.fail(number, f"undeclared code '{code}'")
            if code not in before:
                before[code] = value[code]
            value[code] = bits
        if time < 0:
            self.fail(number, "no time step")
        if before:
            self.step(clocks, ce, value, before, groups)

    def step(self, clocks, ce, value, before, groups):
        changed = None
        for clock, code, reset in clocks:
            if before.get(code, value[code]) != "0" or value[code] != "1":
                continue
            if before.get(reset, value[reset]) != "1":
                continue
            self.cycles[clock] += 1
            if changed is None:
                changed = set()
                for item, old in before.items():
                    if value[item] != old:
                        changed.update(groups[item])
            counts = self.changes[clock]
            for group in changed:
                counts[group] += 1
            if clock == "clk":
                for sram, item in ce:
                    if before.get(item, value[item]) == "1":
                        self.ce_high[sram] += 1


def share(part, whole):
    return part / whole if whole else 0.0


def write_tables(out, trace, top, registers, srams, modules):
    out.mkdir(parents=True, exist_ok=True)
    clk_cycles = trace.cycles["clk"]
    note = ("# A change is a rising edge of the register's clock, out of reset, at which any bit takes a new value.\n"
            "# It is the lower bound of a load: a clock gate's enable must be high at least in those cycles.\n"
            f"# clk cycles {trace.cycles['clk']}, pclk cycles {trace.cycles['pclk']}, trace {trace.path}\n")

    with open(out / "srams.tsv", "w") as handle:
        handle.write(f"# Share of clk cycles, out of reset, with the SRAM's ce_in high before the edge.\n{note}")
        handle.write("level\tsram\tmacro\tce_cycles\tce_share\n")
        for sram in sorted(srams):
            level, cell = srams[sram]
            handle.write(f"{level}\t{sram}\t{cell}\t{trace.ce_high[sram]}\t{share(trace.ce_high[sram], clk_cycles):.4f}\n")

    rows = []
    for path, register in registers.items():
        clock = "+".join(sorted(register.ports))
        cycles = trace.cycles[clock]
        changes = trace.changes[clock][path]
        rows.append((register, clock, trace.widths[path], cycles, changes, share(changes, cycles)))
    rows.sort(key=lambda row: (row[0].level != top, row[0].level, row[0].path))
    with open(out / "registers.tsv", "w") as handle:
        handle.write(note)
        handle.write("level\tunit\tmodule\tregister\twidth\tflops\tclock\tcycles\tchanges\tchange_share\tgated_flops\tgate\n")
        for register, clock, width, cycles, changes, fraction in rows:
            gate = ",".join(sorted(register.gates)) or "-"
            handle.write(f"{register.level}\t{register.unit}\t{modules[register.unit]}\t{register.path}\t{width}\t"
                         f"{register.flops}\t{clock}\t{cycles}\t{changes}\t{fraction:.4f}\t{register.gated}\t{gate}\n")

    def totals(key):
        table = defaultdict(lambda: [0, 0, 0, 0.0, 0, set()])
        for register, clock, width, cycles, changes, fraction in rows:
            entry = table[key(register)]
            entry[0] += 1
            entry[1] += register.flops
            entry[2] += register.gated
            entry[3] += register.flops * fraction
            entry[4] += register.flops if fraction < UNDER else 0
            entry[5].add(clock)
        return table

    header = ("groups\tflops\tgated_flops\tgated_share\tchange_share_by_flops\t"
              f"flops_changing_under_{int(100 * UNDER)}%\tclocks\n")
    units = totals(lambda register: (register.level, register.unit))
    with open(out / "units.tsv", "w") as handle:
        handle.write(note)
        handle.write("level\tunit\tmodule\t" + header)
        for (level, unit), entry in sorted(units.items(), key=lambda item: (item[0][0] != top, item[0])):
            handle.write(f"{level}\t{unit}\t{modules[unit]}\t" + unit_line(entry))
    levels = totals(lambda register: register.level)
    instances = defaultdict(set)
    for register in registers.values():
        instances[register.level].add(register.instance)
    with open(out / "levels.tsv", "w") as handle:
        handle.write(note)
        handle.write("level\tinstances\t" + header)
        for level, entry in sorted(levels.items(), key=lambda item: (item[0] != top, item[0])):
            handle.write(f"{level}\t{len(instances[level])}\t" + unit_line(entry))
    return rows, levels


def unit_line(entry):
    groups, flops, gated, weighted, under, clocks = entry
    return (f"{groups}\t{flops}\t{gated}\t{share(gated, flops):.4f}\t{share(weighted, flops):.4f}\t{under}\t"
            f"{','.join(sorted(clocks))}\n")


def report(arguments):
    trace = Trace(arguments.trace, arguments.scope)
    trace.read()
    if not trace.cycles["clk"]:
        raise Failure(f"trace {arguments.trace}: no rising clk edge out of reset")

    top, registers, srams = read_block(dict(arguments.netlist))
    if len(srams) != SRAM_COUNT:
        raise Failure(f"the netlists hold {len(srams)} SRAMs, not {SRAM_COUNT}")
    missing = sorted(set(srams) - set(trace.ce))
    if missing:
        raise Failure(f"trace {arguments.trace}: no ce_in of SRAM {', '.join(missing)}")
    missing = sorted(path for path in registers if path not in trace.widths)
    if missing:
        raise Failure(f"trace {arguments.trace}: {len(missing)} registers are missing, {', '.join(missing[:3])}")
    for path, register in registers.items():
        if len(register.ports) != 1 or not trace.cycles.get(next(iter(register.ports)), 0):
            raise Failure(f"register {path}: clock {'+'.join(sorted(register.ports))} has no cycle in the trace")

    design_top, children = read_units(arguments.design)
    modules = {register.unit: module_of(register.unit, design_top, children) for register in registers.values()}
    rows, levels = write_tables(arguments.out, trace, top, registers, srams, modules)

    clk_cycles = trace.cycles["clk"]
    print(f"clk cycles {clk_cycles}, pclk cycles {trace.cycles['pclk']} (out of reset)")
    print("SRAM ce share:")
    for sram in sorted(srams):
        print(f"  {sram:<45} {srams[sram][1]:<16} {100 * share(trace.ce_high[sram], clk_cycles):6.2f}%")
    print("levels: flops, gated, change share weighted by flops, flops in groups changing under 50%")
    for level, (groups, flops, gated, weighted, under, _) in sorted(levels.items(), key=lambda item: item[0] != top):
        print(f"  {level:<11} {flops:>6} {gated:>6} {100 * share(weighted, flops):6.1f}% {under:>6}")
    large = sorted((row for row in rows if row[0].flops >= 16 and row[5] < UNDER), key=lambda row: -row[0].flops)
    print("a change is the lower bound of a load: a clock gate's enable must be high at least in those cycles")
    print(f"groups of 16 flops or more changing in under 50% of cycles: {len(large)}, the largest:")
    for register, clock, width, cycles, changes, fraction in large[:12]:
        gate = "gated" if register.gated == register.flops else "partly gated" if register.gated else "free"
        print(f"  {register.path:<55} {register.flops:>4} {100 * fraction:6.2f}%  {gate}")
    print(f"tables in {arguments.out}: srams.tsv registers.tsv units.tsv levels.tsv")
    print(f"PASS activity: {len(registers)} registers and {len(srams)} SRAMs over {clk_cycles} clk cycles")


def netlist_argument(text):
    level, _, path = text.partition("=")
    if not path:
        raise argparse.ArgumentTypeError("expected LEVEL=NETLIST")
    return level, Path(path)


def main():
    parser = argparse.ArgumentParser(description="Register and SRAM activity of the block over a bench trace.")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the bench's dump module")
    dump.add_argument("--out", type=Path, required=True)
    measure = commands.add_parser("report", help="measure a trace and write the tables")
    measure.add_argument("--trace", type=Path, required=True, help="VCD of the dump module")
    measure.add_argument("--design", type=Path, default=Path("designs/ofi_top.json"))
    measure.add_argument("--out", type=Path, required=True, help="folder of the tables")
    for command in (dump, measure):
        command.add_argument("--netlist", type=netlist_argument, action="append", required=True,
                             help="LEVEL=synthesized netlist, once for each level")
        command.add_argument("--scope", default="ofi_tb.dut", help="hierarchical path of the top in the bench")
    arguments = parser.parse_args()
    try:
        write_dump(arguments) if arguments.command == "dump" else report(arguments)
    except (Failure, OSError) as error:
        print(f"FAIL activity: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
