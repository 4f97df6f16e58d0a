#!/usr/bin/env python3
"""Port budgets of the partitions from flat timing with extracted parasitics.

The top is timed with every partition's routed netlist and parasitics linked
in. For each partition port the worst path through it gives the arrival where
it crosses the partition's edge, counted from the mean clock arrival at that
partition's registers, as the partition's constraints count it, and the path's
slack. Each path so bounds the port's outside delay from both sides:

  setup  at least the outside's share: for an input the arrival at the first
         pin inside less the mean latency; for an output the period less the
         setup uncertainty, the inside arrival and the slack
         at most what the inside leaves: the outside share plus the slack
  hold   at least the hold uncertainty less the inside's earliest arrival
         at most the outside's credit: that bound plus the hold slack

The bounds are gathered over every context of the partition (the four slices
share one set) and every run that times them: setup from functional mode at
both corners, hold from both modes at both corners, since one number serves
every corner. The budget is the middle of the tightest lower and upper bound,
so that each side keeps half of the narrowest window; -max is rounded up and
-min down to 5 ps, and a budget that falls outside its window fails. The scan
ports carry only the shift clock's paths, so their -max budget is not derived.
"""
import argparse
import math
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import timing
from flat_timing import pairs

STEP = 5.0


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def clock_figures(sdc):
    text = Path(sdc).read_text()
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+(\S+)", text)
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+(\S+)", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+(\S+)", text)
    if not (period and setup and hold):
        raise timing.CannotRun(f"no clk period or uncertainty in {sdc}")
    return float(period[1]), float(setup[1]), float(hold[1])


def budget_lines(text):
    found = []
    for line in text.splitlines():
        if not line.startswith("BUDGET "):
            continue
        match = re.match(r"^BUDGET (\S+) (input|output) (\S+) max (\S+) (\S+) min (\S+) (\S+)$", line)
        if not match:
            raise timing.CannotRun(f"unparsed budget line: {line}")
        instance, direction, pin = match[1], match[2], match[3]
        values = [timing.number(word) for word in match.group(4, 5, 6, 7)]
        found.append((instance, direction, pin.split("/", 1)[1], *values))
    return found


