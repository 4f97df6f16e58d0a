"""Cells of a flat netlist with an output that drives nothing, grouped by cell type and name."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402


def output_pins(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match[1]
                pin = None
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(?:pin|bus|bundle)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match[1]
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def dead_outputs(module, outputs):
    """(instance, cell, pin) of each output whose net no other pin, port or assign reads."""
    readers = Counter()
    drivers = []
    for instance in module.instances.values():
        if not instance.pins:
            continue
        outs = outputs.get(instance.cell)
        if outs is None:
            raise SystemExit(f"error: no Liberty cell {instance.cell} ({instance.name})")
        for pin, tokens in instance.pins.items():
            bits = netlist.expand(module, tokens)
            if pin in outs:
                drivers += [(instance.name, instance.cell, pin, bit) for bit in bits]
            else:
                readers.update(bits)
    for name, direction, _, _ in module.ports:
        if direction != "input":
            readers.update(module.bits(name))
    for _, right in module.assigns:
        readers.update(netlist.expand(module, right))
    return [(name, cell, pin) for name, cell, pin, bit in drivers if readers[bit] == 0]


def group(name, cell):
    """Cell family and the name's origin: synthesis numbers its cells _N_, the layout's repairs prefix theirs."""
    family = re.sub(r"x[\dp]+_ASAP7_75t_\w+$", "", cell)
    if re.fullmatch(r"_\d+_", name):
        return family, "synthesis"
    return family, re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--list", action="store_true", help="every dead output, one a line")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    modules, _ = netlist.read([args.netlist])
    if args.top not in modules:
        raise SystemExit(f"error: no module {args.top} in {args.netlist}")
    dead = dead_outputs(modules[args.top], outputs)

    counts = Counter()
    for name, cell, pin in dead:
        family, prefix = group(name, cell)
        counts[(family, pin, prefix)] += 1
        if args.list:
            print(f"dead {name} {cell} {pin}")
    for (family, pin, prefix), count in sorted(counts.items()):
        print(f"group {family} {pin} {prefix} {count}")
    inverters = sum(count for (family, _, _), count in counts.items() if family.startswith("INV"))
    print(f"total {len(dead)} dead outputs, {inverters} of them inverters")


if __name__ == "__main__":
    main()
