#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import klayout.tl as tl

# OpenROAD can only highlight instances through the GUI's select, and the GUI saves no image headless, so KLayout draws this
PARTITIONS = {"u_slice0": "ofi_slice", "u_slice1": "ofi_slice", "u_slice2": "ofi_slice",
              "u_slice3": "ofi_slice", "u_stitch": "ofi_stitch"}
REPEATER = re.compile(r"wire\d+$")
HOLD = re.compile(r"hold\d+$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

OUTLINE = db.LayerInfo(200, 0)
NAME_PROPERTY = 1

# picture layers, listed bottom first: layer, fill, frame, frame width, pattern
STYLE = {
    "die": (1, "#ffffff", "#909090", 1, 1),
    "partitions": (4, "#f2f2f2", "#f2f2f2", 0, 0),
    "wires": (3, "#d8e0ee", "#d8e0ee", 0, 0),
    "cells": (2, "#c4c4c4", "#c4c4c4", 0, 0),
    "partition edges": (4, "#303030", "#303030", 2, 1),
    "hold": (5, "#1f5fff", "#1f5fff", 1, 0),
    "repeaters": (6, "#e8201b", "#e8201b", 1, 0),
}


class Failure(Exception):
    pass


def components(path):
    names = set()
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                if match:
                    names.add(match.group(1))
    return names


def read_layout(def_path, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = f"OUTLINE ({OUTLINE.layer}/{OUTLINE.datatype})"
    config.instance_property_name = NAME_PROPERTY

    # the cells name a FOREIGN layout, which would leave them empty without a stream to take it from
    config.macro_resolution_mode = 1
    config.routing_datatype = 0

    # the supply grid (VDD and VSS) is never read, and neither are pins, labels, obstructions or fill
    config.produce_special_routing = False
    config.produce_via_geometry = False
    for option in ("pins", "lef_pins", "obstructions", "blockages", "placement_blockages",
                   "labels", "lef_labels", "fills", "regions"):
        setattr(config, f"produce_{option}", False)

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()

    # the reader warns once for every layer and purpose left out, so it is kept quiet, and the
    # instances are counted against the DEF's own list instead
    tl.Logger.set_verbosity(-1)
    try:
        layout.read(str(def_path), options)
    except RuntimeError as error:
        raise Failure(f"cannot read {def_path}: {str(error).splitlines()[0]}")
    return layout


def classify(layout, listed):
    top = layout.top_cell()
    outline = layout.find_layer(OUTLINE)
    found = {"partitions": {}, "repeaters": [], "hold": [], "cells": []}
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
        if name in PARTITIONS:
            found["partitions"][name] = (macro, box)
        elif REPEATER.match(name):
            found["repeaters"].append(box)
        elif HOLD.match(name):
            found["hold"].append(box)
        elif not PHYSICAL.match(macro):
            found["cells"].append(box)

    marked = [name for name in listed if REPEATER.match(name) or HOLD.match(name) or name in PARTITIONS]
    if unsized:
        raise Failure(f"no LEF macro with a size for {', '.join(sorted(unsized)[:4])}")
    missing = [name for name in PARTITIONS if name not in found["partitions"]]
    wrong = [f"{name} is {found['partitions'][name][0]}" for name in PARTITIONS
             if name in found["partitions"] and found["partitions"][name][0] != PARTITIONS[name]]
    if missing and len(missing) == len(PARTITIONS) and not found["repeaters"] and not found["hold"]:
        raise Failure("none of the partitions u_slice0..3 and u_stitch, no link repeater (wire<N>) "
                      "and no hold buffer (hold<N>) in the DEF")
    if missing:
        raise Failure(f"no partition {', '.join(missing)} in the DEF")
    if wrong:
        raise Failure(f"partition {', '.join(wrong)}, not ofi_slice or ofi_stitch")
    if not found["repeaters"] and not found["hold"]:
        raise Failure("no link repeater (wire<N>) and no hold buffer (hold<N>) in the DEF")
    drawn = len(found["repeaters"]) + len(found["hold"]) + len(found["partitions"])
    if drawn != len(marked):
        raise Failure(f"the DEF lists {len(marked)} partitions, link repeaters and hold buffers, but {drawn} were read")
    return found


def grown(box, minimum):
    center = box.center()
    half_width = max(box.width(), minimum) // 2
    half_height = max(box.height(), minimum) // 2
    return db.Box(center.x - half_width, center.y - half_height, center.x + half_width, center.y + half_height)


def compose(layout, found, marker_um):
    picture = db.Layout()
    picture.dbu = layout.dbu
    cell = picture.create_cell(layout.top_cell().name)
    layers = {key: picture.layer(style[0], 0) for key, style in STYLE.items()}

    top = layout.top_cell()
    outline = layout.find_layer(OUTLINE)
    cell.shapes(layers["die"]).insert(db.Region(top.shapes(outline)).bbox())

    # signal wires of the top only, merged so the faint layer draws as one area
    wires = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if index != outline and info.datatype == 0:
            wires.insert(top.shapes(index))
    cell.shapes(layers["wires"]).insert(wires.merged())

    cell.shapes(layers["cells"]).insert(db.Region(found["cells"]).merged())
    for _, box in found["partitions"].values():
        cell.shapes(layers["partitions"]).insert(box)

    minimum = int(round(marker_um / layout.dbu))
    for key in ("hold", "repeaters"):
        for box in found[key]:
            cell.shapes(layers[key]).insert(grown(box, minimum))
    return picture, wires.count()


def render(picture, png, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()

    for key, (layer, fill, frame, frame_width, pattern) in STYLE.items():
        properties = lay.LayerProperties()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = frame_width
        properties.dither_pattern = pattern
        properties.name = key
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    height = int(round(width * box.height() / box.width()))
    png.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(png), width, height, 0, 1, 0, db.DBox(), False)
    if not png.is_file():
        raise Failure(f"no picture written to {png}")
    return height


def main():
    parser = argparse.ArgumentParser(description="Draw the routed top with its link repeaters and hold buffers marked.")
    parser.add_argument("def_path", type=Path, metavar="DEF")
    parser.add_argument("--lef", type=Path, action="append", default=[], required=True)
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marker", type=float, default=2.4, help="smallest marker side in um")
    arguments = parser.parse_args()

    try:
        if not arguments.def_path.is_file():
            raise Failure(f"no DEF {arguments.def_path}")
        for lef in arguments.lef:
            if not lef.is_file():
                raise Failure(f"no LEF {lef}")

        # the reader takes a relative LEF path from the DEF's folder, so every path goes in absolute
        lefs = [lef.resolve() for lef in arguments.lef]
        listed = components(arguments.def_path)
        layout = read_layout(arguments.def_path.resolve(), lefs)
        found = classify(layout, listed)
        picture, wire_count = compose(layout, found, arguments.marker)
        height = render(picture, arguments.png, arguments.width)
    except Failure as failure:
        print(f"FAIL buffer picture: {failure}")
        return 1

    print(f"{arguments.png}: {arguments.width}x{height} px, {len(found['partitions'])} partitions, "
          f"{len(found['repeaters'])} link repeaters (red), {len(found['hold'])} hold buffers (blue), "
          f"{len(found['cells'])} other cells and {wire_count} merged signal wire areas faint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
