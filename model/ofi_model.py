#!/usr/bin/env python3
"""Bit-accurate reference model of Ravine-OFI (doc/interface.rst)."""

import argparse
import sys

TILE = 32
STRIDE = 28
NODES = TILE * TILE
LIST_LENGTH = 8
EMPTY = 0xFFFF
SWEEPS = 4


def merge(cands):
    best = {}
    for entry in cands:
        if entry >> 8 == 0xFF:
            continue
        index = entry & 0xFF
        if index not in best or entry < best[index]:
            best[index] = entry
    kept = sorted(best.values())[:LIST_LENGTH]
    return kept + [EMPTY] * (LIST_LENGTH - len(kept))


def add(entries, e):
    out = []
    for entry in entries:
        cost = (entry >> 8) + e
        if entry >> 8 == 0xFF or cost >= 0xFF:
            out.append(EMPTY)
        else:
            out.append((cost << 8) | (entry & 0xFF))
    return out


def sweep_tile(edges, seeds, sweeps=SWEEPS):
    lists = [[EMPTY] * LIST_LENGTH for _ in range(NODES)]

    # cost-0 candidates of the first sweep
    seed_entries = [[] for _ in range(NODES)]
    for index, (x, y, _u, _v) in enumerate(seeds):
        seed_entries[TILE * y + x].append(index)

    for sweep in range(sweeps):
        forward = sweep % 2 == 0
        step = -1 if forward else 1
        order = range(NODES) if forward else range(NODES - 1, -1, -1)
        for i in order:
            x = i % TILE
            y = i // TILE
            e = edges[i]
            cands = list(lists[i])
            if 0 <= y + step < TILE:
                cands += add(lists[i + TILE * step], e)
            if 0 <= x + step < TILE:
                cands += add(lists[i + step], e)
            if sweep == 0:
                cands += seed_entries[i]
            lists[i] = merge(cands)
    return lists


# self-test

def _show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(_show(item) for item in value) + "]"
    return repr(value)


def _check(failures, name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {_show(got)}, expected {_show(expected)}")


def _selftest_merge(failures):
    _check(failures, "merge duplicates",
           merge([0x0503, 0x0203, 0x0101, EMPTY, 0xFF07, 0x0000, 0x0703]),
           [0x0000, 0x0101, 0x0203] + [EMPTY] * 5)
    _check(failures, "merge order cost then index",
           merge([0x0107, 0x0105, 0x0009, 0x0200, 0x0009]),
           [0x0009, 0x0105, 0x0107, 0x0200] + [EMPTY] * 4)
    _check(failures, "merge keeps eight",
           merge([(c << 8) | (20 - c) for c in range(12)]),
           [(c << 8) | (20 - c) for c in range(8)])
    _check(failures, "merge nothing", merge([EMPTY, 0xFF00]), [EMPTY] * 8)


def _selftest_add(failures):
    _check(failures, "add saturation",
           add([0x1001, 0xF002, 0xFE03, 0xEF04, EMPTY], 0x0F),
           [0x1F01, EMPTY, EMPTY, 0xFE04, EMPTY])
    _check(failures, "add zero", add([0xFE03, 0x0000, EMPTY], 0),
           [0xFE03, 0x0000, EMPTY])
    _check(failures, "add wall", add([0x0000, 0x0101], 255), [EMPTY, EMPTY])


def _selftest_sweep(failures):
    # uniform cost 1 gives the city-block distance from the seed
    lists = sweep_tile([1] * NODES, [(0, 0, 0, 0)])
    _check(failures, "sweep distance", lists[NODES - 1][0], (62 << 8) | 0)

    # a wall from row 0 to row 30 at column 16 forces a detour around row 31
    edges = [1] * NODES
    for y in range(31):
        edges[TILE * y + 16] = 255
    seeds = [(15, 0, 0, 0), (17, 0, 0, 0)]
    lists = sweep_tile(edges, seeds)
    _check(failures, "sweep detour", lists[TILE * 0 + 18][:2],
           [(1 << 8) | 1, ((31 + 3 + 31) << 8) | 0])
    _check(failures, "sweep wall", lists[TILE * 5 + 16], [EMPTY] * 8)

    # a detour that needs the second forward sweep
    lists = sweep_tile(edges, seeds, sweeps=1)
    _check(failures, "one sweep", lists[TILE * 0 + 18][:2], [(1 << 8) | 1, EMPTY])

    # 256 seeds on one node keep the eight lowest indices
    lists = sweep_tile([0] * NODES, [(3, 4, 0, 0)] * 256)
    _check(failures, "sweep many seeds", lists[0], list(range(8)))


def selftest():
    failures = []
    _selftest_merge(failures)
    _selftest_add(failures)
    _selftest_sweep(failures)
    if failures:
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: all passed")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Ravine-OFI reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="run the model's own checks")
    args = parser.parse_args(argv)

    if args.command == "selftest":
        return selftest()
    return 0


if __name__ == "__main__":
    sys.exit(main())
