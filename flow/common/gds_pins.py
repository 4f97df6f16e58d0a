#!/usr/bin/env python3
"""Copy a partition's pin shapes onto their drawn metal layer.

The stream holds pins on the pin datatype only. At the top, a wire that meets
the pin where the partition's own wire does not would then join it through
the pin datatype alone, which a trace of the drawn metal reads as an open.
"""
import sys

import klayout.db as db

PIN_DATATYPE = 251
METALS = range(19, 91)

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for info_index in list(layout.layer_indexes()):
    info = layout.get_info(info_index)
    if info.datatype != PIN_DATATYPE or info.layer not in METALS:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(info_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1
layout.write(target)
print(f"{copied} pin shapes of {top.name} copied to the drawn layers")
