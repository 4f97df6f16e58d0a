"""Spare cell plan of each level: the cluster mix from the cells that synthesis
uses, the reach from the slack that the release's ends keep at SS, and the
Tcl settings that flow/common/spares.tcl reads."""

import argparse
import gzip
import math
import re
import sys
from collections import Counter
from pathlib import Path

# spare kinds: name, candidate masters from the smallest drive, and the
# synthesized families that each stands for
KINDS = [
    ("inv", ["INVx1", "INVx2"], ["INV"]),
    ("buf", ["BUFx2"], ["BUF"]),
    ("nand2", ["NAND2x1", "NAND2x1p5", "NAND2x2"], ["NAND2", "NAND3", "NAND4", "NAND5"]),
    ("nor2", ["NOR2x1", "NOR2x1p5", "NOR2x2"], ["NOR2", "NOR3", "NOR4", "NOR5"]),
    ("and2", ["AND2x2"], ["AND2", "AND3", "AND4", "AND5"]),
    ("or2", ["OR2x2"], ["OR2", "OR3", "OR4", "OR5"]),
    ("ao21", ["AO21x1", "AO21x2"], ["AO21", "AOI21", "AO211", "AOI211"]),
    ("oa21", ["OA21x2"], ["OA21", "OAI21", "OA211", "OAI211"]),
    ("ao22", ["AO22x1", "AO22x2"], ["AO22", "AOI22", "AO32", "AO33", "AO221", "AOI221", "AO222", "AO322", "AO331", "AO332"]),
    ("oa22", ["OA22x2"], ["OA22", "OAI22", "OA33", "OA221", "OA222", "OA331", "OA332"]),
    ("xor2", ["XOR2x1", "XOR2x2"], ["XOR2", "XNOR2"]),
]
FLOP = ("flop", ["SDFHx1"], ["DFFHQN", "SDFH"])
GATE = ("gate", ["ICGx2"], ["ICG"])
# adders are rebuilt from the kinds above; ties and the memories are no logic
LEFT_OUT = ["FA", "HA", "MAJ", "MAJI", "TIEHI", "TIELO"]
FLAVOUR = "_ASAP7_75t_R"
LIBERTY_FILES = ["INVBUF", "SIMPLE", "AO", "OA"]

# the cells of release 1.1's ECO, from its cone list (run E1), kind by kind;
# the top keeps at least these within reach of the APB registers
ECO_CELLS = [("inv", "INVx1", 46), ("and2", "AND2x2", 13), ("ao221", "AO221x1", 8), ("ao32", "AO32x1", 7),
             ("and3", "AND3x1", 6), ("nor2", "NOR2x1", 5), ("and4", "AND4x1", 5), ("ao222", "AO222x2", 3),
             ("ao332", "AO332x1", 2), ("or4", "OR4x1", 1), ("or2", "OR2x2", 1)]

# gates of logic in one cluster, before the floor of one a kind
CLUSTER_GATES = 16

# reach: a spare's connection runs to the cluster and back, 2d of wire and
# one input pin driven by the spare, at SS from its Liberty tables at 20 ps of
# input slew, the worst arc. The signal wire estimate is 32.3 ohm/um and
# 0.173 fF/um. The spare's own delay and its wire may take the slack that nine
# register-to-register ends in ten of the region keep in func mode at SS in
# release 1.2's sign-off (runs R4 and R5), less the release's 20 ps. Ports
# keep their frozen budgets and memory pins take no spare, so their paths are
# left out. Each kind takes the candidate with the longest reach.
WIRE_KOHM_PER_UM = 0.0323
WIRE_FF_PER_UM = 0.173
PIN_FF = 0.6
INPUT_SLEW_PS = 20.0
SETUP_BAR_PS = 20.0
SLACK_P10_PS = {
    "ofi_slice": {"fit": 161.8, "merge": 186.7, "rest": 153.8},
    "ofi_stitch": {"pack": 275.5, "rest": 293.4},
    "ofi_top": {"apb": 921.3, "rest": 370.1},
}
# the logic most likely to change has clusters at four fifths of the reach
DENSE_SHARE = 0.8
# spares per level: at least 1% of the level's cells in release 1.2 (runs R4
# and R5), with a tenth more for the cells that this release's repairs add
RELEASE_CELLS = {"ofi_slice": 34429, "ofi_stitch": 14286, "ofi_top": 9115}
# keep-out around each macro or partition: the memories' halos (2.16 um) in
# the partitions, and at the top the 12 um channels with their link repeaters
CLEARANCE_UM = {"ofi_slice": 2.5, "ofi_stitch": 2.5, "ofi_top": 7}
# regions: name, instance pattern, dense or not, clock of the spare flops;
# the first match takes a register. Every cluster takes the base set, and the
# top's APB clusters share the ECO set between them.
REGIONS = {
    "ofi_slice": [("fit", "u_lanes.*", True, "clk"), ("merge", "u_sweep.*", True, "clk"), ("rest", "*", False, "clk")],
    "ofi_stitch": [("pack", "u_pack.*", True, "clk"), ("rest", "*", False, "clk")],
    "ofi_top": [("apb", "u_apb_regs.*", True, "pclk"), ("rest", "*", False, "clk")],
}


