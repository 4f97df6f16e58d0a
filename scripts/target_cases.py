#!/usr/bin/env python3
import argparse
from pathlib import Path

DBU = 1000
SLICE = (159.03, 139.59)
STITCH = (62.154, 272.16)
MARGIN = 1.08
STRIP = 20.0
SITE = (0.054, 0.270)

# the faults: the lower pair 20 um below the upper one, u_slice1 not mirrored, s_seed_ west of s_edge_, and half
# the top's cells in SLVT
ROW_GAP = 20.0
COLUMN_GAP = 12.0
SLICE1_ORIENT = "N"


def units(value):
    return int(round(value * DBU))


def lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for name, (width, height) in (("ofi_slice", SLICE), ("ofi_stitch", STITCH)):
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;",
                  "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                  f"        RECT {width / 2 - 0.012:.3f} {height - 0.5:.3f} {width / 2 + 0.012:.3f} {height:.3f} ;",
                  "    END", "  END clk", f"END {name}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def layout():
    lower = MARGIN
    upper = lower + SLICE[1] + ROW_GAP
    second = MARGIN + SLICE[0] + COLUMN_GAP
    stitch_x = second + SLICE[0] + COLUMN_GAP
    die = (0.0, 0.0, stitch_x + STITCH[0] + MARGIN, upper + SLICE[1] + STRIP + MARGIN)
    blocks = [("u_slice0", "ofi_slice", MARGIN, upper, "N"), ("u_slice1", "ofi_slice", second, upper, SLICE1_ORIENT),
              ("u_slice2", "ofi_slice", MARGIN, lower, "N"), ("u_slice3", "ofi_slice", second, lower, "FN"),
              ("u_stitch", "ofi_stitch", stitch_x, lower, "N")]
    strip_y = upper + SLICE[1] + SITE[1]
    columns = int((die[2] - 2 * MARGIN) / SITE[0])

    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ofi_top ;", f"UNITS DISTANCE MICRONS {DBU} ;",
            f"DIEAREA ( {units(die[0])} {units(die[1])} ) ( {units(die[2])} {units(die[3])} ) ;"]
    for index in range(4):
        y = strip_y + index * SITE[1]
        text.append(f"ROW ROW_{index} asap7sc7p5t {units(MARGIN)} {units(y)} {'FS' if index % 2 else 'N'} DO {columns} BY 1 "
                    f"STEP {units(SITE[0])} 0 ;")

    components = [f"- {name} {master} + FIXED ( {units(x)} {units(y)} ) {orient} ;" for name, master, x, y, orient in blocks]
    for index in range(8):
        flavour = "SL" if index % 2 else "R"
        x = MARGIN + 20.0 + index * 2.0
        components.append(f"- buffer_{index} BUFx2_ASAP7_75t_{flavour} + PLACED ( {units(x)} {units(strip_y)} ) N ;")
    text += [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS"]

    pins = []
    north = [("s_seed_tdata", 30.0), ("s_edge_tdata", 200.0), ("m_flow_tdata", die[2] - 30.0)]
    for bus, start in north:
        for bit in range(4):
            name = f"{bus}[{bit}]"
            direction = "OUTPUT" if bus.startswith("m_") else "INPUT"
            pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n  + PORT\n    + LAYER M5 ( -12 -250 ) ( 12 250 )\n"
                        f"    + FIXED ( {units(start + bit * 0.768)} {units(die[3] - 0.25)} ) N ;")
    for index, name in enumerate(("clk", "rst_n", "pclk", "presetn")):
        pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n  + PORT\n    + LAYER M4 ( -250 -12 ) ( 250 12 )\n"
                    f"    + FIXED ( {units(die[0] + 0.25)} {units(strip_y + index * 0.864)} ) N ;")
    text += [f"PINS {len(pins)} ;", *pins, "END PINS", "END DESIGN", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Write a small top layout that misses the layout targets, and its partitions' LEF.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    folder = parser.parse_args().out
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "targets_top.lef").write_text(lef())
    (folder / "targets_top.def").write_text(layout())


if __name__ == "__main__":
    main()
