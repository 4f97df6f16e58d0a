#!/usr/bin/env python3
import argparse
from pathlib import Path

DBU = 1000
DIE = (0.0, 0.0, 60.048, 49.68)
CORE = (1.08, 1.08, 58.968, 48.6)
SITE = (0.054, 0.270)
HALO = (2.16, 1.08)

# name, master, width, height, orientation, corner of the core
MACROS = [
    ("u_edge", "fakeram7_256x32", 8.36, 42.0, "FN", "north-west"),
    ("u_seed", "fakeram7_256x34", 8.93, 42.0, "N", "north-east"),
]
PINS = (["rst_n", "dl_valid", "dl_last", "dl_credit", "cl_valid", "cl_last", "cl_ready", "st_zero_node", "st_fallback_node", "scan_en"]
        + [f"scan_in[{chain}]" for chain in range(8)] + [f"scan_out[{chain}]" for chain in range(8)])
OUTPUTS = {"dl_credit", "cl_valid", "cl_last", "st_zero_node", "st_fallback_node"}


def units(value):
    return int(round(value * DBU))


def snap(value, step, origin):
    return origin + round((value - origin) / step) * step


def macro_boxes():
    boxes = {}
    for name, master, width, height, orient, corner in MACROS:
        x = CORE[0] if corner.endswith("west") else snap(CORE[2] - width, SITE[0], CORE[0])
        y = CORE[1] if corner.startswith("south") else snap(CORE[3] - height, SITE[1], CORE[1])
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def rows(boxes):
    lines, count = [], 0
    columns = int(round((CORE[2] - CORE[0]) / SITE[0]))
    for index in range(int(round((CORE[3] - CORE[1]) / SITE[1]))):
        y = CORE[1] + index * SITE[1]
        free = [(0, columns)]
        for x0, y0, x1, y1 in boxes.values():
            if y + SITE[1] <= y0 - HALO[1] or y >= y1 + HALO[1]:
                continue
            start = max(0, int((x0 - HALO[0] - CORE[0]) // SITE[0]))
            end = min(columns, int(-(-(x1 + HALO[0] - CORE[0]) // SITE[0])))
            free = [piece for low, high in free for piece in ((low, min(high, start)), (max(low, end), high)) if piece[1] > piece[0]]
        for low, high in free:
            orient = "FS" if index % 2 else "N"
            lines.append(f"ROW ROW_{count} asap7sc7p5t {units(CORE[0] + low * SITE[0])} {units(y)} {orient} DO {high - low} BY 1 STEP {units(SITE[0])} 0 ;")
            count += 1
    return lines


def layout(moved_pin=False, turned_macro=False):
    boxes = macro_boxes()
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ofi_slice ;", f"UNITS DISTANCE MICRONS {DBU} ;",
            f"DIEAREA ( {units(DIE[0])} {units(DIE[1])} ) ( {units(DIE[2])} {units(DIE[3])} ) ;"]
    text += rows(boxes)

    # memories and the ties of the unstitched scan outputs
    components = []
    for name, master, width, height, orient, corner in MACROS:
        if turned_macro and name == MACROS[0][0]:
            orient = "S"
        components.append(f"- {name} {master} + FIXED ( {units(boxes[name][0])} {units(boxes[name][1])} ) {orient} ;")
    for chain in range(8):
        x = CORE[0] + 12.0 + chain * 2.0
        components.append(f"- tie_scan_out_{chain} TIELOx1_ASAP7_75t_R + PLACED ( {units(snap(x, SITE[0], CORE[0]))} {units(CORE[1])} ) N ;")
    text += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]

    # signal pins on the north edge, M5, the clock at the centre
    names = PINS[:len(PINS) // 2] + ["clk"] + PINS[len(PINS) // 2:]
    middle = (DIE[0] + DIE[2]) / 2
    pitch = 0.768
    pins = []
    for index, name in enumerate(names):
        x = middle + (index - len(names) // 2) * pitch
        y = DIE[3] - 0.25
        if moved_pin and name == "clk":
            x, y = DIE[0] + 0.25, (DIE[1] + DIE[3]) / 2
            shape = "( -250 -12 ) ( 250 12 )"
        else:
            shape = "( -12 -250 ) ( 12 250 )"
        direction = "OUTPUT" if name in OUTPUTS or name.startswith("scan_out") else "INPUT"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n  + PORT\n    + LAYER M5 {shape}\n    + FIXED ( {units(x)} {units(y)} ) N ;")
    text += [f"PINS {len(pins)} ;", *pins, "END PINS"]

    nets = [f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( tie_scan_out_{chain} L ) + USE SIGNAL ;" for chain in range(8)]
    text += [f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write a small slice floorplan and two faulty copies for the floorplan check.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    folder = parser.parse_args().out
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "floorplan_slice.mk").write_text(
        f"export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = M6\nexport MACRO_ROWS_HALO_X = {HALO[0]}\nexport MACRO_ROWS_HALO_Y = {HALO[1]}\n")
    (folder / "floorplan_slice.def").write_text(layout())
    (folder / "floorplan_slice.moved_pin.def").write_text(layout(moved_pin=True))
    (folder / "floorplan_slice.turned_macro.def").write_text(layout(turned_macro=True))


if __name__ == "__main__":
    main()