def family(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d.*|xp\d.*)$", "", base)


def usage(path):
    """Cells of each family over the units of a level, from synthesis's report by module."""
    counts = Counter()
    module = None
    with open(path) as report:
        for line in report:
            header = re.match(r"=== (\S+) ===", line)
            if header:
                module = header.group(1)
                continue
            row = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_\w+)\s*$", line)
            if row and module is not None:
                counts[family(row.group(2))] += int(row.group(1))
    if not counts:
        sys.exit(f"FAIL spare plan: no cells read from {path}")
    return counts


def mix(counts):
    known = {name for _, _, names in KINDS + [FLOP, GATE] for name in names} | set(LEFT_OUT)
    unknown = sorted(name for name in counts if name not in known)
    if unknown:
        sys.exit(f"FAIL spare plan: families of no spare kind: {', '.join(unknown)}")
    logic = {kind: sum(counts[name] for name in names) for kind, _, names in KINDS}
    total = sum(logic.values())
    shares = {kind: logic[kind] / total for kind in logic}
    # largest remainder over the cluster's gates, then one of each kind at least
    quota = {kind: shares[kind] * CLUSTER_GATES for kind in shares}
    count = {kind: int(quota[kind]) for kind in quota}
    for kind in sorted(quota, key=lambda kind: quota[kind] - count[kind], reverse=True):
        if sum(count.values()) >= CLUSTER_GATES:
            break
        count[kind] += 1
    count = {kind: max(1, value) for kind, value in count.items()}
    flops = sum(counts[name] for name in FLOP[2])
    count["flop"] = max(1, round(CLUSTER_GATES * flops / total))
    count["gate"] = 1
    return shares, count


def read_liberty(folder):
    """Delay tables (input slew by load) of every arc of each RVT cell at SS."""
    tables = {}
    for name in LIBERTY_FILES:
        paths = sorted(Path(folder).glob(f"asap7sc7p5t_{name}_RVT_SS_nldm_*.lib*"))
        if not paths:
            sys.exit(f"FAIL spare plan: no SS Liberty for {name} in {folder}")
        opener = gzip.open if paths[0].suffix == ".gz" else open
        with opener(paths[0], "rt") as source:
            text = source.read()
        for cell in re.split(r"\n\s*cell \(", text)[1:]:
            master = cell[:cell.index(")")].replace(FLAVOUR, "")
            arcs = []
            for match in re.finditer(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);"
                                     r"\s*index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^;]*)\);", cell):
                slews = [float(value) for value in match[1].split(",")]
                loads = [float(value) for value in match[2].split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match[3])]
                arcs.append((slews, loads, rows))
            if arcs:
                tables[master] = arcs
    return tables


def interpolate(points, values, x):
    if x <= points[0]:
        index = 0
    elif x >= points[-1]:
        index = len(points) - 2
    else:
        index = max(i for i in range(len(points) - 1) if points[i] <= x)
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def delay_ps(arcs, load):
    worst = 0.0
    for slews, loads, rows in arcs:
        column = [interpolate(loads, row, load) for row in rows]
        worst = max(worst, interpolate(slews, column, INPUT_SLEW_PS))
    return worst


def reach_um(budget, arcs):
    """Farthest d at which the spare and its 2d of wire fit in the budget."""

    def used(distance):
        wire = 2 * distance
        load = WIRE_FF_PER_UM * wire + PIN_FF
        return delay_ps(arcs, load) + 0.5 * WIRE_KOHM_PER_UM * WIRE_FF_PER_UM * wire * wire

    if used(0) > budget:
        return 0
    low, high = 0.0, 1000.0
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if used(middle) <= budget else (low, middle)
    return math.floor(low)


