#!/usr/bin/env python3
"""Tile vectors for the slice testbench, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import ofi_model as model  # noqa: E402


def random_tiles(rng, count):
    tiles = []
    for n in range(count):
        kind = n % 4
        if kind == 0:
            edges, seeds = gen_cases.random_tile(rng)
        elif kind == 1:
            edges, seeds = gen_cases.random_tile(rng, costs=(0, 255), counts=(1, 256), kind="random")
        elif kind == 2:
            edges, seeds = gen_cases.random_tile(rng, costs=(0, 60), counts=(100, 256), walls=0.1)
        else:
            edges, seeds = gen_cases.random_tile(rng, costs=(0, 20), counts=(1, 8), kind="random")
        thresh = rng.choice([gen_cases.DEFAULT_THRESH, 0x00100000, 0])
        tiles.append((edges, seeds, thresh))
    return tiles


def special_tiles():
    case = gen_cases.build_frame(1)
    return [(edges, seeds, case["thresh"]) for edges, seeds in case["tiles"]]


def write(folder, tiles):
    os.makedirs(folder, exist_ok=True)
    edge_lines = []
    seed_lines = []
    info_lines = []
    result_lines = []
    list_lines = []
    for n, (edges, seeds, thresh) in enumerate(tiles):
        edge_beats, seed_beats = model.tile_streams(edges, seeds, n, n == 0)
        edge_lines += [f"{data:032x}" for data, _last, _user in edge_beats]
        seed_lines += [f"{(last << 64) | data:017x}" for data, last, _user in seed_beats]
        results, n_zero, n_fallback = model.slice_tile(edges, seeds, thresh)
        result_lines += [f"{model.result_word(u, v):08x}" for u, v in results]
        for sweep in range(1, model.SWEEPS + 1):
            lists = model.sweep_tile(edges, seeds, sweeps=sweep)
            list_lines += [f"{model.list_word(lst):032x}" for lst in lists]
        info_lines += [f"{len(seed_beats):08x}", f"{thresh:08x}", f"{n_zero:08x}", f"{n_fallback:08x}"]
    for name, lines in (("edge", edge_lines), ("seed", seed_lines), ("info", info_lines),
                        ("result", result_lines), ("list", list_lines)):
        with open(os.path.join(folder, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "tiles.txt"), "w") as handle:
        handle.write(f"{len(tiles)}\n")
    print(f"{len(tiles)} tiles written to {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", choices=("random", "special", "mixed"), default="mixed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=6)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.set == "random":
        tiles = random_tiles(rng, args.tiles)
    elif args.set == "special":
        tiles = special_tiles()
    else:
        # every special tile follows a random one, so that its interval counts
        tiles = []
        for special, extra in zip(special_tiles(), random_tiles(rng, 6)):
            tiles += [extra, special]
        tiles += random_tiles(rng, args.tiles)
    write(args.out, tiles)
    return 0


if __name__ == "__main__":
    sys.exit(main())
