#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")


class Untraced(Exception):
    pass


class Flop:
    def __init__(self, name, cell, unit, register, port, gates):
        self.name = name
        self.cell = cell
        self.unit = unit
        self.register = register
        self.port = port
        self.gates = gates


def register_of(name):
    """Unit and register of a flop, from the name that synthesis keeps for it."""
    parts = name.split("$")[0].strip().split(".")
    base = re.sub(r"(\[\d+\])+$", "", parts[-1])
    if not re.fullmatch(r"[A-Za-z_]\w*", base):
        return None, None

    # instances are named u_*, generate blocks g_*: a unit ends at its last instance
    cut = max((index + 1 for index, part in enumerate(parts[:-1]) if part.startswith("u_")), default=0)
    return ".".join(parts[:cut]), ".".join(parts[:-1] + [base])


class Tracer:
    def __init__(self, module):
        self.inputs = {bit for name, direction, *_ in module.ports if direction == "input"
                       for bit in module.bits(name)}
        self.driver = {}
        for instance in module.instances.values():
            for pin, tokens in instance.pins.items():
                if pin in OUTPUT_PINS and tokens:
                    for bit in netlist.expand(module, tokens):
                        self.driver[bit] = (instance, pin)
        for left, right in module.assigns:
            for target, source in zip(netlist.expand(module, left), netlist.expand(module, right)):
                self.driver[target] = (None, source)
        self.module = module
        self.roots = {}

    def pin_net(self, instance, pin):
        tokens = instance.pins.get(pin)
        bits = netlist.expand(self.module, tokens) if tokens else []
        if len(bits) != 1:
            raise Untraced(f"{instance.cell} {instance.name} has no single net on pin {pin}")
        return bits[0]

    def root(self, net):
        """The clock port behind a net, and the clock gates on the way, nearest first."""
        start, gates, seen = net, [], set()
        while net not in self.inputs:
            if net in self.roots:
                port, later = self.roots[net]
                self.roots[start] = (port, gates + later)
                return self.roots[start]
            if net in seen:
                raise Untraced(f"the clock net {start} loops at {net}")
            seen.add(net)
            instance, source = self.driver.get(net, (None, None))
            if instance is None and source is None:
                raise Untraced(f"the clock net {start} has no driver at {net}")
            if instance is None:
                if source.startswith("1'b"):
                    raise Untraced(f"the clock net {start} is tied to {source}")
                net = source
            elif GATE.match(instance.cell):
                gates.append(instance.name)
                net = self.pin_net(instance, "CLK")
            elif BUFFER.match(instance.cell):
                net = self.pin_net(instance, "A")
            else:
                raise Untraced(f"the clock net {start} is driven by {instance.cell} {instance.name}, "
                               "neither buffer, inverter nor clock gate")
        self.roots[start] = (net, gates)
        return net, gates


def read_level(path):
    """Top module and flops of a flat netlist; raises ValueError on text it can't read."""
    try:
        modules, _ = netlist.read([path], strict=True)
    except (ValueError, IndexError, KeyError) as error:
        raise ValueError(f"cannot parse {path}: {error}")
    if not modules:
        raise ValueError(f"cannot parse {path}: no module")
    used = {instance.cell for module in modules.values() for instance in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1 or len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {', '.join(sorted(modules))}")
    module = modules[tops[0]]
    tracer = Tracer(module)
    flops, problems = [], []
    for instance in module.instances.values():
        if not FLOP.match(instance.cell):
            continue
        unit, register = register_of(instance.name)
        if register is None:
            problems.append(f"flop {instance.name} has no register name")
            continue
        try:
            port, gates = tracer.root(tracer.pin_net(instance, "CLK"))
        except Untraced as error:
            problems.append(f"flop {instance.name}: {error}")
            continue
        flops.append(Flop(instance.name, instance.cell, unit, register, port, gates))
    return module, flops, problems


def glob(pattern):
    """Only * and ? are wildcards: brackets in names are indices."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def read_expect(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append((line, glob(line)))
    return patterns


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Flip-flops behind a clock gate, per unit and level of flat netlists.")
    parser.add_argument("netlists", nargs="+", type=Path, help="synthesized or routed netlist of one level each")
    parser.add_argument("--expect", type=Path, help="unit or register patterns (* and ?) that must be behind a gate")
    parser.add_argument("--out", type=Path, help="table of units and levels (TSV)")
    arguments = parser.parse_args()

    failures, rows, levels = [], [], {}
    for path in arguments.netlists:
        try:
            module, flops, problems = read_level(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        failures += [f"{module.name} {problem}" for problem in problems]
        if not flops:
            failures.append(f"{module.name} ({path}) has no flip-flop")
            continue
        units = defaultdict(list)
        for flop in flops:
            units[flop.unit or module.name].append(flop)
        for unit in sorted(units):
            gated = sum(1 for flop in units[unit] if flop.gates)
            ports = ",".join(sorted({flop.port for flop in units[unit]}))
            rows.append((module.name, unit, len(units[unit]), gated, ports))
        levels[module.name] = flops

    if arguments.expect and levels:
        for pattern, regex in read_expect(arguments.expect):
            matched = 0
            groups = defaultdict(list)
            for level, flops in levels.items():
                for flop in flops:
                    if regex.fullmatch(flop.unit or level) or regex.fullmatch(flop.register):
                        matched += 1
                        groups[(level, flop.register)].append(flop)
            if not matched:
                failures.append(f"expected pattern {pattern} matches no flip-flop")
            for (level, register), members in sorted(groups.items()):
                ungated = sum(1 for flop in members if not flop.gates)
                if ungated:
                    failures.append(f"{level} {register}: {ungated} of {len(members)} flip-flops not behind a clock gate")

    print(f"{'level':<11} {'unit':<40} {'flops':>7} {'gated':>7} {'share':>7}  clocks")
    for level, unit, count, gated, ports in rows:
        print(f"{level:<11} {unit:<40} {count:>7} {gated:>7} {share(gated, count):>7}  {ports}")
    for level, flops in levels.items():
        gated = sum(1 for flop in flops if flop.gates)
        print(f"{level:<11} {'(level)':<40} {len(flops):>7} {gated:>7} {share(gated, len(flops)):>7}")

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write("level\tunit\tflops\tgated\tshare\tclocks\n")
            for level, unit, count, gated, ports in rows:
                handle.write(f"{level}\t{unit}\t{count}\t{gated}\t{share(gated, count)}\t{ports}\n")
            for level, flops in levels.items():
                gated = sum(1 for flop in flops if flop.gates)
                handle.write(f"{level}\t(level)\t{len(flops)}\t{gated}\t{share(gated, len(flops))}\t\n")

    for failure in failures:
        print(f"FAIL gating: {failure}")
    if failures:
        return 1
    total = sum(len(flops) for flops in levels.values())
    gated = sum(1 for flops in levels.values() for flop in flops if flop.gates)
    print(f"PASS gating: {total} flip-flops in {len(levels)} levels, {gated} behind a clock gate ({share(gated, total)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
