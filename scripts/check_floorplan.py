#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "route", "final"]
STITCHED_STAGES = {"cts", "route", "final"}
ROUTED_STAGES = {"route", "final"}

# utilization over the core, in points: cells, taps and macros, no fill or decap
UTILIZATION_TARGET = {"ofi_slice": 52.0, "ofi_stitch": 54.0}

# A routed layout must read within 2 points of its target, the tolerance to which the outlines are sized.
ROUTED_BAND = (-2.0, 2.0)

# Buffering, the clock tree and hold repair add 8 to 24% of cell area after placement, about 4 points of a
# partition core that is one third memory, so a placed layout may read low. The band below is twice that,
# since the outlines stay estimates until RTL freeze. Nothing is removed after placement, so a placed
# reading above the target only grows: it may exceed the target by the routed tolerance alone.
PLACED_BAND = (-8.0, 2.0)

CHAINS = {"ofi_slice": 8, "ofi_stitch": 8, "ofi_top": 9}
TOP_LAYER = {"ofi_slice": "M6", "ofi_stitch": "M6", "ofi_top": "M7"}
TOP_SUPPLY_LAYER = {"ofi_slice": "M6", "ofi_stitch": "M6", "ofi_top": "M9"}
SLICE_PIN_LAYER = "M5"

# a memory is flush when it lies within this of the core edge (a few placement sites)
FLUSH_UM = 0.5

# room in front of a memory's pins, for the hold buffers that its inputs need
PIN_CHANNEL_UM = 5.0

# the clock pin stays at the centre of the slice's north edge, within half an M5 pitch or so
CENTRE_UM = 0.5

# pins lie on an edge when they touch it
EDGE_UM = 0.01

TOP_WEST = ["apb_*", "irq", "clk", "pclk", "rst_n", "presetn", "scan_*"]
TOP_STREAMS = ["s_edge_*", "s_seed_*", "m_flow_*"]
TOP_ORIENT = {"u_slice0": "R0", "u_slice1": "MY", "u_slice2": "R0", "u_slice3": "MY"}

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
BUFFERS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
REGISTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7")

sites = {}  # LEF site: (width, height)


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


# lef

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # name: (direction, use, [(layer, x0, y0, x1, y1)])


def read_lef(path, masters, sites):
    master, pin, layer = None, None, None
    lines = iter(Path(path).read_text(errors="replace").splitlines())
    for line in lines:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        head = words[0]
        if head == "SITE" and master is None and len(words) > 1:
            name = words[1]
            for inner in lines:
                parts = inner.split()
                if parts[:1] == ["SIZE"]:
                    sites[name] = (float(parts[1]), float(parts[3]))
                if parts[:1] == ["END"]:
                    break
        elif head == "MACRO":
            master = Master(words[1])
            masters[master.name] = master
        elif master is None:
            continue
        elif head == "END" and len(words) > 1 and words[1] == master.name:
            master, pin = None, None
        elif head == "CLASS" and pin is None:
            master.kind = " ".join(word for word in words[1:] if word != ";")
        elif head == "SIZE" and pin is None:
            master.width, master.height = float(words[1]), float(words[3])
        elif head == "PIN":
            pin = words[1]
            master.pins[pin] = ["INPUT", "SIGNAL", []]
        elif pin is not None and head == "DIRECTION":
            master.pins[pin][0] = words[1]
        elif pin is not None and head == "USE":
            master.pins[pin][1] = words[1]
        elif pin is not None and head == "LAYER":
            layer = words[1]
        elif pin is not None and head == "RECT":
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            master.pins[pin][2].append((layer, *numbers[:4]))
        elif pin is not None and head == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# def

class Layout:
    def __init__(self):
        self.design = ""
        self.dbu = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []  # (site, x, y, columns, rows, step_x, step_y)
        self.components = {}  # name: (master, status, x, y, orient, halo)
        self.pins = {}  # name: dict(net, direction, use, layer, box, status)
        self.nets = {}  # name: [(instance or PIN, pin)]
        self.net_layers = set()
        self.special_layers = set()
        self.scan_chains = 0
        self.blockages = []  # (x0, y0, x1, y1) placement blockages


def statements(text):
    """Each ';'-ended statement of a section, as words, with parentheses apart."""
    for statement in text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words:
            yield words


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match[1] if match else ""


