#!/usr/bin/env python3
"""Bit-accurate reference model of Ravine-OFI (doc/interface.rst)."""

import argparse
import os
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


def sat16(value):
    return max(-32768, min(32767, value))


def fit_node(x, y, lst, seeds, thresh):
    W = X = Y = XX = XY = YY = 0
    U = XU = YU = V = XV = YV = 0
    for entry in lst:
        cost = entry >> 8
        if cost == 0xFF:
            continue
        w = 1 << (7 - (cost >> 5))
        seed_x, seed_y, u, v = seeds[entry & 0xFF]
        dx = seed_x - x
        dy = seed_y - y
        W += w
        X += w * dx
        Y += w * dy
        XX += w * dx * dx
        XY += w * dx * dy
        YY += w * dy * dy
        U += w * u
        XU += w * dx * u
        YU += w * dy * u
        V += w * v
        XV += w * dx * v
        YV += w * dy * v

    if W == 0:
        return 0, 0, True, False

    M1 = XX * YY - XY * XY
    M2 = X * YY - XY * Y
    M3 = X * XY - XX * Y
    D = W * M1 - X * M2 + Y * M3
    NU = U * M1 - XU * M2 + YU * M3
    NV = V * M1 - XV * M2 + YV * M3
    assert 0 <= D < 1 << 53 and abs(NU) < 1 << 64 and abs(NV) < 1 << 64

    if D == 0 or D < thresh:
        return (8 * U + W) // (2 * W), (8 * V + W) // (2 * W), False, True
    return sat16((8 * NU + D) // (2 * D)), sat16((8 * NV + D) // (2 * D)), False, False


def slice_tile(edges, seeds, thresh=4096):
    lists = sweep_tile(edges, seeds)
    results = []
    n_zero = 0
    n_fallback = 0
    for i in range(NODES):
        u, v, zero, fallback = fit_node(i % TILE, i // TILE, lists[i], seeds, thresh)
        results.append((u, v))
        n_zero += zero
        n_fallback += fallback
    return results, n_zero, n_fallback


def tile_bounds(width, height, cols, rows, n):
    tr, tc = divmod(n, cols)
    x0 = STRIDE * tc
    y0 = STRIDE * tr
    x1 = width - 1 if tc == cols - 1 else x0 + STRIDE - 1
    y1 = height - 1 if tr == rows - 1 else y0 + STRIDE - 1
    return x0, x1, y0, y1


def tile_place(width, height, cols, rows, n):
    tr, tc = divmod(n, cols)
    x0, x1, y0, y1 = tile_bounds(width, height, cols, rows, n)
    place = int(n == 0)
    place |= int(tr == 0) << 1
    place |= int(tc == 0) << 2
    place |= int(tr == rows - 1) << 3
    place |= int(tc == cols - 1) << 4
    place |= tc << 5
    place |= (x1 - x0 + 1) << 11
    place |= (y1 - y0 + 1) << 17
    return place


def blend(earlier, later, k):
    return tuple(((4 - k) * a + k * b + 2) >> 2 for a, b in zip(earlier, later))


def stitch_frame(width, height, cols, rows, tile_results):
    horizontal = []
    beats = []
    for n in range(cols * rows):
        tr, tc = divmod(n, cols)
        result = tile_results[n]

        # left overlap with the raw result of the previous tile
        g = list(result)
        if tc > 0:
            left = tile_results[n - 1]
            for r in range(TILE):
                for c in range(4):
                    g[TILE * r + c] = blend(left[TILE * r + STRIDE + c], result[TILE * r + c], c)
        horizontal.append(g)

        # top overlap with the blended tile above
        f = list(g)
        if tr > 0:
            above = horizontal[n - cols]
            for r in range(4):
                for c in range(TILE):
                    f[TILE * r + c] = blend(above[TILE * (STRIDE + r) + c], g[TILE * r + c], r)

        # 2x upsampling, clamped at the frame edge
        x0, x1, y0, y1 = tile_bounds(width, height, cols, rows, n)

        def node(x, y):
            x = min(x, width - 1)
            y = min(y, height - 1)
            return f[TILE * (y - y0) + (x - x0)]

        block = []
        for pixel_y in range(2 * y0, 2 * y1 + 2):
            y = pixel_y // 2
            row = []
            for x in range(x0, x1 + 1):
                here = node(x, y)
                right = node(x + 1, y)
                if pixel_y % 2 == 0:
                    row.append(here)
                    row.append(tuple((a + b + 1) >> 1 for a, b in zip(here, right)))
                else:
                    below = node(x, y + 1)
                    corner = node(x + 1, y + 1)
                    row.append(tuple((a + b + 1) >> 1 for a, b in zip(here, below)))
                    row.append(tuple((a + b + c + d + 2) >> 2
                                     for a, b, c, d in zip(here, right, below, corner)))
            for k in range(0, len(row), 4):
                block.append(sum(result_word(u, v) << (32 * j)
                                 for j, (u, v) in enumerate(row[k:k + 4])))

        for k, data in enumerate(block):
            beats.append((data, int(k == len(block) - 1), int(n == 0 and k == 0)))
    return beats


# stream encoding

def edge_beat_data(edges, beat):
    data = 0
    for j in range(16):
        data |= edges[16 * beat + j] << (8 * j)
    return data


def seed_word(x, y, u, v):
    return x | (y << 5) | ((u & 0xFFF) << 10) | ((v & 0xFFF) << 22)


def tile_streams(edges, seeds, tile_index, start_of_frame):
    edge_beats = []
    for beat in range(64):
        tuser = 1 if start_of_frame and beat == 0 else 0
        edge_beats.append((edge_beat_data(edges, beat), int(beat == 63), tuser))

    seed_beats = []
    if not seeds:
        seed_beats.append(((1 << 63) | (tile_index << 48), 1, int(start_of_frame)))
    for index, (x, y, u, v) in enumerate(seeds):
        tuser = 1 if start_of_frame and index == 0 else 0
        data = seed_word(x, y, u, v) | (tile_index << 48)
        seed_beats.append((data, int(index == len(seeds) - 1), tuser))
    return edge_beats, seed_beats


def frame_streams(frame):
    edge_beats = []
    seed_beats = []
    for n, (edges, seeds) in enumerate(frame["tiles"]):
        tile_edges, tile_seeds = tile_streams(edges, seeds, n, n == 0)
        edge_beats += tile_edges
        seed_beats += tile_seeds
    return edge_beats, seed_beats


def run_frame(frame):
    tile_results = []
    n_zero = 0
    n_fallback = 0
    for edges, seeds in frame["tiles"]:
        results, zero, fallback = slice_tile(edges, seeds, frame["thresh"])
        tile_results.append(results)
        n_zero += zero
        n_fallback += fallback
    beats = stitch_frame(frame["width"], frame["height"], frame["cols"], frame["rows"],
                         tile_results)
    return beats, n_zero, n_fallback


def list_word(lst):
    word = 0
    for k, entry in enumerate(lst):
        word |= entry << (16 * k)
    return word


def result_word(u, v):
    return ((v & 0xFFFF) << 16) | (u & 0xFFFF)


def edge_line(beat):
    data, last, user = beat
    return f"{(last << 133) | (user << 128) | data:034x}"


def seed_line(beat):
    data, last, user = beat
    return f"{(last << 65) | (user << 64) | data:017x}"


def flow_line(beat):
    data, last, user = beat
    return f"{(last << 129) | (user << 128) | data:033x}"


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_tile(folder, edges, seeds, thresh, tile_index=0):
    os.makedirs(folder, exist_ok=True)
    edge_beats, seed_beats = tile_streams(edges, seeds, tile_index, True)
    write_lines(os.path.join(folder, "edge.hex"), [edge_line(beat) for beat in edge_beats])
    write_lines(os.path.join(folder, "seed.hex"), [seed_line(beat) for beat in seed_beats])

    words = [seed_word(*seed) for seed in seeds]
    words += [0] * (256 - len(words))
    write_lines(os.path.join(folder, "seedram.hex"), [f"{word:09x}" for word in words])

    for sweep in range(1, SWEEPS + 1):
        lists = sweep_tile(edges, seeds, sweeps=sweep)
        write_lines(os.path.join(folder, f"sweep{sweep}.hex"),
                    [f"{list_word(lst):032x}" for lst in lists])

    results = []
    flags = []
    n_zero = 0
    n_fallback = 0
    for i in range(NODES):
        u, v, zero, fallback = fit_node(i % TILE, i // TILE, lists[i], seeds, thresh)
        results.append(f"{result_word(u, v):08x}")
        flags.append(f"{int(fallback) << 1 | int(zero):x}")
        n_zero += zero
        n_fallback += fallback
    write_lines(os.path.join(folder, "result.hex"), results)
    write_lines(os.path.join(folder, "flags.hex"), flags)

    info = [len(seeds), len(seed_beats), thresh, n_zero, n_fallback]
    write_lines(os.path.join(folder, "info.hex"), [f"{value:08x}" for value in info])
    return n_zero, n_fallback


# APB registers

# offset, name, access, reset value, bits that a write or a read can reach
REGISTERS = (
    (0x000, "ID", "RO", 0x4F464901, 0xFFFFFFFF),
    (0x004, "FIT_THRESH", "RW", 0x00001000, 0xFFFFFFFF),
    (0x008, "FRAME_SIZE", "RW", 0x021C03C0, 0x03FF03FF),
    (0x00C, "TILE_GRID", "RW", 0x00001423, 0x00001F3F),
    (0x010, "STATUS", "RO", 0x00000001, 0x00000003),
    (0x014, "EVENTS", "RW1C", 0, 0x1F),
    (0x018, "IRQ_ENABLE", "RW", 0, 0x1F),
    (0x01C, "IRQ_STATUS", "RO", 0, 0x1F),
    (0x020, "ZERO_NODES", "RO, core", 0, 0xFFFFFFFF),
    (0x024, "FALLBACK_NODES", "RO, core", 0, 0xFFFFFFFF),
    (0x028, "FRAMES_DONE", "RO, core", 0, 0xFFFFFFFF),
    (0x02C, "MISMATCH_TILES", "RO, core", 0, 0xFFFFFFFF),
)
BY_OFFSET = {offset: (name, access, mask) for offset, name, access, _reset, mask in REGISTERS}


class RegisterFile:
    """The APB registers as software sees them, one access at a time."""

    def __init__(self):
        self.core_reset = True
        self.config_pending = False
        self.apb_reset()

    def apb_reset(self):
        self.values = {name: reset for _offset, name, _access, reset, _mask in REGISTERS}

    def reset_core(self):
        for name in ("ZERO_NODES", "FALLBACK_NODES", "FRAMES_DONE", "MISMATCH_TILES"):
            self.values[name] = 0

    def raise_events(self, bits):
        self.values["EVENTS"] |= bits & 0x1F

    @property
    def irq(self):
        return int(self.values["EVENTS"] & self.values["IRQ_ENABLE"] != 0)

    def read(self, address):
        """Returns (prdata, pslverr)."""
        if address & 0xFFC not in BY_OFFSET:
            return 0, 0
        name, access, mask = BY_OFFSET[address & 0xFFC]
        if access == "RO, core" and self.core_reset:
            return 0, 1
        if name == "STATUS":
            return int(self.core_reset) | int(self.config_pending) << 1, 0
        if name == "IRQ_STATUS":
            return self.values["EVENTS"] & self.values["IRQ_ENABLE"], 0
        return self.values[name] & mask, 0

    def write(self, address, data):
        """Returns pslverr, always 0."""
        if address & 0xFFC not in BY_OFFSET:
            return 0
        name, access, mask = BY_OFFSET[address & 0xFFC]
        if access == "RW":
            self.values[name] = data & mask
            if name in ("FIT_THRESH", "FRAME_SIZE", "TILE_GRID"):
                self.config_pending = True
        elif access == "RW1C":
            self.values[name] &= ~data & mask
        return 0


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


def _selftest_fit(failures):
    # u = -37 + 3*dx - 5*dy and v = 100 - 2*dx + 7*dy around node (10, 10)
    seeds = [(10, 10, -37, 100), (12, 10, -31, 96), (10, 13, -52, 121),
             (7, 8, -36, 92), (15, 2, 18, 34)]
    plane = [0x0000, 0x2801, 0x4602, 0x6403, 0xE604] + [EMPTY] * 3
    _check(failures, "fit plane", fit_node(10, 10, plane, seeds, 4096),
           (-148, 400, False, False))

    _check(failures, "fit zero weight", fit_node(3, 4, [EMPTY] * 8, [], 4096),
           (0, 0, True, False))

    # weights 128, 64 and 32 on a diagonal
    seeds = [(5, 5, 10, -10), (7, 7, 20, -20), (9, 9, 40, -40)]
    line = [0x0000, 0x2001, 0x4002] + [EMPTY] * 5
    _check(failures, "fit collinear", fit_node(5, 5, line, seeds, 4096),
           (69, -69, False, True))

    # unit weights on a unit triangle give D = 1
    seeds = [(0, 0, 4, 0), (1, 0, 8, -1), (0, 1, -4, -2)]
    triangle = [0xE000, 0xE601, 0xFE02] + [EMPTY] * 5
    _check(failures, "fit below threshold", fit_node(0, 0, triangle, seeds, 2),
           (11, -4, False, True))
    _check(failures, "fit at threshold", fit_node(0, 0, triangle, seeds, 1),
           (16, 0, False, False))

    # a steep plane seen from the far corner
    seeds = [(0, 0, -2048, 2047), (1, 0, 2047, -2048), (0, 1, 2047, -2048)]
    steep = [0x0000, 0x0001, 0x0002] + [EMPTY] * 5
    _check(failures, "fit saturation", fit_node(31, 31, steep, seeds, 4096),
           (32767, -32768, False, False))

    # one seed on every node of a walled-off tile corner
    edges = [0] * NODES
    edges[TILE * 0 + 2] = 255
    edges[TILE * 1 + 1] = 255
    edges[TILE * 2 + 0] = 255
    results, n_zero, n_fallback = slice_tile(edges, [(31, 31, 5, -5)])
    _check(failures, "slice counts", (n_zero, n_fallback), (6, NODES - 6))
    _check(failures, "slice corner", results[0], (0, 0))
    _check(failures, "slice mean", results[TILE * 3 + 3], (20, -20))


def _pixels(beat):
    data = beat[0]
    words = [(data >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
    return ([((word & 0xFFFF) ^ 0x8000) - 0x8000 for word in words],
            [((word >> 16) ^ 0x8000) - 0x8000 for word in words])


def _selftest_stitch(failures):
    # one 2x2-node frame, so every clamp is used
    result = [(999, -999)] * NODES
    for i, value in ((0, (0, -1)), (1, (4, -4)), (TILE, (8, -8)), (TILE + 1, (13, -13))):
        result[i] = value
    beats = stitch_frame(2, 2, 1, 1, [result])
    _check(failures, "upsample beats", len(beats), 4)
    _check(failures, "upsample flags", [beat[1:] for beat in beats],
           [(0, 1), (0, 0), (0, 0), (1, 0)])
    _check(failures, "upsample u", [_pixels(beat)[0] for beat in beats],
           [[0, 2, 4, 4], [4, 6, 9, 9], [8, 11, 13, 13], [8, 11, 13, 13]])
    _check(failures, "upsample v", [_pixels(beat)[1] for beat in beats],
           [[-1, -2, -4, -4], [-4, -6, -8, -8], [-8, -10, -13, -13], [-8, -10, -13, -13]])

    # blends of a constant tile into a zero tile
    first = [(100, -100)] * NODES
    second = [(0, 0)] * NODES
    beats = stitch_frame(60, 4, 2, 1, [first, second])
    _check(failures, "left blend beats", len(beats), 8 * 14 + 8 * 16)
    _check(failures, "left blend", _pixels(beats[112]), ([100, 88, 75, 63], [-100, -87, -75, -62]))
    _check(failures, "left blend last", beats[111][1] and beats[-1][1], 1)

    beats = stitch_frame(32, 60, 1, 2, [first, second])
    _check(failures, "top blend beats", len(beats), 56 * 16 + 64 * 16)
    _check(failures, "top blend row 28", _pixels(beats[56 * 16]), ([100] * 4, [-100] * 4))
    _check(failures, "top blend row 28.5", _pixels(beats[57 * 16]), ([88] * 4, [-87] * 4))
    _check(failures, "top blend row 29", _pixels(beats[58 * 16]), ([75] * 4, [-75] * 4))

    _check(failures, "place", tile_place(960, 540, 35, 20, 699),
           1 << 3 | 1 << 4 | 34 << 5 | 8 << 11 | 8 << 17)
    _check(failures, "place first", tile_place(960, 540, 35, 20, 0),
           0b00111 | 28 << 11 | 28 << 17)


def _selftest_streams(failures):
    seeds = [(3, 1, -1, 5), (4, 1, 2047, -2048)]
    frame = {"width": 60, "height": 32, "cols": 2, "rows": 1, "thresh": 4096,
             "tiles": [(list(range(256)) * 4, seeds), ([7] * NODES, [])]}
    edge_beats, seed_beats = frame_streams(frame)
    _check(failures, "edge beats", len(edge_beats), 128)
    _check(failures, "edge beat 0", edge_beats[0],
           (0x0F0E0D0C0B0A09080706050403020100, False, 1))
    _check(failures, "edge flags", [beat[1:] for beat in edge_beats[62:66]],
           [(0, 0), (1, 0), (0, 0), (0, 0)])
    _check(failures, "seed beats", seed_beats,
           [(3 | 1 << 5 | 0xFFF << 10 | 5 << 22, False, 1),
            (4 | 1 << 5 | 0x7FF << 10 | 0x800 << 22, True, 0),
            (1 << 63 | 1 << 48, True, 0)])
    _check(failures, "seed line", seed_line(seed_beats[2]), "28001000000000000")
    _check(failures, "edge line", edge_line(edge_beats[63])[:2], "20")


def _selftest_registers(failures):
    regs = RegisterFile()
    _check(failures, "register resets", [regs.read(offset) for offset in range(0, 0x20, 4)],
           [(0x4F464901, 0), (0x1000, 0), (0x021C03C0, 0), (0x1423, 0), (1, 0), (0, 0), (0, 0), (0, 0)])
    _check(failures, "counter in core reset", regs.read(0x028), (0, 1))
    regs.core_reset = False
    regs.config_pending = False
    _check(failures, "counter", regs.read(0x028), (0, 0))

    # every EVENTS bit with its enable set and clear
    regs.raise_events(0x3F)
    statuses = []
    for k in range(5):
        regs.write(0x018, 1 << k)
        statuses.append((regs.read(0x01C)[0], regs.irq))
        regs.write(0x018, 0x1F ^ 1 << k)
        statuses.append(regs.read(0x01C)[0])
    _check(failures, "irq status bits", statuses,
           [(1, 1), 0x1E, (2, 1), 0x1D, (4, 1), 0x1B, (8, 1), 0x17, (0x10, 1), 0x0F])

    # writes to read-only and unmapped offsets
    regs.write(0x018, 0x16)
    for address in (0x01C, 0x01E, 0x000, 0x010, 0x020, 0x030, 0xFFC):
        _check(failures, f"write to 0x{address:03x}", regs.write(address, 0xFFFFFFFF), 0)
    regs.write(0x01C, 0)
    _check(failures, "irq status after writes", [regs.read(offset)[0] for offset in (0x014, 0x018, 0x01C, 0x01F)],
           [0x1F, 0x16, 0x16, 0x16])
    _check(failures, "no transfer from read-only writes", regs.read(0x010), (0, 0))
    _check(failures, "unmapped", [regs.read(address) for address in (0x030, 0x03C, 0x100, 0xFFC)], [(0, 0)] * 4)

    # write-one-to-clear and masks
    regs.write(0x014, 0x02)
    _check(failures, "clear one event", (regs.read(0x014)[0], regs.read(0x01C)[0], regs.irq), (0x1D, 0x14, 1))
    regs.write(0x018, 0x02)
    _check(failures, "enable of a clear event", (regs.read(0x01C)[0], regs.irq), (0, 0))
    regs.write(0x009, 0xFFFFFFFF)
    regs.write(0x00C, 0xFFFFFFFF)
    _check(failures, "write masks", [regs.read(offset)[0] for offset in (0x008, 0x00C, 0x010)],
           [0x03FF03FF, 0x1F3F, 2])

    # a core reset keeps the APB registers, an APB reset clears them
    regs.write(0x018, 0x1F)
    regs.values["FRAMES_DONE"] = 7
    regs.reset_core()
    _check(failures, "core reset", (regs.read(0x01C)[0], regs.read(0x028)[0]), (0x1D, 0))
    regs.apb_reset()
    _check(failures, "apb reset", (regs.read(0x014)[0], regs.read(0x01C)[0], regs.irq), (0, 0, 0))


def selftest():
    failures = []
    _selftest_merge(failures)
    _selftest_add(failures)
    _selftest_sweep(failures)
    _selftest_fit(failures)
    _selftest_stitch(failures)
    _selftest_streams(failures)
    _selftest_registers(failures)
    if failures:
        print(f"selftest: {len(failures)} failed")
        return 1
    print("selftest: all passed")
    return 0


TILE_FILES = """
files written to DIR, one value a line in hex:
  edge.hex      64 edge beats, {2'b0, tlast, tuser[4:0], tdata[127:0]}
  seed.hex      seed beats (or the empty-tile marker), {2'b0, tlast, tuser, tdata[63:0]}
  seedram.hex   256 words of the seed SRAM, seed[33:0] at its seed index, 0 past the last
  sweepN.hex    1024 lists after sweep N (1 to 4), raster order, entry k in bits 16k+15:16k
  result.hex    1024 results in raster order, {v[15:0], u[15:0]} as cl_data
  flags.hex     1024 digits, bit 0 weights summed to 0, bit 1 weighted mean used
  info.hex      seeds, seed beats, FIT_THRESH, zero-weight nodes, fallback nodes
Start of frame is set on the first beat of both streams. The tile index in the
seed beats is 0 with --seed and the tile's own with --frame.
"""


def tile_command(args):
    import gen_cases

    if args.frame is not None:
        case = gen_cases.build_frame(args.frame)
        edges, seeds = case["tiles"][args.tile]
        thresh = case["thresh"] if args.thresh is None else args.thresh
        tile_index = args.tile
    else:
        rng = gen_cases.random.Random(args.seed)
        edges, seeds = gen_cases.random_tile(rng, costs=args.costs, counts=args.seeds,
                                             kind=args.flow, walls=args.walls)
        thresh = gen_cases.DEFAULT_THRESH if args.thresh is None else args.thresh
        tile_index = 0
    n_zero, n_fallback = write_tile(args.out, edges, seeds, thresh, tile_index)
    print(f"tile: {len(seeds)} seeds, {n_zero} zero-weight, {n_fallback} fallback, "
          f"written to {args.out}")
    return 0


STITCH_FILES = """
files written to DIR, one value a line in hex:
  result.hex    1024 results of every tile in tile order, {v[15:0], u[15:0]} as sx_data
  place.hex     sx_tile[22:0] of every tile in tile order
  flow.hex      expected beats at fo_, {2'b0, last, user, data[127:0]}
  info.hex      tiles, flow beats, FRAME_SIZE, TILE_GRID
With --seed the tile results are random: 'full' covers the whole 16-bit range,
'smooth' is a slowly varying field.
"""


def random_results(rng, kind):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(NODES)]
    base_u = rng.randint(-20000, 20000)
    base_v = rng.randint(-20000, 20000)
    slopes = [rng.randint(-100, 100) for _ in range(4)]
    results = []
    for i in range(NODES):
        x = i % TILE
        y = i // TILE
        u = base_u + slopes[0] * x + slopes[1] * y + rng.randint(-50, 50)
        v = base_v + slopes[2] * x + slopes[3] * y + rng.randint(-50, 50)
        results.append((u, v))
    return results


def write_stitch(folder, width, height, cols, rows, tile_results):
    os.makedirs(folder, exist_ok=True)
    lines = []
    for results in tile_results:
        lines += [f"{result_word(u, v):08x}" for u, v in results]
    write_lines(os.path.join(folder, "result.hex"), lines)

    tiles = cols * rows
    write_lines(os.path.join(folder, "place.hex"),
                [f"{tile_place(width, height, cols, rows, n):06x}" for n in range(tiles)])

    beats = stitch_frame(width, height, cols, rows, tile_results)
    write_lines(os.path.join(folder, "flow.hex"), [flow_line(beat) for beat in beats])

    info = [tiles, len(beats), (height << 16) | width, (rows << 8) | cols]
    write_lines(os.path.join(folder, "info.hex"), [f"{value:08x}" for value in info])
    return len(beats)


def stitch_command(args):
    import gen_cases

    if args.frame is not None:
        case = gen_cases.build_frame(args.frame)
        width, height = case["width"], case["height"]
        cols, rows = case["cols"], case["rows"]
        tile_results = [slice_tile(edges, seeds, case["thresh"])[0]
                        for edges, seeds in case["tiles"]]
    else:
        width, height, cols, rows = args.width, args.height, args.cols, args.rows
        rng = gen_cases.random.Random(args.seed)
        tile_results = [random_results(rng, args.results) for _ in range(cols * rows)]
    beats = write_stitch(args.out, width, height, cols, rows, tile_results)
    print(f"stitch: {cols}x{rows} tiles, {width}x{height} nodes, {beats} flow beats, "
          f"written to {args.out}")
    return 0


def main(argv=None):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Ravine-OFI reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="run the model's own checks")

    tile = commands.add_parser(
        "tile", help="write one tile's stimulus and expected slice results",
        description="Writes one tile's stimulus and expected slice results.",
        epilog=TILE_FILES, formatter_class=argparse.RawDescriptionHelpFormatter)
    tile.add_argument("--out", required=True, metavar="DIR")
    source = tile.add_mutually_exclusive_group(required=True)
    source.add_argument("--seed", type=int, help="generator seed of a random tile")
    source.add_argument("--frame", type=int, help="take the tile from this frame case")
    tile.add_argument("--tile", type=int, default=0, help="tile of the frame case")
    tile.add_argument("--costs", type=int, nargs=2, default=(0, 40), metavar=("LOW", "HIGH"))
    tile.add_argument("--seeds", type=int, nargs=2, default=(20, 60), metavar=("LOW", "HIGH"))
    tile.add_argument("--walls", type=float, default=0.0, help="share of nodes of cost 255")
    tile.add_argument("--flow", choices=("smooth", "random"), default="smooth")
    tile.add_argument("--thresh", type=lambda text: int(text, 0), help="FIT_THRESH")

    stitch = commands.add_parser(
        "stitch", help="write a frame's tile results and the expected stitch output",
        description="Writes a frame's tile results and the expected stitch output.",
        epilog=STITCH_FILES, formatter_class=argparse.RawDescriptionHelpFormatter)
    stitch.add_argument("--out", required=True, metavar="DIR")
    source = stitch.add_mutually_exclusive_group(required=True)
    source.add_argument("--seed", type=int, help="generator seed of random tile results")
    source.add_argument("--frame", type=int, help="run the slice model on this frame case")
    stitch.add_argument("--width", type=int, default=960, help="FRAME_WIDTH")
    stitch.add_argument("--height", type=int, default=540, help="FRAME_HEIGHT")
    stitch.add_argument("--cols", type=int, default=35, help="TILE_COLS")
    stitch.add_argument("--rows", type=int, default=20, help="TILE_ROWS")
    stitch.add_argument("--results", choices=("full", "smooth"), default="full")

    args = parser.parse_args(argv)
    if args.command == "selftest":
        return selftest()
    if args.command == "tile":
        return tile_command(args)
    if args.command == "stitch":
        return stitch_command(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