def main():
    parser = argparse.ArgumentParser(description="Derive the partitions' port budgets from flat timing.")
    parser.add_argument("--timer", required=True)
    parser.add_argument("--top", default="ofi_top")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="the top's constraints of a mode")
    parser.add_argument("--memory-sdc", action="append", default=[])
    parser.add_argument("--partition-sdc", action="append", default=[], metavar="LEVEL=FILE",
                        help="a partition's functional constraints, for its period and uncertainty")
    parser.add_argument("--instances", default="u_slice0=ofi_slice,u_slice1=ofi_slice,u_slice2=ofi_slice,u_slice3=ofi_slice,u_stitch=ofi_stitch")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--setup-mode", default="func", help="the mode whose setup paths set the -max budgets")
    parser.add_argument("--scan", default="scan_en,scan_in,scan_out", help="port groups timed in shift mode only")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    netlists, spefs, sdcs = pairs(arguments.netlist), pairs(arguments.spef), pairs(arguments.sdc)
    partition_sdcs = pairs(arguments.partition_sdc)
    instances = dict(tuple(pair.split("=")) for pair in arguments.instances.split(","))
    levels = sorted(set(instances.values()))
    scan = set(arguments.scan.split(","))
    arguments.out.mkdir(parents=True, exist_ok=True)

    clocks = {}
    for level in levels:
        if level not in partition_sdcs:
            raise timing.CannotRun(f"no constraints given for {level}")
        clocks[level] = clock_figures(partition_sdcs[level])

    runs = [(mode, corner) for mode in sdcs for corner in arguments.corners.split(",")]
    if arguments.setup_mode not in sdcs:
        raise timing.CannotRun(f"the setup mode {arguments.setup_mode} has no constraints")

    def one(run):
        mode, corner = run
        for level in levels + [arguments.top]:
            if level not in netlists or f"{level}:{corner}" not in spefs:
                raise timing.CannotRun(f"no netlist or parasitics for {level} at {corner}")
        settings = {
            "TIMING_LIBS": " ".join(timing.corner_libraries(corner)),
            "TIMING_NETLISTS": " ".join(netlists[level] for level in levels + [arguments.top]),
            "TIMING_TOP": arguments.top,
            "TIMING_SPEFS": " ".join(["-", spefs[f"{arguments.top}:{corner}"]] +
                                     [word for instance, level in instances.items() for word in (instance, spefs[f"{level}:{corner}"])]),
            "TIMING_SDC": sdcs[mode],
            "TIMING_MEMORY_SDCS": " ".join(arguments.memory_sdc),
            "TIMING_INSTANCES": " ".join(instances),
            "TIMING_BUDGET": "1",
        }
        name = f"budget_{mode}_{corner}"
        result = timing.run(arguments.timer, settings, arguments.out / f"{name}.rpt", arguments.out / f"{name}.log")
        return result, budget_lines((arguments.out / f"{name}.rpt").read_text())

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = dict(zip(runs, pool.map(one, runs)))

    # (level, group) -> direction, ports, and the bounds with the context and run that set them
    table = {}
    setup_mode = arguments.setup_mode
    for (mode, corner), (result, lines) in results.items():
        if not lines:
            raise timing.CannotRun(f"no budget lines in the {mode} {corner} run")
        for instance, direction, port, arrival, slack, early, hold_slack in lines:
            level = instances[instance]
            if port == "clk":
                continue
            latency = result["latency"].get((instance, "clk"))
            if latency is None:
                raise timing.CannotRun(f"no clock latency for {instance} in the {mode} {corner} run")
            mean = latency[3]
            period, setup_margin, hold_margin = clocks[level]
            where = f"{instance}/{port} ({mode} {corner})"
            entry = table.setdefault((level, port_group(port)), {"direction": direction, "ports": set(),
                                                                 "max": ([], []), "min": ([], [])})
            entry["ports"].add(port)
            if mode == setup_mode and arrival is not None and port_group(port) not in scan:
                if direction == "input":
                    outside = arrival - mean
                else:
                    outside = period - setup_margin - (arrival - mean) - slack
                entry["max"][0].append((outside, where))
                entry["max"][1].append((outside + slack, where))
            if early is not None:
                if direction == "input":
                    outside = early - mean
                    lower = outside - hold_slack
                else:
                    lower = hold_margin - (early - mean)
                entry["min"][0].append((lower, where))
                entry["min"][1].append((lower + hold_slack, where))

    report = []
    unmet = []
    for level in levels:
        period, setup_margin, hold_margin = clocks[level]
        report.append(f"{level}: period {period:g} ps, uncertainty {setup_margin:g} ps setup and {hold_margin:g} ps hold, "
                      f"contexts {' '.join(instance for instance, owner in instances.items() if owner == level)}")
        report.append(f"  {'group':<16} {'dir':<6} {'ports':>5} | {'-max from':>9} {'to':>7} {'budget':>7} | "
                      f"{'-min from':>9} {'to':>7} {'budget':>7}")
        bounds = []
        for (owner, group), entry in sorted(table.items()):
            if owner != level:
                continue
            shown = []
            for kind, rounding in (("max", math.ceil), ("min", math.floor)):
                lows, highs = entry[kind]
                if not lows:
                    shown.append(f"{'-':>9} {'-':>7} {'kept' if kind == 'max' else 'none':>7}")
                    continue
                low, high = max(lows), min(highs)
                budget = rounding((low[0] + high[0]) / 2 / STEP) * STEP
                shown.append(f"{low[0]:9.1f} {high[0]:7.1f} {budget:7.0f}")
                bounds.append(f"  {group} -{kind}: from {low[1]}, to {high[1]}")
                if not low[0] <= budget <= high[0]:
                    unmet.append(f"{level} {group} -{kind} {budget:.0f} outside {low[0]:.1f} to {high[0]:.1f}")
            report.append(f"  {group:<16} {entry['direction']:<6} {len(entry['ports']):>5} | {shown[0]} | {shown[1]}")
        report.append("  bounds set by:")
        report.extend(bounds)
        report.append("")
    text = "\n".join(report) + "\n"
    (arguments.out / "budgets.txt").write_text(text)
    print(text, end="")
    if unmet:
        print(f"FAIL port budgets: no budget meets both sides: {'; '.join(unmet)}")
        return 1
    print(f"PASS port budgets: {len(table)} port groups of {len(levels)} partitions from {len(runs)} flat runs "
          f"(table {arguments.out / 'budgets.txt'})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL port budgets: cannot derive: {type(error).__name__}: {error}")
        sys.exit(1)