def points(words, start):
    """The numbers in parentheses from words[start] on."""
    found, index = [], start
    while index < len(words) and words[index] == "(":
        found.append([float(word) if re.fullmatch(r"-?[\d.]+", word) else word for word in words[index + 1:words.index(")", index)]])
        index = words.index(")", index) + 1
    return found, index


def turn(orient, x0, y0, x1, y1):
    """A pin shape's box in the frame of its pin, turned by the pin's orientation."""
    corners = [(x0, y0), (x1, y1)]
    moves = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    turned = [moves.get(orient, moves["N"])(x, y) for x, y in corners]
    xs, ys = [x for x, _ in turned], [y for _, y in turned]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = Path(path).read_text(errors="replace")
    layout = Layout()
    if match := re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M):
        layout.design = match[1]
    if match := re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text):
        layout.dbu = float(match[1])
    scale = 1.0 / layout.dbu
    if match := re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text):
        numbers = [float(value) * scale for value in re.findall(r"-?\d+", match[1])]
        xs, ys = numbers[0::2], numbers[1::2]
        layout.die = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        site, x, y, columns, rows, step_x, step_y = match.groups()
        layout.rows.append((site, float(x) * scale, float(y) * scale, int(columns or 1), int(rows or 1),
                            float(step_x or 0) * scale, float(step_y or 0) * scale))

    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        status, x, y, orient, halo = "UNPLACED", 0.0, 0.0, "N", None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                x, y = float(words[index + 2]) * scale, float(words[index + 3]) * scale
                orient = words[index + 5]
            if word == "HALO" and words[index - 1] == "+":
                values = [value for value in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", value)]
                halo = [float(value) * scale for value in values[:4]]
        layout.components[name] = (master, status, x, y, orient, halo)

    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = {"net": words[1], "direction": "INPUT", "use": "SIGNAL", "layer": None, "box": None, "status": "UNPLACED", "shape": None}
        for index, word in enumerate(words[:-1]):
            if index == 0 or words[index - 1] != "+":
                continue
            following = words[index + 1]
            if word == "NET":
                pin["net"] = following
            elif word == "DIRECTION":
                pin["direction"] = following
            elif word == "USE":
                pin["use"] = following
            elif word == "LAYER":
                pin["layer"] = following
                shape, _ = points(words, index + 2 + (2 if following.startswith("MASK") else 0))
                if len(shape) == 2:
                    pin["shape"] = [value * scale for value in shape[0] + shape[1]]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["status"] = word
                found, after = points(words, index + 1)
                pin["origin"] = (found[0][0] * scale, found[0][1] * scale)
                pin["orient"] = words[after] if after < len(words) else "N"
        if pin["shape"] and "origin" in pin:
            x0, y0, x1, y1 = turn(pin["orient"], *pin["shape"])
            ox, oy = pin["origin"]
            pin["box"] = (ox + x0, oy + y0, ox + x1, oy + y1)
        layout.pins[words[1]] = pin

    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        connections, index = [], 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end - index >= 3:
                connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        layout.nets[words[1]] = connections
        for place, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW", "COVER", "NOSHIELD") and place + 1 < len(words) and re.match(r"M\d+$", words[place + 1]):
                layout.net_layers.add(words[place + 1])

    for words in statements(section(text, "SPECIALNETS")):
        for place, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW", "COVER", "SHIELD") and place + 1 < len(words) and re.match(r"M\d+$", words[place + 1]):
                layout.special_layers.add(words[place + 1])

    layout.scan_chains = len([words for words in statements(section(text, "SCANCHAINS")) if words[0] == "-"])

    for words in statements(section(text, "BLOCKAGES")):
        if "PLACEMENT" in words and "RECT" in words:
            found, _ = points(words, words.index("RECT") + 1)
            if len(found) == 2:
                layout.blockages.append(tuple(value * scale for value in found[0] + found[1]))
    return layout


def box_of(layout, masters, name):
    master_name, _, x, y, orient, _ = layout.components[name]
    master = masters[master_name]
    width, height = (master.height, master.width) if orient in ("W", "E", "FW", "FE") else (master.width, master.height)
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """The side of the placed macro that its signal pins are on, from its LEF pins and its orientation."""
    centres = [((x0 + x1) / 2, (y0 + y1) / 2) for direction, use, shapes in master.pins.values()
               if use not in ("POWER", "GROUND") for _, x0, y0, x1, y1 in shapes]
    if not centres:
        return None
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    gaps = {"west": x, "east": master.width - x, "south": y, "north": master.height - y}
    side = min(gaps, key=gaps.get)
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
             "FS": {"south": "north", "north": "south"}}
    return flips.get(orient, {}).get(side, side) if orient in flips else None


