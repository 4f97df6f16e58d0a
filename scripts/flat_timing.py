#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import timing


def pairs(entries):
    found = {}
    for entry in entries:
        key, _, value = entry.partition("=")
        found[key] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Time the top with its partitions' routed netlists and parasitics linked in.")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--top", default="ofi_top")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="the top's constraints of a mode")
    parser.add_argument("--memory-sdc", action="append", default=[], help="constraints whose derates on memory cells apply")
    parser.add_argument("--instances", default="u_slice0=ofi_slice,u_slice1=ofi_slice,u_slice2=ofi_slice,u_slice3=ofi_slice,u_stitch=ofi_stitch")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--dispatch", default="fakeram7_256x32 fakeram7_256x34", help="memories that the dispatch writes")
    parser.add_argument("--timed-from", action="append", default=[], metavar="MODE=PORT",
                        help="an input whose setup and hold paths the mode must time")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    netlists, spefs, sdcs = pairs(arguments.netlist), pairs(arguments.spef), pairs(arguments.sdc)
    timed_from = {}
    for mode, port in (entry.split("=", 1) for entry in arguments.timed_from):
        timed_from.setdefault(mode, []).append(port)
    instances = [tuple(pair.split("=")) for pair in arguments.instances.split(",")]
    levels = sorted({level for _, level in instances})
    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = []
    failed = unread = 0

    for mode, sdc in sdcs.items():
        for corner in arguments.corners.split(","):
            name = f"flat_{mode}_{corner}"
            label = f"{mode} {corner}"
            try:
                for level in levels + [arguments.top]:
                    if level not in netlists:
                        raise timing.CannotRun(f"no netlist given for {level}")
                    if f"{level}:{corner}" not in spefs:
                        raise timing.CannotRun(f"no parasitics given for {level} at {corner}")
                settings = {
                    "TIMING_LIBS": " ".join(timing.corner_libraries(corner)),
                    "TIMING_NETLISTS": " ".join(netlists[level] for level in levels + [arguments.top]),
                    "TIMING_TOP": arguments.top,
                    "TIMING_SPEFS": " ".join(["-", spefs[f"{arguments.top}:{corner}"]] +
                                             [word for instance, level in instances for word in (instance, spefs[f"{level}:{corner}"])]),
                    "TIMING_SDC": sdc,
                    "TIMING_MEMORY_SDCS": " ".join(arguments.memory_sdc),
                    "TIMING_INSTANCES": " ".join(instance for instance, _ in instances),
                    "TIMING_DISPATCH": arguments.dispatch if mode == "func" else "",
                    "TIMING_UNANNOTATED": str(arguments.out / f"{name}.unannotated.txt"),
                }
                result = timing.run(arguments.timer, settings, arguments.out / f"{name}.rpt", arguments.out / f"{name}.log")
            except (timing.CannotRun, OSError) as error:
                print(f"FAIL flat {label}: cannot run: {error}")
                summary.append(f"{label}: cannot run: {error}")
                unread += 1
                continue

            summary.append(f"{label} ({result['cells']} cells, {result['unannotated']} drivers without parasitics)")
            summary.append(f"  {'path group':<16} {'setup ps':>10} {'hold ps':>10}")
            negative = []
            for group, (setup, hold) in result["groups"].items():
                shown = [f"{value:10.1f}" if value is not None else f"{'-':>10}" for value in (setup, hold)]
                summary.append(f"  {group:<16} {shown[0]} {shown[1]}")
                negative += [f"{group} {kind} {value:.1f} ps" for kind, value in (("setup", setup), ("hold", hold))
                             if value is not None and value < 0]
            summary.append(f"  {'instance':<16} {'ports':>6} {'setup ps':>10} {'hold ps':>10} {'failing':>8}")
            for instance, _ in instances:
                ports = [port for port in result["ports"] if port[0] == instance]
                setups = [port[3] for port in ports if port[3] is not None]
                holds = [port[4] for port in ports if port[4] is not None]
                failing = [port for port in ports if (port[3] or 0) < 0 or (port[4] or 0) < 0]
                summary.append(f"  {instance:<16} {len(ports):>6} {min(setups, default=0):10.1f} {min(holds, default=0):10.1f} {len(failing):>8}")
                negative += [f"{instance} port {port[2]}" for port in failing[:3]]
                if not ports:
                    negative.append(f"{instance} has no ports in the report")
            inputs = []
            for port in timed_from.get(mode, []):
                setup, hold = result["from"].get(port, (None, None))
                for kind, value in (("setup", setup), ("hold", hold)):
                    if value is None:
                        negative.append(f"no {kind} path from {port}")
                    elif value < 0:
                        negative.append(f"{port} {kind} {value:.1f} ps")
                if setup is not None and hold is not None:
                    summary.append(f"  from {port:<11} {setup:10.1f} {hold:10.1f}")
                    inputs.append(f", {port} setup {setup:.1f} ps, hold {hold:.1f} ps")
            summary.append("")
            if negative:
                failed += 1
                print(f"FAIL flat {label}: negative slack: {', '.join(negative[:6])}" + (" and more" if len(negative) > 6 else ""))
            else:
                worst_setup = min((setup for setup, _ in result["groups"].values() if setup is not None), default=0)
                worst_hold = min((hold for _, hold in result["groups"].values() if hold is not None), default=0)
                print(f"PASS flat {label}: worst setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps, every partition port met"
                      + "".join(inputs))

    (arguments.out / "flat_summary.txt").write_text("\n".join(summary) + "\n")
    runs = len(sdcs) * len(arguments.corners.split(","))
    bad = failed or unread or not runs
    print(f"{'FAIL' if bad else 'PASS'} flat timing: {runs - failed - unread} of {runs} mode and corner runs without negative slack"
          + (f", {unread} could not run" if unread else "") + f" (summary {arguments.out / 'flat_summary.txt'})")
    return 1 if bad else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL flat timing: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
