#!/usr/bin/env python3
"""Cells that layout added to a level, by kind and by the nets that they serve.

The kind comes from the name that each step of the flow gives its cells. A
buffer is counted against the sinks that it drives in the end, through any
other added buffer: a partition's port group, a top port, or the unit of the
top whose registers it feeds. Cells of the synthesized netlist are counted
apart, and fill and decap cells are left out.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

KINDS = [
    ("taps and end caps", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("spares", re.compile(r"^spare_")),
    ("ties", re.compile(r"^(tie|TIE)")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_|delaybuf_|\w+_clk_delay\d*$)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan buffers", re.compile(r"^scan_buffer_")),
    ("design repair", re.compile(r"^(load_slew|wire|max_length|max_cap|fanout)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|gate_sizing|remap|clone)\d+")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("hold ECO", re.compile(r"^hold_eco_\d+$")),
]
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def kind_of(name):
    plain = name.lstrip("\\")
    for kind, pattern in KINDS:
        if pattern.match(plain):
            return kind
    return None


def parse(path, partitions):
    """Instances (name: master) and, for every net, its driver and sinks as (instance, pin)."""
    text = Path(path).read_text()
    module = text[text.index("module "):]
    instances = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    for match in INSTANCE.finditer(module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[name] = master
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [word.strip() for word in expression[1:-1].split(",")]
                bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            else:
                nets, bits = [expression], [pin]
            for net, bit in zip(nets, bits):
                if not net or "'" in net:
                    continue
                if master in partitions:
                    sinks[net].append((name, bit))
                elif pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    outputs = {name: True for name in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+);", text, re.M)}
    return instances, drivers, sinks, outputs


def port_group(pin):
    """dl_data[12] to dl_, scan_in[3] to scan_in: the link or signal a pin belongs to."""
    base = re.sub(r"\[\d+\]$", "", pin)
    if base.startswith(("dl_", "cl_", "sx_", "fo_", "cfg_", "st_")):
        return base.split("_", 1)[0] + "_"
    return base


def main():
    parser = argparse.ArgumentParser(description="Count the cells that layout added, by kind and by the nets served.")
    parser.add_argument("netlist", help="the routed netlist of the level")
    parser.add_argument("--synth", required=True, help="the synthesized netlist, for the count before layout")
    parser.add_argument("--partition", action="append", default=[], help="a partition's module name")
    parser.add_argument("--def", dest="layout", type=Path, help="the routed DEF, for the taps and end caps that the netlist leaves out")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    partitions = set(arguments.partition)

    instances, drivers, sinks, outputs = parse(arguments.netlist, partitions)
    synthesized, _, _, _ = parse(arguments.synth, partitions)
    partitions_of = {name for name, master in instances.items() if master in partitions}

    counts = collections.Counter()
    served = collections.defaultdict(collections.Counter)
    unknown = []
    own = 0
    for name, master in instances.items():
        if name in partitions_of or "FILLER" in master or "DECAP" in master:
            continue
        kind = kind_of(name)
        if kind is None:
            if name in synthesized or name.lstrip("\\") in synthesized:
                own += 1
                continue
            unknown.append(name)
            continue
        counts[kind] += 1
        if kind in ("taps and end caps", "spares", "ties", "clock tree"):
            continue
        served[kind].update(endpoints(name, drivers, sinks, instances, partitions_of, outputs))

    if arguments.layout:
        components = arguments.layout.read_text().split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        counts["taps and end caps"] = len(re.findall(r"^\s*-\s+(?:TAP_|PHY_EDGE_)\S*\s", components, re.M))
    if unknown:
        print(f"FAIL added cells: {len(unknown)} cells of no known kind and not in the synthesized netlist, "
              f"such as {', '.join(sorted(unknown)[:5])}")
        return 1

    aside = ("taps and end caps", "ties", "spares")
    added = sum(count for kind, count in counts.items() if kind not in aside)
    lines = [f"synthesized cells kept {own}, added {added} with taps, end caps, ties and spares aside, "
             f"{counts['taps and end caps']} taps and end caps, {counts['ties']} ties, {counts['spares']} spares and their ties"]
    lines.append(f"  {'kind':<20} {'cells':>6}  served (sinks at the end of each cell's output)")
    for kind, _ in KINDS:
        if not counts[kind]:
            continue
        top = ", ".join(f"{group} {count}" for group, count in served[kind].most_common(8))
        lines.append(f"  {kind:<20} {counts[kind]:>6}  {top}")
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print(text, end="")
    return 0


OUTPUT_NET = {}


def endpoints(name, drivers, sinks, instances, partitions_of, outputs):
    """Groups of the final sinks behind one added cell, each counted once."""
    global OUTPUT_NET
    if not OUTPUT_NET:
        for net, (driver, _) in drivers.items():
            OUTPUT_NET.setdefault(driver, []).append(net)
    found = set()
    stack = list(OUTPUT_NET.get(name, []))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            found.add(f"port {port_group(net)}")
        for instance, pin in sinks.get(net, []):
            if instance in partitions_of:
                found.add(f"{instance}/{port_group(pin)}")
            elif kind_of(instance) in ("design repair", "setup repair", "hold repair", "port buffers", "scan buffers"):
                stack.extend(OUTPUT_NET.get(instance, []))
            else:
                plain = instance.lstrip("\\")
                unit = plain.split(".")[0] if "." in plain else "(top logic)"
                found.add(f"{unit}{' scan' if pin == 'SI' else ''}")
    return found


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL added cells: cannot count: {type(error).__name__}: {error}")
        sys.exit(1)