def shown(name):
    """A DEF name without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def grow(box, by):
    return (box[0] - by[0], box[1] - by[1], box[2] + by[2], box[3] + by[3])


def overlap(one, other, slack=1e-6):
    return one[0] < other[2] - slack and other[0] < one[2] - slack and one[1] < other[3] - slack and other[1] < one[3] - slack


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), base) or re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name)
               for pattern in patterns)


def edge_of(box, die):
    touching = [side for side, gap in (("west", box[0] - die[0]), ("east", die[2] - box[2]), ("south", box[1] - die[1]),
                                        ("north", die[3] - box[3])) if gap <= EDGE_UM]
    return touching[0] if len(touching) == 1 else None


def tcl_list(text):
    """The words of a Tcl list, braces taken off one level."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
            continue
        else:
            word += char
        if not depth and char == "}":
            words.append(word)
            word = ""
    if word:
        words.append(word)
    return words


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else 0


# settings

def settings_of(config, names):
    """The flow's make variables, as make itself expands them."""
    config = Path(config).resolve()
    script = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(script)
    try:
        done = subprocess.run(["make", "-s", "--no-print-directory", "-f", handle.name, "all"], capture_output=True, text=True,
                              cwd=Path.cwd(), timeout=60)
    finally:
        os.unlink(handle.name)
    if done.returncode:
        raise RuntimeError(f"make could not read {config}: {done.stderr.strip()[-300:]}")
    found = {}
    for line in done.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in names:
            found[name] = value.strip()
    return found


