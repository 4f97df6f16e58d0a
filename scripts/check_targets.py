#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

import check_floorplan as floorplan
import timing

LEVELS = ("ofi_slice", "ofi_stitch", "ofi_top")
PARTITIONS = {"u_slice0": "ofi_slice", "u_slice1": "ofi_slice", "u_slice2": "ofi_slice", "u_slice3": "ofi_slice", "u_stitch": "ofi_stitch"}
CHANNEL_UM = 12.0
SLVT_SHARE = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def pairs(entries):
    found = {}
    for entry in entries:
        key, _, value = entry.partition("=")
        found[key] = value
    return found


def read_layout(path, lefs):
    masters = {}
    kit = sorted(glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef") + "/*.lef"))
    for lef in dict.fromkeys(kit + lefs):
        if not Path(lef).is_file():
            raise timing.CannotRun(f"no LEF {lef}")
        floorplan.read_lef(lef, masters, floorplan.sites)
    if not Path(path).is_file():
        raise timing.CannotRun(f"no layout {path}")
    layout = floorplan.read_def(path)
    unknown = sorted({master for master, *_ in layout.components.values() if master not in masters})
    if unknown:
        raise timing.CannotRun(f"masters without a LEF: {', '.join(unknown[:5])}")
    return layout, masters


def check_slvt(result, layout, masters, level):
    cells = [master for master, *_ in layout.components.values()
             if not masters[master].kind.startswith("BLOCK") and not PHYSICAL.match(master)]
    fast = [master for master in cells if SLVT.search(master)]
    share = 100.0 * len(fast) / len(cells) if cells else 0.0
    result.check(f"SLVT share {level}", bool(cells) and share <= SLVT_SHARE,
                 f"{len(fast)} of {len(cells)} cells ({share:.1f}%), at most {SLVT_SHARE:g}%; taps, fill and decap left out")


def check_orientation(result, layout, masters, level):
    blocks = sorted(name for name, (master, *_) in layout.components.items() if masters[master].kind.startswith("BLOCK"))
    if not blocks:
        result.check(f"macro orientation {level}", False, "no macros in the layout")
        return
    wrong = []
    for name in blocks:
        orientation = floorplan.ORIENT_NAMES.get(layout.components[name][4], layout.components[name][4])
        wanted = floorplan.TOP_ORIENT.get(name) if level == "ofi_top" else None
        good = orientation == wanted if wanted else orientation in ("R0", "MY")
        if not good:
            wrong.append(f"{floorplan.shown(name)} {orientation}" + (f" (plan {wanted})" if wanted else ""))
    result.check(f"macro orientation {level}", not wrong, f"{len(blocks) - len(wrong)} of {len(blocks)} macros in R0 or MY as planned" +
                 (f", not {', '.join(wrong[:4])}" if wrong else ""))


def check_channels(result, layout, masters):
    boxes = {floorplan.shown(name): floorplan.box_of(layout, masters, name) for name, (master, *_) in layout.components.items()
             if master in set(PARTITIONS.values())}
    if len(boxes) < 2:
        result.check("channels", False, f"{len(boxes)} partitions in the layout")
        return
    gaps = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            one, other = boxes[first], boxes[second]
            if min(one[3], other[3]) > max(one[1], other[1]) and other[0] >= one[2] - 1e-6:
                gap = other[0] - one[2]
                between = (one[2], max(one[1], other[1]), other[0], min(one[3], other[3]))
            elif min(one[2], other[2]) > max(one[0], other[0]) and other[1] >= one[3] - 1e-6:
                gap = other[1] - one[3]
                between = (max(one[0], other[0]), one[3], min(one[2], other[2]), other[1])
            else:
                continue
            if not any(floorplan.overlap(between, boxes[third]) for third in names if third not in (first, second)):
                gaps.append((gap, first, second))
    overlaps = [f"{first} and {second}" for first in names for second in names if first < second and floorplan.overlap(boxes[first], boxes[second])]
    wide = [gap for gap in gaps if gap[0] > CHANNEL_UM + 0.005]
    text = ", ".join(f"{first}-{second} {gap:.2f} um" for gap, first, second in sorted(gaps, key=lambda gap: (gap[1], gap[2])))
    result.check("channels", bool(gaps) and not wide and not overlaps, f"{text}; plain channels at most {CHANNEL_UM:g} um" +
                 (f"; {', '.join(overlaps)} overlap" if overlaps else ""))


def layout_targets(result, level, layout_path, lefs):
    layout, masters = read_layout(layout_path, lefs)
    floorplan.check_utilization(result, layout, masters, level, "final")
    check_slvt(result, layout, masters, level)
    floorplan.check_pins(result, layout, level)
    check_orientation(result, layout, masters, level)
    if level == "ofi_top":
        check_channels(result, layout, masters)


def timing_targets(result, arguments, netlists, spefs, sdcs):
    out = arguments.out
    instances = list(PARTITIONS.items())
    latency = {}
    for corner in ("SS", "FF"):
        for level in ("ofi_slice", "ofi_stitch"):
            try:
                settings = {"TIMING_LIBS": " ".join(timing.corner_libraries(corner)), "TIMING_NETLISTS": netlists[level],
                            "TIMING_TOP": level, "TIMING_SPEFS": f"- {spefs[f'{level}:{corner}']}", "TIMING_SDC": sdcs[level],
                            "TIMING_LOOP": arguments.loop if level == "ofi_slice" and corner == "SS" else ""}
                report = timing.run(arguments.timer, settings, out / f"targets_{level}_{corner}.rpt", out / f"targets_{level}_{corner}.log")
            except (timing.CannotRun, OSError, KeyError) as error:
                result.check(f"timing {level} {corner}", False, f"cannot run: {error}")
                continue
            latency[(level, corner)] = {key: value for key, value in report["latency"].items() if key[0] == "top"}
            if report["loop"] is not None:
                loop_target(result, report["loop"])
        try:
            settings = {
                "TIMING_LIBS": " ".join(timing.corner_libraries(corner)),
                "TIMING_NETLISTS": " ".join(netlists[level] for level in LEVELS),
                "TIMING_TOP": "ofi_top",
                "TIMING_SPEFS": " ".join(["-", spefs[f"ofi_top:{corner}"]] +
                                         [word for instance, level in instances for word in (instance, spefs[f"{level}:{corner}"])]),
                "TIMING_SDC": sdcs["ofi_top"],
                "TIMING_MEMORY_SDCS": " ".join(sdcs[level] for level in ("ofi_slice", "ofi_stitch")),
                "TIMING_INSTANCES": " ".join(instance for instance, _ in instances),
                "TIMING_DISPATCH": arguments.dispatch if corner == "SS" else "",
            }
            report = timing.run(arguments.timer, settings, out / f"targets_flat_{corner}.rpt", out / f"targets_flat_{corner}.log")
        except (timing.CannotRun, OSError, KeyError) as error:
            result.check(f"timing flat {corner}", False, f"cannot run: {error}")
            continue
        latency[("ofi_top", corner)] = report["latency"]
        if corner == "SS":
            dispatch_target(result, report)
    for (level, corner), groups in sorted(latency.items()):
        if not groups:
            result.check(f"clock {level} {corner}", False, "no register has a clock arrival")
            continue
        parts = []
        for (owner, clock), (count, earliest, latest, mean) in sorted(groups.items()):
            where = "" if owner == "top" else f" in {owner}"
            parts.append(f"{clock}{where}: {count} registers, insertion {earliest:.1f} to {latest:.1f} ps (mean {mean:.1f}), "
                         f"skew {latest - earliest:.1f} ps")
        result.check(f"clock {level} {corner}", True, "; ".join(parts))


def dispatch_target(result, report):
    paths = report["dispatch"]
    if not paths:
        result.check("dispatch", False, "no path from the ingress register to a slice memory")
        return
    missing = [path for path in paths if path["slack"] is None]
    late = [path for path in paths if path["slack"] is not None and path["slack"] < 0]
    timed = [path for path in paths if path["slack"] is not None]
    far = max(timed, key=lambda path: path["arrival"] - path["launch"], default=None)
    ingress = report["ingress"]
    late_in = [entry for entry in ingress if entry[2] < 0]
    text = ", ".join(f"{path['instance']} {path['memory']} {path['arrival'] - path['launch']:.1f} ps (slack {path['slack']:.1f})" for path in timed)
    if far:
        text = f"far path to {far['cell']} from {far['start']}: {far['arrival'] - far['launch']:.1f} ps after the launch clock, slack {far['slack']:.1f} ps; " + text
    if ingress:
        worst = min(ingress, key=lambda entry: entry[2])
        text += f"; pins to the ingress register: worst slack {worst[2]:.1f} ps from {worst[1]}"
    if missing:
        text += "; no path into " + ", ".join(f"{path['instance']} {path['memory']}" for path in missing)
    result.check("dispatch", not missing and not late and not late_in and bool(ingress), text)


def loop_target(result, loop):
    if not loop:
        result.check("sweep loop", False, "no path from a loop register back to one")
        return
    budget = 2 * loop["period"]
    delay = loop["arrival"] - loop["launch"]
    spare = loop["slack"] + loop["period"]
    result.check("sweep loop", spare >= 0,
                 f"{loop['start']} to {loop['end']}: {delay:.1f} ps after the launch clock, {spare:.1f} ps spare in the {budget:.0f} ps "
                 f"budget of two cycles (slack {loop['slack']:.1f} ps as timed in one), over {loop['registers']} loop registers")


def main():
    parser = argparse.ArgumentParser(description="Hold the final layouts to the targets that sign-off does not measure.")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs: the partitions' views at the top")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL=FILE", help="a level's functional constraints")
    parser.add_argument("--timer", help="command that runs a Tcl script in the timer; without it the timing targets are left out")
    parser.add_argument("--loop", default="u_sweep.loop_list*", help="registers of the sweep loop in the slice")
    parser.add_argument("--dispatch", default="fakeram7_256x32 fakeram7_256x34", help="memories that the dispatch writes")
    parser.add_argument("--out", type=Path, default=Path("build/checks"))
    arguments = parser.parse_args()

    result = floorplan.Result()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for level, path in pairs(arguments.layouts).items():
        try:
            layout_targets(result, level, path, arguments.lef)
        except (timing.CannotRun, OSError, ValueError, IndexError, RuntimeError) as error:
            result.check(f"layout {level}", False, f"cannot run: {error}")
    if arguments.timer:
        timing_targets(result, arguments, pairs(arguments.netlist), pairs(arguments.spef), pairs(arguments.sdc))
    if not result.passed + result.failed:
        result.check("targets", False, "nothing to check")
    print(f"{'FAIL' if result.failed else 'PASS'} targets: {result.passed} met, {result.failed} missed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL targets: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
