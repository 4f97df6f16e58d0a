#!/usr/bin/env python3
"""Cells by unit from the cell report of a synthesis run with units kept."""

import re
import sys


def read_report(path):
    modules = {}
    top = None
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                name = None
            else:
                modules[name] = {"own": 0, "macros": 0, "children": {}}
            continue
        if name is None:
            top_line = re.match(r"\s+Chip area for top module '\\?(\S+)'", line)
            if top_line:
                top = top_line.group(1)
            continue
        module = modules[name]
        cells = re.match(r"\s+(\d+)\s+[\d.]+\s+cells$", line)
        if cells:
            module["own"] = int(cells.group(1))
            continue
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if child and child.group(2) not in ("ports", "port", "submodules"):
            module["children"][child.group(2)] = int(child.group(1))
            continue
        leaf = re.match(r"\s+(\d+)\s+[\d.]+\s+(fakeram\S*)$", line)
        if leaf:
            module["macros"] += int(leaf.group(1))
    return modules, top


def total(modules, name):
    module = modules[name]
    cells = module["own"] - module["macros"]
    for child, copies in module["children"].items():
        cells += copies * total(modules, child)
    return cells


def main():
    path, label = sys.argv[1], sys.argv[2]
    modules, top = read_report(path)
    if top is None or top not in modules:
        sys.exit(f"{path}: no top module in the report")

    units = modules[top]["children"]
    grand = total(modules, top)
    print(f"{top} {label}: {grand} standard cells")
    print(f"  {'unit':<28} {'copies':>6} {'each':>8} {'cells':>8}")
    own = modules[top]["own"] - modules[top]["macros"]
    print(f"  {'(own logic)':<28} {1:>6} {own:>8} {own:>8}")
    for unit, copies in sorted(units.items()):
        each = total(modules, unit)
        print(f"  {unit:<28} {copies:>6} {each:>8} {copies * each:>8}")


if __name__ == "__main__":
    main()