def plan_level(level, tables):
    """Each kind's master and, per region, each kind's reach and the region's spacing.

    A kind takes the candidate with the longest reach in the level's tightest
    region. Clusters hold every kind of the base set, so a region's spacing is
    the shortest reach of those kinds there."""
    for name in [name for _, candidates, _ in KINDS for name in candidates] + [master for _, master, _ in ECO_CELLS]:
        if name not in tables:
            sys.exit(f"FAIL spare plan: no SS tables for {name}")
    budgets = {region: slack - SETUP_BAR_PS for region, slack in SLACK_P10_PS[level].items()}
    tightest = min(budgets.values())
    chosen = {}
    for kind, candidates, _ in KINDS:
        reaches = [(reach_um(tightest, tables[name]), -index, name) for index, name in enumerate(candidates)]
        chosen[kind] = max(reaches)[2]
    for kind, candidates, _ in (FLOP, GATE):
        chosen[kind] = candidates[0]
    reach, spacing = {}, {}
    for name, _pattern, dense, _clock in REGIONS[level]:
        for kind, _candidates, _ in KINDS:
            reach[(name, kind)] = reach_um(budgets[name], tables[chosen[kind]])
        shortest = min(reach[(name, kind)] for kind, _c, _ in KINDS)
        spacing[name] = math.floor(shortest * DENSE_SHARE) if dense else shortest
        if level == "ofi_top" and name == "apb":
            for _kind, master, _number in ECO_CELLS:
                reach[(name, eco_kind(master))] = reach_um(budgets[name], tables[master])
    return chosen, reach, spacing


def eco_kind(master):
    """ECO set kinds are named by their master, apart from the base kinds."""
    return master.lower()


def tcl(level, count, chosen, reach, spacing):
    lines = ["# generated by scripts/spare_plan.py from the synthesized units and the SS Liberty; do not edit"]
    base = " ".join(f"{{{kind} {chosen[kind]}{FLAVOUR} {count[kind]}}}" for kind in chosen)
    lines.append(f"set spare_sets(base) {{{base}}}")
    if level == "ofi_top":
        eco = " ".join(f"{{{eco_kind(master)} {master}{FLAVOUR} {number}}}" for _kind, master, number in ECO_CELLS)
        lines.append(f"set spare_sets(eco) {{{eco}}}")
    for (region, kind), value in reach.items():
        lines.append(f"set spare_reach({region},{kind}) {value}")
    lines.append(f"set spare_least {math.ceil(0.011 * RELEASE_CELLS[level])}")
    lines.append(f"set spare_clearance {CLEARANCE_UM[level]}")
    lines.append("set spare_regions {")
    for name, pattern, _dense, clock in REGIONS[level]:
        sets = "base eco" if level == "ofi_top" and name == "apb" else "base"
        lines.append(f"  {{{name} {{{pattern}}} {spacing[name]} {{{sets}}} {clock}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write each level's spare cell settings from its synthesized units.")
    parser.add_argument("--units", action="append", required=True, metavar="LEVEL=REPORT",
                        help="synthesis's cells by module of a level, built with its units kept")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--out", required=True, help="folder of the levels' flow settings (flow/)")
    arguments = parser.parse_args()
    tables = read_liberty(arguments.liberty)
    for pair in arguments.units:
        level, path = pair.split("=", 1)
        if level not in REGIONS:
            sys.exit(f"FAIL spare plan: no regions for {level}")
        shares, count = mix(usage(path))
        chosen, reach, spacing = plan_level(level, tables)
        print(f"{level}: cluster " + " ".join(f"{kind} {number}" for kind, number in count.items())
              + f", {sum(count.values())} cells and 3 ties")
        print("  masters " + " ".join(f"{kind} {name}" for kind, name in chosen.items()))
        for name, *_rest in REGIONS[level]:
            print(f"  region {name} spacing {spacing[name]} um, reach "
                  + " ".join(f"{kind} {value}" for (region, kind), value in reach.items() if region == name))
        print("  shares " + " ".join(f"{kind} {100 * share:.1f}%" for kind, share in shares.items()))
        with open(f"{arguments.out}/{level}/spares.tcl", "w") as settings:
            settings.write(tcl(level, count, chosen, reach, spacing))


if __name__ == "__main__":
    main()
