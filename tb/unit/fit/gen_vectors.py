#!/usr/bin/env python3
"""Vectors for the fit unit testbench, with the expected results from the reference model."""
import argparse
import importlib.util
import os
import random
import sys

EMPTY = 0xFFFF


def load_model(path):
    if not os.path.isfile(path):
        sys.exit(f"reference model not found: {path}")
    spec = importlib.util.spec_from_file_location("fit_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def determinant(x, y, lst, seeds):
    # only to place thresholds next to D; the results come from the model
    w_sum = x_sum = y_sum = xx = xy = yy = 0
    for entry in lst:
        cost = entry >> 8
        if cost == 255:
            continue
        w = 1 << (7 - (cost >> 5))
        dx = seeds[entry & 0xFF][0] - x
        dy = seeds[entry & 0xFF][1] - y
        w_sum += w
        x_sum += w * dx
        y_sum += w * dy
        xx += w * dx * dx
        xy += w * dx * dy
        yy += w * dy * dy
    m1 = xx * yy - xy * xy
    m2 = x_sum * yy - xy * y_sum
    m3 = x_sum * xy - xx * y_sum
    return w_sum * m1 - x_sum * m2 + y_sum * m3


def random_seeds(rng):
    return [(rng.randrange(32), rng.randrange(32), rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
            for _ in range(256)]


def make_list(rng, count, costs=None, indices=None):
    indices = indices if indices is not None else rng.sample(range(256), count)
    costs = costs if costs is not None else [rng.randrange(255) for _ in range(count)]
    entries = sorted((c << 8) | s for c, s in zip(costs, indices))
    return entries + [EMPTY] * (8 - len(entries))


def random_list(rng):
    count = rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8])
    band = rng.randrange(4)
    if band == 0:
        costs = [rng.randrange(255) for _ in range(count)]
    elif band == 1:
        costs = [rng.randrange(64) for _ in range(count)]
    elif band == 2:
        base = rng.randrange(224)
        costs = [min(254, base + rng.randrange(32)) for _ in range(count)]
    else:
        costs = [rng.choice([0, 31, 32, 63, 64, 95, 96, 127, 128, 159, 160, 191, 192, 223, 224, 254])
                 for _ in range(count)]
    return make_list(rng, count, costs)