def as_def(path, folder):
    """A DEF of the layout; an OpenROAD database is written out first."""
    if path.suffix != ".odb":
        return path
    out = Path(folder) / (path.stem + ".def")
    script = Path(folder) / "write_def.tcl"
    script.write_text(f"read_db {path}\nwrite_def {out}\nexit\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], check=True, capture_output=True, timeout=900)
    return out


# checks

def check_utilization(result, layout, masters, level, stage):
    if not layout.rows:
        result.check("utilization", False, "the layout has no rows")
        return
    core = core_box(layout, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macro_area = 0.0
    for name, (master_name, status, *_rest) in layout.components.items():
        master = masters[master_name]
        if master.kind.startswith("CORE SPACER") or re.match(r"^(FILLER|DECAP)", master_name):
            continue
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
        else:
            cells += master.width * master.height
    share = 100.0 * (cells + macro_area) / core_area
    target = UTILIZATION_TARGET.get(level)
    figures = f"{share:.1f}% of {core_area:.0f} um2 (cells and taps {cells:.0f} um2, macros {macro_area:.0f} um2)"
    if target is None or stage == "floorplan":
        result.note("utilization", figures + ("" if target is None else f", target {target:g}%"))
        return
    low, high = ROUTED_BAND if stage in ROUTED_STAGES else PLACED_BAND
    result.check("utilization", target + low <= share <= target + high,
                 f"{figures}, target {target:g}% and {target + low:g} to {target + high:g}% at {stage}")


def check_macros(result, layout, masters, level, halo):
    macros = sorted(name for name, (master, *_) in layout.components.items() if masters[master].kind.startswith("BLOCK"))
    if not macros:
        result.note("macros", "the layout has no macros")
        return
    core = core_box(layout, masters)
    boxes = {name: box_of(layout, masters, name) for name in macros}
    rows = row_boxes(layout)
    for name in macros:
        master_name, status, x, y, orient, own_halo = layout.components[name]
        master, box = masters[master_name], boxes[name]
        label = f"macro {shown(name)} ({master_name})"
        if status not in ("PLACED", "FIXED"):
            result.check(label, False, "not placed")
            continue
        orientation = ORIENT_NAMES.get(orient, orient)
        if level == "ofi_top":
            wanted = TOP_ORIENT.get(name)
            good = orientation == wanted if wanted else orientation in ("R0", "MY")
            result.check(f"{label} orientation", good, f"{orientation}" + (f", the plan has {wanted}" if wanted else ", R0 or MY"))
        else:
            result.check(f"{label} orientation", orientation in ("R0", "MY"), f"{orientation}, R0 or MY keep the pins on a horizontal layer")
            gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
            flush = sorted(side for side, gap in gaps.items() if abs(gap) <= FLUSH_UM)
            result.check(f"{label} flush", bool(flush), "flush with the core's " + (" and ".join(flush) if flush else
                         f"edges nowhere (nearest {min(gaps.values()):.2f} um)"))
            side = pin_side(master, orient)
            if side is None:
                result.check(f"{label} pins", False, f"no pin side for orientation {orientation}")
            else:
                front = {"west": (box[0] - PIN_CHANNEL_UM, box[1], box[0], box[3]), "east": (box[2], box[1], box[2] + PIN_CHANNEL_UM, box[3]),
                         "south": (box[0], box[1] - PIN_CHANNEL_UM, box[2], box[1]), "north": (box[0], box[3], box[2], box[3] + PIN_CHANNEL_UM)}[side]
                blocked = [other for other in macros if other != name and overlap(front, boxes[other])]
                on_edge = side in flush
                result.check(f"{label} pins", not on_edge and not blocked,
                             f"pins face {side}" + (", onto the core edge" if on_edge else "") +
                             (f", onto {blocked[0]} within {PIN_CHANNEL_UM:g} um" if blocked else ", towards the logic"))

        # keep-out: a halo on the instance, or rows cut back by the flow's halo
        keep = own_halo or ([halo[0], halo[1], halo[0], halo[1]] if halo else None)
        if not keep or max(keep) <= 0:
            result.check(f"{label} keep-out", False, "no halo on the instance and none in the settings")
            continue
        zone = grow(box, [value * 0.99 for value in keep])
        intruding = [row for row in rows if overlap(row, zone)]
        result.check(f"{label} keep-out", not intruding,
                     f"halo {keep[0]:g} x {keep[1]:g} um" + (f", but {len(intruding)} rows run into it" if intruding else ", rows cut back"))


def row_boxes(layout):
    found = []
    for site, x, y, columns, rows, step_x, step_y in layout.rows:
        width, height = sites.get(site, (step_x, 0.27))
        found.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    return found


def core_box(layout, masters):
    boxes = row_boxes(layout) + [box_of(layout, masters, name) for name, (master, *_) in layout.components.items()
                                 if masters[master].kind.startswith("BLOCK")]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_pins(result, layout, level):
    signal = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signal.items() if pin["box"] is None)
    result.check("pins placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins" +
                 (f", not {', '.join(unplaced[:5])}" if unplaced else ""))
    placed = {name: pin for name, pin in signal.items() if pin["box"] is not None}
    sides = {name: edge_of(pin["box"], layout.die) for name, pin in placed.items()}
    die = layout.die

    if level == "ofi_slice":
        away = sorted(name for name, side in sides.items() if side != "north")
        result.check("pins north", not away, f"{len(placed) - len(away)} of {len(placed)} on the north edge" +
                     (f", not {', '.join(f'{name} ({sides[name]})' for name in away[:5])}" if away else ""))
        layers = sorted(name for name, pin in placed.items() if pin["layer"] != SLICE_PIN_LAYER)
        result.check("pins on M5", not layers, f"{len(placed) - len(layers)} of {len(placed)} on {SLICE_PIN_LAYER}" +
                     (", not " + ", ".join(f"{name} ({placed[name]['layer']})" for name in layers[:5]) if layers else ""))
        if "clk" in placed:
            box = placed["clk"]["box"]
            offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
            result.check("clock pin centred", sides["clk"] == "north" and abs(offset) <= CENTRE_UM,
                         f"clk on the {sides['clk']} edge, {offset:+.3f} um from its centre (within {CENTRE_UM:g})")
        else:
            result.check("clock pin centred", False, "no placed clk pin")

    elif level == "ofi_top":
        spans = []
        for pattern in TOP_STREAMS:
            group = [name for name in placed if matches(name, [pattern])]
            away = sorted(name for name in group if sides[name] != "north")
            result.check(f"pins {pattern} north", group and not away, f"{len(group) - len(away)} of {len(group)} on the north edge" +
                         (f", not {', '.join(away[:5])}" if away else ""))
            centres = [(placed[name]["box"][0] + placed[name]["box"][2]) / 2 for name in group]
            spans.append((pattern, min(centres, default=0.0), max(centres, default=0.0)))
        ordered = all(first[2] < second[1] for first, second in zip(spans, spans[1:]))
        result.check("pins stream order", ordered, ", ".join(f"{pattern} {low:.1f} to {high:.1f} um" for pattern, low, high in spans) +
                     (" from west to east" if ordered else ", not in the order s_edge_, s_seed_, m_flow_ from west to east"))
        group = [name for name in placed if matches(name, TOP_WEST)]
        away = sorted(name for name in group if sides[name] != "west")
        result.check("pins west", group and not away, f"{len(group) - len(away)} of {len(group)} APB, clock, reset and scan pins on the west edge" +
                     (f", not {', '.join(f'{name} ({sides[name]})' for name in away[:5])}" if away else ""))
        others = sorted(name for name in placed if not matches(name, TOP_WEST + TOP_STREAMS))
        if others:
            result.note("pins", f"not in the plan's groups: {', '.join(others[:8])}")

    else:
        counts = {}
        for side in sides.values():
            counts[side or "off the edges"] = counts.get(side or "off the edges", 0) + 1
        off = sorted(name for name, side in sides.items() if side is None)
        result.check("pins on the edges", not off, ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) +
                     (f"; {', '.join(off[:5])} off the edges" if off else ""))


