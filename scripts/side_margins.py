#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from port_budget import port_group

# instance port direction -bound mode corner side value budget slack, as budget_report.py --sides writes it
SIDE = re.compile(r"^(\S+) (\S+) (input|output) -(max|min) (\S+) (\S+) (outside|inside) (-?\d+\.\d) (-?\d+(?:\.\d+)?) (-?\d+\.\d)$")


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each side of the named port groups, and the sides under a margin.")
    parser.add_argument("sides", type=Path, help="the list that budget_report.py --sides writes")
    parser.add_argument("--bound", choices=("max", "min"), default="min")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--groups", nargs="+", required=True, help="port name prefixes, such as cfg_ or rst_n")
    parser.add_argument("--below", type=float, default=10.0, help="ps")
    arguments = parser.parse_args()

    try:
        text = arguments.sides.read_text()
    except OSError as error:
        print(f"FAIL side margins: cannot read {arguments.sides}: {error.strerror}")
        return 1
    worst, ports, under = {}, {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        match = SIDE.match(line)
        if not match:
            print(f"FAIL side margins: {arguments.sides} line {number}: unparsed: {line[:120]}")
            return 1
        instance, port, _, bound, mode, corner, side, value, budget, slack = match.groups()
        if bound != arguments.bound or corner != arguments.corner or not port.startswith(tuple(arguments.groups)):
            continue
        key = (instance, port_group(port))
        ports.setdefault(key, set()).add(port)
        under.setdefault(key, 0)
        if float(slack) < arguments.below:
            under[key] += 1
        if (key, side) not in worst or float(slack) < worst[(key, side)][0]:
            worst[(key, side)] = (float(slack), port, mode)
    if not ports:
        print(f"FAIL side margins: no -{arguments.bound} side at {arguments.corner} of {' '.join(arguments.groups)} in {arguments.sides}")
        return 1

    print(f"-{arguments.bound} margins at {arguments.corner}, ps of slack on each side, worst over the modes ({arguments.sides})")
    print()
    print(f"{'instance':<9} {'group':<16} {'ports':>5}  {'outside':>8}  {'at':<28} {'inside':>8}  {'at':<28} {f'under {arguments.below:g}':>8}")
    for key in sorted(ports):
        cells = []
        for side in ("outside", "inside"):
            if (key, side) in worst:
                slack, port, mode = worst[(key, side)]
                cells.append(f"{slack:8.1f}  {port + ' ' + mode:<28}")
            else:
                cells.append(f"{'-':>8}  {'':<28}")
        print(f"{key[0]:<9} {key[1]:<16} {len(ports[key]):>5}  {cells[0]} {cells[1]} {under[key]:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
