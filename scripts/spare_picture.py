#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from buffer_picture import NAME_PROPERTY, OUTLINE, Failure, components, grown, read_layout, render
import buffer_picture

BLOCK = re.compile(r"^(fakeram|ofi_slice$|ofi_stitch$)")
SPARE = re.compile(r"^spare_")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# picture layers, listed bottom first: layer, fill, frame, frame width, pattern
STYLE = {
    "die": (1, "#ffffff", "#909090", 1, 1),
    "blocks": (4, "#f2f2f2", "#f2f2f2", 0, 0),
    "wires": (3, "#d8e0ee", "#d8e0ee", 0, 0),
    "cells": (2, "#c4c4c4", "#c4c4c4", 0, 0),
    "block edges": (4, "#303030", "#303030", 2, 1),
    "spares": (5, "#e8201b", "#e8201b", 1, 0),
    "taken": (6, "#1438c8", "#1438c8", 2, 0),
}


def classify(layout, listed, taken):
    top = layout.top_cell()
    outline = layout.find_layer(OUTLINE)
    found = {"blocks": [], "spares": [], "taken": [], "cells": []}
    unsized = set()
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None:
            continue
        macro = instance.cell.name
        box = instance.bbox(outline) if outline is not None else db.Box()
        if box.empty():
            unsized.add(macro)
            continue
        if BLOCK.match(macro):
            found["blocks"].append(box)
        elif SPARE.match(name):
            found["spares"].append(box)
            if name.replace("\\", "") in taken:
                found["taken"].append(box)
        elif not PHYSICAL.match(macro):
            found["cells"].append(box)
    if unsized:
        raise Failure(f"no LEF macro with a size for {', '.join(sorted(unsized)[:4])}")
    listed_spares = [name for name in listed if SPARE.match(name)]
    if not listed_spares:
        raise Failure("no spare cell (spare_<region>_...) in the DEF")
    if len(found["spares"]) != len(listed_spares):
        raise Failure(f"the DEF lists {len(listed_spares)} spare cells, but {len(found['spares'])} were read")
    if len(found["taken"]) != len(taken):
        raise Failure(f"{len(taken)} spares are listed as taken, but {len(found['taken'])} of them are in the DEF")
    return found


def compose(layout, found, marker_um, wires_drawn):
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(layout.top_cell().name)
    layers = {key: picture.layer(style[0], 0) for key, style in STYLE.items()}

    top = layout.top_cell()
    outline = layout.find_layer(OUTLINE)
    cell.shapes(layers["die"]).insert(db.Region(top.shapes(outline)).bbox())
    if wires_drawn:
        wires = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if index != outline and info.datatype == 0:
                wires.insert(top.shapes(index))
        cell.shapes(layers["wires"]).insert(wires.merged())
    cell.shapes(layers["cells"]).insert(db.Region(found["cells"]).merged())
    for box in found["blocks"]:
        cell.shapes(layers["blocks"]).insert(box)
    minimum = int(round(marker_um / layout.dbu))
    for box in found["spares"]:
        cell.shapes(layers["spares"]).insert(grown(box, minimum))
    for box in found["taken"]:
        cell.shapes(layers["taken"]).insert(grown(box, 3 * minimum))
    return picture


def main():
    parser = argparse.ArgumentParser(description="Draw a routed level with its spare cells marked.")
    parser.add_argument("def_path", type=Path, metavar="DEF")
    parser.add_argument("--lef", type=Path, action="append", default=[], required=True)
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--longest", type=int, default=1200, help="pixels on the picture's longer side")
    parser.add_argument("--marker", type=float, default=1.5, help="least size of a spare's mark, um")
    parser.add_argument("--wires", action="store_true", help="draw the signal wires faintly")
    parser.add_argument("--used", type=Path, help="spares that a metal change took, marked larger in blue; "
                        "the first word of each line is the name")
    arguments = parser.parse_args()
    try:
        listed = components(arguments.def_path)
        layout = read_layout(arguments.def_path, arguments.lef)
        taken = set()
        if arguments.used:
            taken = {line.split()[0].replace("\\", "") for line in arguments.used.read_text().splitlines() if line.split()}
        found = classify(layout, listed, taken)
        picture = compose(layout, found, arguments.marker, arguments.wires)
        buffer_picture.STYLE = STYLE
        box = picture.top_cell().dbbox()
        width = arguments.longest if box.width() >= box.height() else int(arguments.longest * box.width() / box.height())
        height = render(picture, arguments.png, width)
    except Failure as error:
        print(f"FAIL spare picture: {error}")
        return 1
    print(f"PASS spare picture: {arguments.png}, {width} x {height}, {len(found['spares'])} spare cells "
          f"marked, {len(found['taken'])} of them taken, {len(found['blocks'])} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
