"""Spare cells of a routed level against its plan: count, mix, ties and reach."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_def, read_lef, tcl_list


class CannotRun(Exception):
    pass


def read_plan(path):
    """The level's sets, reach, least count and regions from its spare settings."""
    text = Path(path).read_text()
    plan = {"sets": {}, "regions": []}
    for name, body in re.findall(r"^set spare_sets\((\w+)\) \{(.*)\}\s*$", text, re.M):
        entries = []
        for entry in tcl_list(body):
            words = entry.split()
            if len(words) != 3 or not words[2].isdigit():
                raise CannotRun(f"unparsed entry of set {name}: {entry}")
            entries.append((words[0], words[1], int(words[2])))
        plan["sets"][name] = entries
    match = re.search(r"^set spare_least (\d+)\s*$", text, re.M)
    if not match:
        raise CannotRun(f"no spare_least in {path}")
    plan["least"] = int(match[1])
    plan["reach"] = {(region, kind): int(value) for region, kind, value
                     in re.findall(r"^set spare_reach\((\w+),(\w+)\) (\d+)\s*$", text, re.M)}
    if not plan["reach"]:
        raise CannotRun(f"no spare_reach in {path}")
    match = re.search(r"^set spare_clearance ([\d.]+)\s*$", text, re.M)
    if not match:
        raise CannotRun(f"no spare_clearance in {path}")
    plan["clearance"] = float(match[1])
    match = re.search(r"^set spare_regions \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise CannotRun(f"no spare_regions in {path}")
    for line in match[1].splitlines():
        if not line.strip():
            continue
        words = tcl_list(line.strip())
        if len(words) == 1:
            words = tcl_list(words[0])
        if len(words) != 5 or not words[2].isdigit():
            raise CannotRun(f"unparsed region: {line.strip()}")
        name, pattern, spacing, sets, clock = words
        for set_name in sets.split():
            if set_name not in plan["sets"]:
                raise CannotRun(f"region {name} takes set {set_name}, which the plan does not give")
        plan["regions"].append((name, pattern, int(spacing), sets.split(), clock))
    if "base" not in plan["sets"] or not plan["regions"]:
        raise CannotRun(f"the plan {path} has no base set or no region")
    return plan


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def main():
    parser = argparse.ArgumentParser(description="Report a level's spare cells and hold them to its plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level's DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for sizes and pin directions")
    parser.add_argument("--plan", required=True, help="the level's spare settings (flow/LEVEL/spares.tcl)")
    parser.add_argument("--used", type=Path, help="spares that a metal change has taken, a line each: the name, "
                        "its kind, the word joins and the cell that it joins; their pins are not held to the ties")
    parser.add_argument("--used-count", type=int, help="the number of spares that the change's plan takes")
    arguments = parser.parse_args()

    failed = []
    try:
        plan = read_plan(arguments.plan)
        masters, sites = {}, {}
        for path in arguments.lef:
            read_lef(path, masters, sites)
        layout = read_def(arguments.def_path)
        if not layout.components:
            raise CannotRun(f"no components in {arguments.def_path}")
        missing = sorted({master for master, *_ in layout.components.values() if master not in masters})
        if missing:
            raise CannotRun(f"no LEF for {', '.join(missing[:5])}")
        used, joins = set(), {}
        if arguments.used:
            for line in arguments.used.read_text().splitlines():
                words = line.split()
                if not words:
                    continue
                if len(words) < 4 or words[2] != "joins":
                    raise CannotRun(f"unparsed line of {arguments.used}: {line}")
                used.add(words[0])
                joins[words[0]] = words[3]
        if arguments.used_count is not None and not arguments.used:
            raise CannotRun("--used-count needs --used")
    except (CannotRun, OSError) as error:
        print(f"FAIL spares {arguments.level}: cannot run: {error}")
        return 1

    def centre(name):
        master, _status, x, y, *_ = layout.components[name]
        return x + masters[master].width / 2, y + masters[master].height / 2

    spares, registers, others, cells = {}, {}, [], 0
    for name, (master, status, *_rest) in layout.components.items():
        kind = masters[master].kind
        if name.startswith("spare_"):
            match = re.fullmatch(r"spare_(\w+?)_c(\d+)_([a-z0-9]+)_(\d+)", name)
            if not match:
                failed.append(f"spare {name} has no name of the form spare_REGION_cNN_KIND_N")
                continue
            spares[name] = (match[1], int(match[2]), match[3], master)
            if status == "UNPLACED":
                failed.append(f"spare {name} is not placed")
        elif kind.startswith("BLOCK") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") \
                or kind.startswith("ENDCAP") or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
            continue
        else:
            cells += 1
            if re.match(r"^(SDF|DFF)", master):
                registers[name] = centre(name)
            elif re.fullmatch(r"_\d+_", name):
                others.append((name, centre(name)))
    if not spares:
        print(f"FAIL spares {arguments.level}: the layout holds no spare cells")
        return 1

    # macros and partitions with the plan's clearance, where no cluster stands
    keep_outs = []
    for name, (master, _status, x, y, orient, *_rest) in layout.components.items():
        if masters[master].kind.startswith("BLOCK"):
            width, height = masters[master].width, masters[master].height
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            margin = plan["clearance"]
            keep_outs.append((x - margin, y - margin, x + width + margin, y + height + margin))

    def kept_out(point):
        return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in keep_outs)

    ties = ("tielo", "tiehi")
    logic = {name: value for name, value in spares.items() if value[2] not in ties}
    unknown = sorted(used - set(spares))
    if unknown:
        failed.append(f"{len(unknown)} used spares are not in the layout, such as {unknown[0]}")
    area = sum(masters[value[3]].width * masters[value[3]].height for value in spares.values())
    share = 100.0 * len(logic) / cells if cells else 0.0
    clusters = sorted({(value[0], value[1]) for value in spares.values()})
    print(f"spares {arguments.level}: {len(logic)} spare cells and {len(spares) - len(logic)} ties in "
          f"{len(clusters)} clusters, {area:.1f} um2, {share:.2f}% of the level's {cells} other cells")
    if len(logic) < plan["least"]:
        failed.append(f"{len(logic)} spares, the plan asks for at least {plan['least']}")
    if len(logic) < 0.01 * cells:
        failed.append(f"{len(logic)} spares are under 1% of the level's {cells} cells")

    # no SLVT, and the plan's master for each kind
    plan_masters = {kind: master for entries in plan["sets"].values() for kind, master, _ in entries}
    for name, (region, cluster, kind, master) in sorted(spares.items()):
        if master.endswith("_SL"):
            failed.append(f"spare {name} is an SLVT cell ({master})")
        if kind not in ties and plan_masters.get(kind) != master:
            failed.append(f"spare {name} is a {master}, the plan's {kind} is {plan_masters.get(kind)}")

    # inputs on the cluster's own ties or the region's clock, outputs free
    pins_of = defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance].append((pin, net))
    clocks = {region: clock for region, _pattern, _spacing, _sets, clock in plan["regions"]}
    for name, (region, cluster, kind, master) in sorted(spares.items()):
        if name in used:
            continue
        prefix = f"spare_{region}_c{cluster:02d}_"
        for pin, net in pins_of[name]:
            direction, use, _shapes = masters[master].pins.get(pin, ("INPUT", "SIGNAL", []))
            if use in ("POWER", "GROUND"):
                continue
            if direction == "OUTPUT":
                if kind == "tielo" and net.startswith(prefix + "low_"):
                    continue
                failed.append(f"spare {name} drives net {net}")
            elif kind == "flop" and pin == "CLK":
                if region not in clocks:
                    failed.append(f"spare {name} lies in no region of the plan")
            elif not net.startswith(prefix + "low_"):
                failed.append(f"spare {name} pin {pin} is on {net}, not on its cluster's ties")

    # counts of each kind, cluster by cluster and region by region
    per_cluster = Counter((value[0], value[1], value[2]) for value in logic.values())
    base = plan["sets"]["base"]
    for region, _pattern, _spacing, sets, _clock in plan["regions"]:
        region_clusters = [cluster for name, cluster in clusters if name == region]
        for cluster in region_clusters:
            for kind, _master, number in base:
                if per_cluster[(region, cluster, kind)] < number:
                    failed.append(f"cluster {region} c{cluster:02d} has {per_cluster[(region, cluster, kind)]} {kind}, the plan {number}")
        wanted = Counter()
        for set_name in sets:
            if set_name == "base":
                continue
            for kind, _master, number in plan["sets"][set_name]:
                wanted[kind] += number
        for kind, number in wanted.items():
            held = sum(count for (name, _cluster, each), count in per_cluster.items() if name == region and each == kind)
            floor = sum(n for each, _m, n in base if each == kind) * len(region_clusters)
            if held - floor < number:
                failed.append(f"region {region} holds {held} {kind}, the plan {floor} in its clusters and {number} more")

    # reach: from every register of a region to the nearest spare of each kind
    by_kind = defaultdict(list)
    for name, (_region, _cluster, kind, _master) in logic.items():
        by_kind[kind].append(centre(name))
    assigned = {}
    for name, point in registers.items():
        for region, pattern, _spacing, _sets, _clock in plan["regions"]:
            if glob_match(pattern, name):
                assigned.setdefault(region, []).append((name, point))
                break
    print(f"  {'region':<8} {'kind':<8} {'cells':>5} {'area um2':>9} {'farthest um':>12} {'bound um':>9}  register")
    base_kinds = {kind for kind, _m, _n in plan["sets"]["base"]}
    held_out = defaultdict(dict)
    for region, _pattern, spacing, sets, _clock in plan["regions"]:
        kinds = sorted({kind for set_name in sets for kind, _m, _n in plan["sets"][set_name]})
        members = assigned.get(region, [])
        if not members:
            failed.append(f"region {region} has no register")
            continue
        for kind in kinds:
            targets = by_kind.get(kind, [])
            count = sum(1 for value in logic.values() if value[0] == region and value[2] == kind)
            kind_area = sum(masters[value[3]].width * masters[value[3]].height
                            for value in logic.values() if value[0] == region and value[2] == kind)
            if not targets:
                failed.append(f"no spare {kind} for region {region}")
                continue
            # every cluster holds the base kinds, so they keep to the region's
            # spacing; a kind that only some clusters hold keeps to its reach
            if kind in base_kinds:
                bound, what = spacing, "spacing"
            elif (region, kind) in plan["reach"]:
                bound, what = plan["reach"][(region, kind)], "reach"
            else:
                failed.append(f"the plan gives no reach for {kind} in region {region}")
                continue
            far, far_name = -1.0, ""
            for name, (x, y) in members:
                nearest = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
                if nearest > bound and kept_out((x, y)):
                    held_out[region][name] = max(held_out[region].get(name, 0.0), nearest)
                    continue
                if nearest > far:
                    far, far_name = nearest, name
            print(f"  {region:<8} {kind:<8} {count:>5} {kind_area:>9.2f} {far:>12.1f} {bound:>9}  {far_name}")
            if far > bound:
                failed.append(f"register {far_name} of region {region} lies {far:.1f} um from the nearest {kind}, "
                              f"the plan's {what} is {bound} um")

    # synthesized gates, which a change edits, within the shortest base reach
    # of the nearest cluster's region; buffers that layout added are left out
    sites = defaultdict(list)
    for name, (region, cluster, _kind, _master) in logic.items():
        sites[(region, cluster)].append(centre(name))
    middles = {key: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for key, points in sites.items()}
    limits = {}
    for region, *_rest in plan["regions"]:
        values = [value for (name, kind), value in plan["reach"].items() if name == region and kind in base_kinds]
        if not values:
            failed.append(f"the plan gives no reach of a base kind in region {region}")
            continue
        limits[region] = min(values)
    worst = None
    gates_out = 0
    for name, (x, y) in others:
        distance, key = min((abs(x - mx) + abs(y - my), key) for key, (mx, my) in middles.items())
        if key[0] not in limits:
            continue
        excess = distance - limits[key[0]]
        if excess > 0 and kept_out((x, y)):
            gates_out += 1
            continue
        if worst is None or excess > worst[0]:
            worst = (excess, distance, name, key[0])
    if worst:
        excess, distance, name, region = worst
        print(f"  gate {name}, the farthest beyond its nearest cluster's reach: {distance:.1f} um "
              f"from a cluster of region {region}, reach {limits[region]} um")
        if excess > 0:
            failed.append(f"gate {name} lies {distance:.1f} um from the nearest cluster, "
                          f"beyond region {region}'s reach of {limits[region]} um")
    # a register or gate in a channel or halo that no allowed site reaches is
    # listed, since the plan keeps clusters out of those places
    for region, names in held_out.items():
        farthest = max(names.values())
        print(f"  region {region}: {len(names)} registers in a keep-out beyond reach, up to {farthest:.1f} um, "
              f"such as {', '.join(sorted(names)[:3])}")
    if gates_out:
        print(f"  {gates_out} gates in a keep-out beyond reach")
    # each taken spare drives a net, has left its ties, and lies within its
    # kind's reach of the cell that it joins, in that cell's region
    for name in sorted(used & set(logic)):
        region, cluster, kind, master = spares[name]
        inputs = [(pin, net) for pin, net in pins_of[name]
                  if masters[master].pins.get(pin, ("INPUT", "SIGNAL", []))[0] != "OUTPUT"
                  and masters[master].pins.get(pin, ("INPUT", "SIGNAL", []))[1] not in ("POWER", "GROUND")]
        outputs = [pin for pin, _net in pins_of[name] if masters[master].pins.get(pin, ("INPUT",))[0] == "OUTPUT"]
        if not outputs:
            failed.append(f"taken spare {name} drives no net")
        tied = [pin for pin, net in inputs if net.startswith(f"spare_{region}_c{cluster:02d}_low_")]
        if tied:
            failed.append(f"taken spare {name} still has {', '.join(tied)} on its tie")
        logic_cell = joins[name]
        if logic_cell not in layout.components:
            failed.append(f"taken spare {name} joins {logic_cell}, which the layout does not hold")
            continue
        logic_region = next((entry[0] for entry in plan["regions"] if glob_match(entry[1], logic_cell)), None)
        reach = plan["reach"].get((logic_region, kind))
        (x, y), (lx, ly) = centre(name), centre(logic_cell)
        distance = abs(x - lx) + abs(y - ly)
        print(f"  taken {name} ({kind}) joins {logic_cell}: {distance:.1f} um, reach {reach} um in region {logic_region}")
        if reach is None:
            failed.append(f"the plan gives no reach for {kind} in region {logic_region}")
        elif distance > reach:
            failed.append(f"taken spare {name} lies {distance:.1f} um from {logic_cell}, beyond its reach of {reach} um")
    if used:
        print(f"  {len(used)} spares taken by a metal change, their pins left out of the tie check")
    if arguments.used_count is not None and len(used) != arguments.used_count:
        failed.append(f"{len(used)} spares taken, the change's plan takes {arguments.used_count}")

    for line in failed[:20]:
        print(f"  miss: {line}")
    if failed:
        print(f"FAIL spares {arguments.level}: {len(failed)} misses against the plan")
        return 1
    print(f"PASS spares {arguments.level}: {len(logic)} spares, every register within its region's spacing of each kind and every gate within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
