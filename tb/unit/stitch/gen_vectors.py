#!/usr/bin/env python3
"""Write stitch testbench vectors for a run of frames back to back.

Frames are random tile results of the geometries below, or the frame cases of
the reference model (case00 to case08) run through its slice model. Files in
--out:
  nodes.hex  one line per node, {last, sx_tile[22:0], data[31:0]}
  flow.hex   one line per expected beat, {final, last, user, data[127:0]}
  info.hex   nodes, beats, frames
  frames.hex first node and first beat of each frame, {node[31:0], beat[31:0]}
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import gen_cases  # noqa: E402
import ofi_model  # noqa: E402

# width, height, cols, rows, kind of results
FRAMES = {
    "3x2": (88, 60, 3, 2, "full"),
    "2x2": (60, 60, 2, 2, "smooth"),
    "1x1": (32, 32, 1, 1, "full"),
    "row": (960, 32, 35, 1, "full"),
    "3x2s": (88, 60, 3, 2, "smooth"),
    "rows": (960, 60, 35, 2, "full"),
    "wide": (1012, 60, 36, 2, "smooth"),
    "4x3": (116, 88, 4, 3, "full"),
    "2x3": (60, 71, 2, 3, "smooth"),
    "1x4": (32, 113, 1, 4, "full"),
    "1080p": (960, 540, 35, 20, "smooth"),
}


def frame_results(name, rng):
    """Geometry and tile results of a named frame: a random one, or a frame case through the slice model."""
    if name.startswith("case"):
        case = gen_cases.build_frame(int(name[4:]))
        tiles = [ofi_model.slice_tile(edges, seeds, case["thresh"])[0] for edges, seeds in case["tiles"]]
        return case["width"], case["height"], case["cols"], case["rows"], tiles
    width, height, cols, rows, kind = FRAMES[name]
    tiles = [ofi_model.random_results(rng, kind) for _ in range(cols * rows)]
    return width, height, cols, rows, tiles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("frames", nargs="+", help=f"any of {' '.join(FRAMES)} or caseNN")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    node_lines = []
    flow_lines = []
    frame_lines = []
    for name in args.frames:
        frame_lines.append(f"{len(node_lines):08x}{len(flow_lines):08x}")
        width, height, cols, rows, tiles = frame_results(name, rng)
        places = [ofi_model.tile_place(width, height, cols, rows, n) for n in range(cols * rows)]
        for place, results in zip(places, tiles):
            for i, (u, v) in enumerate(results):
                last = int(i == len(results) - 1)
                node_lines.append(f"{(last << 55) | (place << 32) | ofi_model.result_word(u, v):014x}")
        beats = ofi_model.stitch_frame(width, height, cols, rows, tiles)
        final = len(beats) - 1
        for k, (data, last, user) in enumerate(beats):
            word = (int(k == final) << 130) | (int(last) << 129) | (int(user) << 128) | data
            flow_lines.append(f"{word:033x}")
        print(f"{name}: {width}x{height} nodes, {cols}x{rows} tiles, {len(beats)} beats")

    os.makedirs(args.out, exist_ok=True)
    for file_name, lines in (("nodes.hex", node_lines), ("flow.hex", flow_lines),
                             ("info.hex", [f"{len(node_lines):08x}", f"{len(flow_lines):08x}",
                                           f"{len(args.frames):08x}"]),
                             ("frames.hex", frame_lines)):
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