class Vectors:
    def __init__(self, model):
        self.model = model
        self.groups = []

    def group(self, seeds, thresh, nodes, full_rate=False):
        assert all(0 <= x < 32 and 0 <= y < 32 and -2048 <= u < 2048 and -2048 <= v < 2048 for x, y, u, v in seeds)
        expected = []
        for index, lst in nodes:
            x, y = index % 32, index // 32
            u, v, zero, fallback = self.model.fit_node(x, y, lst, seeds, thresh)
            expected.append((u, v, bool(zero), bool(fallback)))
        self.groups.append((seeds, thresh, nodes, expected, full_rate))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        counts = {"zero": 0, "fallback": 0, "saturated": 0, "negative": 0, "nodes": 0}
        with open(os.path.join(folder, "groups.hex"), "w") as groups, \
             open(os.path.join(folder, "seeds.hex"), "w") as seed_file, \
             open(os.path.join(folder, "nodes.hex"), "w") as node_file, \
             open(os.path.join(folder, "expect.hex"), "w") as expect_file:
            for seeds, thresh, nodes, expected, full_rate in self.groups:
                groups.write(f"{int(full_rate):01x}{thresh:08x}{len(nodes):04x}\n")
                for sx, sy, su, sv in seeds:
                    word = ((sv & 0xFFF) << 22) | ((su & 0xFFF) << 10) | (sy << 5) | sx
                    seed_file.write(f"{word:09x}\n")
                for (index, lst), (u, v, zero, fallback) in zip(nodes, expected):
                    packed = 0
                    for k, entry in enumerate(lst):
                        packed |= entry << (16 * k)
                    node_file.write(f"{index:03x}{packed:032x}\n")
                    word = (int(fallback) << 43) | (int(zero) << 42) | (index << 32) | ((v & 0xFFFF) << 16) | (u & 0xFFFF)
                    expect_file.write(f"{word:011x}\n")
                    counts["nodes"] += 1
                    counts["zero"] += zero
                    counts["fallback"] += fallback
                    counts["saturated"] += (u in (-32768, 32767)) + (v in (-32768, 32767))
                    counts["negative"] += (u < 0) + (v < 0)
        with open(os.path.join(folder, "info.hex"), "w") as info:
            info.write(f"{len(self.groups):08x}\n{counts['nodes']:08x}\n")
        return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default="model/ofi_model.py")
    parser.add_argument("--out", default="build/fit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--nodes", type=int, default=400, help="nodes in each random group")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    vectors = Vectors(load_model(args.model))

    # random lists, the first at full rate
    for n in range(4):
        seeds = random_seeds(rng)
        nodes = [(rng.randrange(1024), random_list(rng)) for _ in range(args.nodes)]
        vectors.group(seeds, rng.choice([0, 4096, 1 << 20, rng.randrange(1 << 32)]), nodes, full_rate=(n == 0))

    # empty lists, also cost 255 under other indices
    seeds = random_seeds(rng)
    nodes = []
    for _ in range(60):
        count = rng.randrange(9)
        lst = make_list(rng, count, [255] * count)
        nodes.append((rng.randrange(1024), lst))
    nodes.append((0, [EMPTY] * 8))
    nodes.append((1023, [EMPTY] * 8))
    vectors.group(seeds, 4096, nodes)

    # single seeds, pairs and collinear seeds
    seeds = []
    for s in range(256):
        line = s // 64
        t = rng.randrange(32)
        position = [(t, 7), (11, t), (t, t), (t, 31 - t)][line]
        seeds.append((position[0], position[1], rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)))
    nodes = []
    for _ in range(200):
        line = rng.randrange(4)
        count = rng.randrange(1, 9)
        indices = rng.sample(range(64 * line, 64 * line + 64), count)
        nodes.append((rng.randrange(1024), make_list(rng, count, indices=indices)))
    vectors.group(seeds, 0, nodes)
    vectors.group(seeds, 0xFFFFFFFF, nodes[:50])

    # thresholds next to D
    seeds = random_seeds(rng)
    targets = []
    while len(targets) < 16:
        index = rng.randrange(1024)
        lst = random_list(rng)
        d = determinant(index % 32, index // 32, lst, seeds)
        if 2 <= d < (1 << 32) - 2:
            targets.append((index, lst, d))
    for index, lst, d in targets:
        others = [(rng.randrange(1024), random_list(rng)) for _ in range(3)]
        for thresh in (d - 1, d, d + 1):
            vectors.group(seeds, thresh, [(index, lst)] + others)

    # saturation: steep flow far from the node
    for n in range(3):
        seeds = []
        for s in range(256):
            sx, sy = rng.randrange(24, 32), rng.randrange(24, 32)
            u = 2047 if (sx + sy + (s & 1)) % 2 else -2048
            v = -2048 if sx % 2 else 2047
            if n == 2:
                u = rng.choice([2047, -2048, 1500, -1500])
            seeds.append((sx, sy, u, v))
        nodes = []
        for _ in range(120):
            count = rng.randrange(3, 9)
            costs = [rng.choice([0, 10, 40, 200, 240]) for _ in range(count)]
            position = rng.choice([(0, 0), (0, 31), (31, 0), (rng.randrange(8), rng.randrange(8))])
            nodes.append((32 * position[1] + position[0], make_list(rng, count, costs)))
        vectors.group(seeds, 0, nodes)

    # large sums: full weights at the corners, flow at the limits
    seeds = []
    for s in range(256):
        corner = rng.choice([(0, 0), (31, 0), (0, 31), (31, 31), (31, 15), (15, 31)])
        seeds.append((corner[0], corner[1], rng.choice([-2048, 2047]), rng.choice([-2048, 2047])))
    nodes = []
    for _ in range(150):
        position = rng.choice([(0, 0), (31, 31), (0, 31), (31, 0), (15, 15), (16, 16)])
        nodes.append((32 * position[1] + position[0], make_list(rng, 8, [rng.randrange(32) for _ in range(8)])))
    vectors.group(seeds, 4096, nodes)

    counts = vectors.write(args.out)
    print(" ".join(f"{key} {value}" for key, value in counts.items()), f"groups {len(vectors.groups)}")


if __name__ == "__main__":
    main()
