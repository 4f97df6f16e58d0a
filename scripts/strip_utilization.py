#!/usr/bin/env python3
"""Utilization of the top strip: standard-cell area over the row area north of the upper slices."""
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL strip: {text}")
    sys.exit(1)


def sizes(lefs):
    found = {}
    for lef in lefs:
        try:
            text = Path(lef).read_text()
        except OSError as error:
            fail(f"cannot read {lef}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cell and partition sizes")
    parser.add_argument("--slices", nargs="+", default=["u_slice0", "u_slice1"], help="the upper slices")
    arguments = parser.parse_args()

    try:
        text = arguments.def_file.read_text()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or "\nCOMPONENTS" not in text:
        fail(f"{arguments.def_file} has no units or no components")
    scale = float(units.group(1))
    masters = sizes(arguments.lef)
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    placed = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
        name, master, x, y = match.groups()
        placed[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)

    # the strip starts at the upper slices' north edge
    edges = []
    for name in arguments.slices:
        if name not in placed or placed[name][0] not in masters:
            fail(f"no placed partition {name} with a size in the LEFs")
        master, _, y = placed[name]
        edges.append(y + masters[master][1])
    south = max(edges)

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, _ in rows:
        if int(y) / scale < south - 1e-6:
            continue
        site_height = masters.get(site, (0.0, 0.27))[1]
        row_area += int(count_x) * int(count_y) * int(step_x) / scale * site_height
    if row_area <= 0.0:
        fail(f"no rows north of {south:.3f} um")

    cells = 0.0
    count = 0
    for name, (master, _, y) in placed.items():
        if y < south - 1e-6 or master not in masters or name in arguments.slices:
            continue
        if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            continue
        width, height = masters[master]
        cells += width * height
        count += 1
    print(f"strip north of {south:.3f} um: {count} cells, {cells:.1f} um2 of {row_area:.1f} um2 of rows, "
          f"utilization {100.0 * cells / row_area:.1f}% (taps, fill and decap left out)")


if __name__ == "__main__":
    main()
