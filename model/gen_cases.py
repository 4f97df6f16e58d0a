#!/usr/bin/env python3
"""Writes the frame cases of the top-level testbench into tests/cases."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ofi_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
DEFAULT_THRESH = 0x00001000


def clamp12(value):
    return max(-2048, min(2047, value))


def random_flow(rng, positions, kind):
    if kind == "random":
        return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in positions]

    # an affine field with a little noise
    base_u = rng.randint(-1500, 1500)
    base_v = rng.randint(-1500, 1500)
    slopes = [rng.randint(-40, 40) for _ in range(4)]
    flow = []
    for x, y in positions:
        u = base_u + slopes[0] * x + slopes[1] * y + rng.randint(-20, 20)
        v = base_v + slopes[2] * x + slopes[3] * y + rng.randint(-20, 20)
        flow.append((clamp12(u), clamp12(v)))
    return flow


def make_seeds(rng, positions, kind="smooth"):
    # raster order of (y, x), stable for seeds that share a node
    positions = sorted(positions, key=lambda place: (place[1], place[0]))
    flow = random_flow(rng, positions, kind)
    return [(x, y, u, v) for (x, y), (u, v) in zip(positions, flow)]


def random_costs(rng, low, high, walls=0.0):
    edges = []
    for _ in range(model.NODES):
        if walls and rng.random() < walls:
            edges.append(255)
        else:
            edges.append(rng.randint(low, high))
    return edges


def random_tile(rng, costs=(0, 40), counts=(20, 60), kind="smooth", walls=0.0, count=None):
    edges = random_costs(rng, costs[0], costs[1], walls)
    if count is None:
        count = rng.randint(counts[0], counts[1])
    positions = [(rng.randrange(model.TILE), rng.randrange(model.TILE)) for _ in range(count)]
    return edges, make_seeds(rng, positions, kind)


def frame(width, height, cols, rows, tiles, thresh=DEFAULT_THRESH):
    assert model.STRIDE * (cols - 1) < width <= model.STRIDE * cols + 4
    assert model.STRIDE * (rows - 1) < height <= model.STRIDE * rows + 4
    assert width % 2 == 0 and width <= 1020 and 1 <= cols <= 36 and 1 <= rows <= 20
    assert len(tiles) == cols * rows
    return {"width": width, "height": height, "cols": cols, "rows": rows,
            "thresh": thresh, "tiles": tiles}


def random_frame(generator_seed, width, height, cols, rows, forced_counts=(), **options):
    rng = random.Random(generator_seed)
    tiles = []
    for n in range(cols * rows):
        count = forced_counts[n] if n < len(forced_counts) else None
        tiles.append(random_tile(rng, count=count, **options))
    return frame(width, height, cols, rows, tiles)


def special_frame(generator_seed):
    rng = random.Random(generator_seed)
    tiles = []

    # 256 seeds on one node
    positions = [(13, 17)] * 256
    tiles.append((random_costs(rng, 0, 40), make_seeds(rng, positions, "random")))

    # 256 seeds in row 0, eight on each node
    positions = [(x, 0) for x in range(model.TILE) for _ in range(8)]
    tiles.append((random_costs(rng, 0, 40), make_seeds(rng, positions, "random")))

    # no seeds
    tiles.append((random_costs(rng, 0, 40), []))

    # a ring and a corner walled off, seeds outside only
    edges = random_costs(rng, 0, 20)
    inside = set()
    for y in range(8, 21):
        for x in range(8, 21):
            if x in (8, 20) or y in (8, 20):
                edges[model.TILE * y + x] = 255
            inside.add((x, y))
    for y in range(6):
        for x in range(6):
            if x + y == 5:
                edges[model.TILE * y + x] = 255
            if x + y <= 5:
                inside.add((x, y))
    positions = []
    while len(positions) < 30:
        place = (rng.randrange(model.TILE), rng.randrange(model.TILE))
        if place not in inside:
            positions.append(place)
    tiles.append((edges, make_seeds(rng, positions)))

    # collinear seeds only
    positions = [(x, x) for x in range(1, 31, 2)] + [(9, 9), (24, 24)]
    tiles.append((random_costs(rng, 0, 40), make_seeds(rng, positions, "random")))

    # a steep cluster at full range behind a wall from sparse far seeds
    edges = []
    for i in range(model.NODES):
        x = i % model.TILE
        if x < 16:
            edges.append(rng.randint(1, 2))
        elif x == 16:
            edges.append(255)
        else:
            edges.append(rng.randint(20, 40))
    seeds = [(1, 1, -2048, 2047), (2, 1, 2047, -2048), (1, 2, 2047, -2048),
             (2, 2, 2047, -2048), (24, 4, 2047, 2047), (30, 20, -2048, 2047),
             (20, 30, -2048, -2048)]
    tiles.append((edges, sorted(seeds, key=lambda seed: (seed[1], seed[0]))))
    return frame(88, 60, 3, 2, tiles)


def build_frame(number):
    if number == 0:
        return random_frame(1000, 88, 60, 3, 2)
    if number == 1:
        return special_frame(1001)
    if number == 2:
        return random_frame(1002, 88, 60, 3, 2, costs=(0, 255), counts=(100, 256),
                            kind="random")
    if number == 3:
        return random_frame(1003, 58, 30, 3, 2, costs=(0, 15), counts=(1, 8),
                            forced_counts=(1,))
    if number == 4:
        return random_frame(1004, 72, 44, 3, 2, costs=(0, 30), counts=(200, 256),
                            walls=0.1, forced_counts=(256,))
    if number == 5:
        return random_frame(1005, 86, 45, 3, 2, costs=(100, 254), counts=(1, 40),
                            kind="random")
    if number == 6:
        return random_frame(1006, 60, 60, 2, 2, costs=(0, 60))
    if number == 7:
        return random_frame(1007, 32, 32, 1, 1)
    if number == 8:
        # frame 00's streams under a high threshold
        case = random_frame(1000, 88, 60, 3, 2)
        case["thresh"] = 0x00100000
        return case
    if number == 9:
        # ten tile columns, so that the bottom overlap words reach 64 and above
        return random_frame(1009, 284, 60, 10, 2, counts=(5, 20))
    raise ValueError(f"no frame {number}")


FRAME_NUMBERS = range(10)


def check_special(number, case):
    # the frame's purpose must show in the model's counts
    if number != 1:
        return
    counts = [model.slice_tile(edges, seeds, case["thresh"]) for edges, seeds in case["tiles"]]
    assert all(count[1] + count[2] == model.NODES for count in counts[0:2])
    assert counts[2][1] == model.NODES
    assert counts[3][1] > 0 and counts[3][2] == 0
    assert counts[4][1] + counts[4][2] == model.NODES
    saturated = sum(32767 in result or -32768 in result for result in counts[5][0])
    assert saturated > 0 and counts[5][2] > 0


def write_frame(number, case, folder):
    edge_beats, seed_beats = model.frame_streams(case)
    flow_beats, n_zero, n_fallback = model.run_frame(case)
    stem = os.path.join(folder, f"frame_{number:02d}")
    model.write_lines(stem + ".edge.hex", [model.edge_line(beat) for beat in edge_beats])
    model.write_lines(stem + ".seed.hex", [model.seed_line(beat) for beat in seed_beats])
    model.write_lines(stem + ".flow.hex", [model.flow_line(beat) for beat in flow_beats])

    info = [len(edge_beats), len(seed_beats), len(flow_beats),
            (case["height"] << 16) | case["width"], (case["rows"] << 8) | case["cols"],
            case["thresh"], n_zero, n_fallback, len(case["tiles"])]
    model.write_lines(stem + ".info.hex", [f"{value:08x}" for value in info])
    return info


def main():
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for number in FRAME_NUMBERS:
        case = build_frame(number)
        check_special(number, case)
        info = write_frame(number, case, CASES)
        size = sum(os.path.getsize(os.path.join(CASES, f"frame_{number:02d}.{kind}.hex"))
                   for kind in ("edge", "seed", "flow", "info"))
        total += size
        print(f"frame {number:02d}: {case['cols']}x{case['rows']} tiles, "
              f"{case['width']}x{case['height']} nodes, {info[0]} edge, {info[1]} seed, "
              f"{info[2]} flow beats, {info[6]} zero-weight, {info[7]} fallback, "
              f"{size} bytes")
    print(f"total {total} bytes in {CASES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
