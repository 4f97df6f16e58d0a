#!/usr/bin/env python3
"""Picture of a level's static drop from the sign-off command's voltage files.

Each tile takes the worst drop of the cell pins inside it, on either rail. A
hardened partition is one node at its centre, drawn as a larger square. The
colour runs from dark blue (no drop) through green and yellow to red at the
scale given, and the scale and the worst nodes are printed.
"""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def drops(path, supply):
    found = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            found.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                          abs(supply - volts) if supply else volts))
    if not found:
        raise ValueError(f"no nodes in {path}")
    return found


def colour(value, scale):
    stops = [(0.0, (20, 20, 70)), (0.33, (30, 150, 200)), (0.55, (40, 190, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = min(max(value / scale, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's static drop from the sign-off voltage files.")
    parser.add_argument("--ir", type=Path, required=True, help="the sign-off run's ir folder")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--block", action="append", default=[], help="a hardened partition's instance name")
    parser.add_argument("--scale-mv", type=float, required=True, help="the drop drawn in red")
    parser.add_argument("--tile", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    nodes = drops(arguments.ir / "VDD.voltage.csv", arguments.volts) + drops(arguments.ir / "VSS.voltage.csv", 0.0)
    width, height = int(arguments.die[0] / arguments.tile) + 1, int(arguments.die[1] / arguments.tile) + 1
    worst = [0.0] * (width * height)
    for name, x, y, drop in nodes:
        if name in arguments.block:
            continue
        index = (height - 1 - int(y / arguments.tile)) * width + int(x / arguments.tile)
        worst[index] = max(worst[index], drop)
    scale = arguments.scale_mv / 1000
    pixels = [colour(value, scale) for value in worst]
    blocks = {}
    for name, x, y, drop in nodes:
        if name in arguments.block:
            blocks[name] = max(blocks.get(name, 0.0), drop)
            half = int(5 / arguments.tile)
            for row in range(int(y / arguments.tile) - half, int(y / arguments.tile) + half):
                for column in range(int(x / arguments.tile) - half, int(x / arguments.tile) + half):
                    if 0 <= row < height and 0 <= column < width:
                        pixels[(height - 1 - row) * width + column] = colour(blocks[name], scale)
    write_png(arguments.out, pixels, width, height)
    ranked = sorted(nodes, key=lambda node: -node[3])
    print(f"drop map {arguments.out}: {width} x {height} pixels, red at {arguments.scale_mv:g} mV")
    for name, x, y, drop in ranked[:5]:
        print(f"  {drop * 1000:6.2f} mV  {name} ({x:.1f}, {y:.1f})")
    for name in arguments.block:
        print(f"  partition {name}: {blocks.get(name, 0.0) * 1000:.2f} mV")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL drop map: {error}")
        sys.exit(1)