def check_pin_segments(result, layout, segments):
    """Each pin on the edge that the flow's PIN_SEGMENTS gives it."""
    if not segments:
        result.note("pins by the settings", "the settings give no PIN_SEGMENTS")
        return
    wanted = {}
    for segment in tcl_list(segments):
        words = tcl_list(segment)
        if len(words) < 5:
            continue
        patterns = tcl_list(words[4]) + (tcl_list(words[5]) if len(words) > 5 else [])
        for name in layout.pins:
            if name not in wanted and matches(name, patterns):
                wanted[name] = words[0]
    wrong = sorted(name for name, side in wanted.items() if layout.pins[name]["box"] is None or
                   edge_of(layout.pins[name]["box"], layout.die) != side)
    result.check("pins by the settings", not wrong, f"{len(wanted) - len(wrong)} of {len(wanted)} pins on the edge that PIN_SEGMENTS gives" +
                 (", not " + ", ".join(f"{name} ({wanted[name]})" for name in wrong[:5]) if wrong else ""))


def check_layers(result, layout, level, settings, stage):
    top = TOP_LAYER[level]
    given = settings.get("MAX_ROUTING_LAYER", "")
    result.check("routing top layer", given == top, f"MAX_ROUTING_LAYER is {given or 'not set'}, the plan has {top}")
    above = sorted(name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"]) > layer_number(top))
    result.check("pin layers", not above, f"signal pins at or below {top}" + (f", not {', '.join(above[:5])}" if above else ""))
    if stage in ROUTED_STAGES or layout.net_layers:
        wires = sorted(layer for layer in layout.net_layers if layer_number(layer) > layer_number(top))
        result.check("wire layers", not wires, f"signal wires on {', '.join(sorted(layout.net_layers, key=layer_number)) or 'no layer'}" +
                     (f", above {top}" if wires else ""))
    supply = TOP_SUPPLY_LAYER[level]
    if layout.special_layers:
        high = sorted(layer for layer in layout.special_layers if layer_number(layer) > layer_number(supply))
        result.check("supply layers", not high, f"supply wires on {', '.join(sorted(layout.special_layers, key=layer_number))}" +
                     (f", above {supply}" if high else f", at or below {supply}"))


def driver_of(layout, masters, net, way):
    """The register, tie or other cell that drives a net (way "out") or that a net drives (way "in"), through buffers."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        found = None
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" or instance not in layout.components:
                continue
            master = masters[layout.components[instance][0]]
            direction = master.pins.get(pin, ["INPUT"])[0]
            if (direction == "OUTPUT") == (way == "out"):
                found = (instance, master, pin)
                break
        if found is None:
            return None
        instance, master, pin = found
        if not BUFFERS.match(master.name):
            return instance, master.name, pin
        other = [name for name, (direction, use, _) in master.pins.items() if use not in ("POWER", "GROUND") and
                 (direction == "INPUT" if way == "out" else direction == "OUTPUT")]
        if not other:
            return instance, master.name, pin
        net = next((name for name, connections in layout.nets.items() if (instance, other[0]) in connections), None)
    return None


def check_scan(result, layout, masters, level, stage, stitched_wanted):
    wanted = CHAINS[level]
    outs = sorted((name for name in layout.pins if re.fullmatch(r"scan_out(\[\d+\])?", name)), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    ins = [name for name in layout.pins if re.fullmatch(r"scan_in(\[\d+\])?", name)]
    result.check("scan ports", len(outs) == wanted and len(ins) == wanted, f"{len(ins)} scan_in and {len(outs)} scan_out, the plan has {wanted} chains")
    pin_nets = {}
    for name, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets[pin] = name
    ends, loose, first_stages = [], [], []
    for name in outs:
        end = driver_of(layout, masters, pin_nets.get(name, layout.pins[name]["net"]), "out")
        if end and REGISTERS.match(end[1]) or end and masters[end[1]].kind.startswith("BLOCK"):
            ends.append(name)
            if re.search(r"stage1\b|stage1\$|stage1_", end[0]):
                first_stages.append(f"{name} ({shown(end[0])})")
        else:
            loose.append(name)
    stitched = len(ends)
    needed = stitched_wanted or stage in STITCHED_STAGES
    text = f"{stitched} of {len(outs)} scan outputs end a chain" + (f"; not stitched: {', '.join(loose[:4])}" if loose else "")
    if needed:
        result.check("scan chains", stitched == wanted and not loose, text)
    elif stitched == 0:
        result.note("scan chains", f"not stitched at {stage} ({len(outs)} scan outputs tied)")
    else:
        result.check("scan chains", stitched == wanted and not loose, text)
    if first_stages:
        result.check("scan chain ends", False, f"chains end on a synchroniser's first stage: {', '.join(first_stages)}")
    if layout.scan_chains:
        result.note("scan chains", f"the DEF lists {layout.scan_chains} chains")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("layout", type=Path)
    parser.add_argument("--settings", type=Path, required=True, help="the level's flow config.mk")
    parser.add_argument("--stage", choices=STAGES, default="place")
    parser.add_argument("--stitched", action="store_true", help="require the chains whatever the stage")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the hardened levels at the top)")
    parser.add_argument("--level", help="default: the DEF's design name")
    arguments = parser.parse_args()

    result = Result()
    try:
        names = ["ADDITIONAL_LEFS", "PIN_SEGMENTS", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MACRO_PLACE_HALO"]
        settings = settings_of(arguments.settings, names)
        kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
        lefs = sorted(glob.glob(f"{kit}/*.lef")) + settings.get("ADDITIONAL_LEFS", "").split() + arguments.lef
        masters = {}
        for lef in dict.fromkeys(lefs):
            if not Path(lef).is_file():
                raise RuntimeError(f"no LEF {lef}")
            read_lef(lef, masters, sites)
        with tempfile.TemporaryDirectory() as folder:
            layout = read_def(as_def(arguments.layout, folder))
    except (OSError, RuntimeError, subprocess.SubprocessError, ValueError, IndexError) as error:
        print(f"FAIL floorplan: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    level = arguments.level or layout.design
    if level not in CHAINS:
        print(f"FAIL floorplan: no targets for the level {level!r}")
        print("0 passed, 1 failed")
        return 1
    unknown = sorted({master for master, *_ in layout.components.values() if master not in masters})
    if unknown:
        print(f"FAIL floorplan: masters without a LEF: {', '.join(unknown[:5])}")
        print("0 passed, 1 failed")
        return 1
    halo = None
    if settings.get("MACRO_ROWS_HALO_X") or settings.get("MACRO_ROWS_HALO_Y"):
        halo = (float(settings.get("MACRO_ROWS_HALO_X") or 0), float(settings.get("MACRO_ROWS_HALO_Y") or 0))
    elif settings.get("MACRO_PLACE_HALO"):
        values = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        halo = (values[0], values[-1])

    print(f"{level} at {arguments.stage}: {arguments.layout}")
    check_utilization(result, layout, masters, level, arguments.stage)
    check_macros(result, layout, masters, level, halo)
    check_pins(result, layout, level)
    check_pin_segments(result, layout, settings.get("PIN_SEGMENTS"))
    check_layers(result, layout, level, settings, arguments.stage)
    check_scan(result, layout, masters, level, arguments.stage, arguments.stitched)
    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
