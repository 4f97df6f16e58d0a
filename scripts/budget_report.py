#!/usr/bin/env python3
"""Frozen port budgets of the partitions held against flat timing of the routed levels.

The top is timed with every partition's routed netlist and parasitics linked
in, in each mode at each corner, and each partition port is measured exactly
as the port budget script measures it: the worst path through the port gives
its arrival at the pins inside on the port's net and its slack, counted from
the mean clock arrival at that instance's registers (mean below). Every figure
is a delay outside the port in ps, as set_input_delay and set_output_delay
count it, so each compares directly with the frozen budget of that mode.

  -max  outside  the outside's share of the cycle: for an input the arrival
                 inside less mean, for an output the period less the setup
                 uncertainty, the inside arrival less mean, and the slack
        inside   what the inside leaves: the outside share plus the slack,
                 so the inside's own need is the period less the setup
                 uncertainty less this figure
  -min  outside  the outside's earliest: for an input the earliest arrival
                 inside less mean, for an output the inside figure plus the
                 hold slack
        inside   what the inside needs: for an input the outside's earliest
                 less the hold slack, for an output the hold uncertainty less
                 the earliest arrival inside less mean

The outside slack is budget - outside for -max and outside - budget for -min.
The inside slack is inside - budget for -max and budget - inside for -min.
For one port the two add up to the path's slack. A port group's row takes the
worst port of each side. The scan ports' -max is timed in shift mode only,
since the functional constraints hold scan_en low. A port without a path in a
run is listed by name and is not compared.
"""
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import timing
from flat_timing import pairs
from port_budget import budget_lines, clock_figures, port_group

DELAY = re.compile(r"\bset_(input|output)_delay\b")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def tcl_words(statement):
    words, current, depth = [], "", 0
    for char in statement:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if depth:
        raise ValueError("unbalanced braces or brackets")
    return words + ([current] if current else [])


def statements(path):
    number, pending, start = 0, "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, (pending + line).strip()
        pending = ""
    if pending:
        yield start, pending.strip()


def delay_lines(path):
    """Every set_input_delay and set_output_delay of a file, or CannotRun for one that is not understood."""
    references = set()
    found = []
    for number, statement in statements(path):
        if statement.startswith("#"):
            continue
        if match := re.match(r"^set\s+(\w+)\s+\[at_mean_arrival\s+clk\]$", statement):
            references.add(match[1])
        if not DELAY.search(statement):
            continue
        where = f"{path}:{number}"
        try:
            words = tcl_words(statement)
        except ValueError as error:
            raise timing.CannotRun(f"unparsed budget line {where}: {error}: {statement}")
        if words[0] not in ("set_input_delay", "set_output_delay"):
            raise timing.CannotRun(f"unparsed budget line {where}: {statement}")
        direction = "input" if words[0] == "set_input_delay" else "output"
        bounds, value, patterns, reference = [], None, None, None
        for word in words[1:]:
            if word in ("-max", "-min"):
                bounds.append(word[1:])
            elif word.startswith("{*}$"):
                reference = word[4:]
            elif NUMBER.match(word) and value is None:
                value = float(word)
            elif word.startswith("[get_ports ") and word.endswith("]") and patterns is None:
                patterns = [pattern for inner in tcl_words(word[1:-1])[1:] for pattern in tcl_words(inner.strip("{}"))]
            else:
                raise timing.CannotRun(f"unparsed budget line {where}: '{word}' in {statement}")
        if value is None or not patterns or reference is None:
            raise timing.CannotRun(f"unparsed budget line {where}: no delay, ports or clock reference in {statement}")
        # refuse a budget counted from anything but the mean clock arrival, since it would not compare with the measurement
        if reference not in references:
            raise timing.CannotRun(f"budget line {where} is not counted from at_mean_arrival clk: {statement}")
        found.append((where, direction, bounds or ["max", "min"], value, patterns))
    if not found:
        raise timing.CannotRun(f"no set_input_delay or set_output_delay in {path}")
    return found


def glob(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def frozen_budgets(path, ports):
    """Budget of every port, {port: {bound: (ps, line)}}; a later line overrides an earlier one, as in the timer."""
    budgets = {port: {} for port in ports}
    for where, direction, bounds, value, patterns in delay_lines(path):
        for pattern in patterns:
            regex = glob(pattern)
            matched = [port for port in ports if regex.match(port) or regex.match(port_group(port))]
            if not matched:
                raise timing.CannotRun(f"budget line {where}: '{pattern}' matches no port of the partition")
            for port in matched:
                if ports[port] != direction:
                    raise timing.CannotRun(f"budget line {where}: set_{direction}_delay on the {ports[port]} {port}")
                for bound in bounds:
                    budgets[port][bound] = (value, where)
    for port, found in sorted(budgets.items()):
        for bound in ("max", "min"):
            if bound not in found:
                raise timing.CannotRun(f"no -{bound} budget for {port} in {path}")
    return budgets


def measure(direction, arrival, slack, early, hold_slack, mean, clock):
    """(outside, inside) of -max and of -min for one port, None where the run has no path."""
    period, setup_margin, hold_margin = clock
    late = early_pair = None
    if arrival is not None:
        if direction == "input":
            outside = arrival - mean
        else:
            outside = period - setup_margin - (arrival - mean) - slack
        late = (outside, outside + slack)
    if early is not None:
        if direction == "input":
            outside = early - mean
            early_pair = (outside, outside - hold_slack)
        else:
            inside = hold_margin - (early - mean)
            early_pair = (inside + hold_slack, inside)
    return {"max": late, "min": early_pair}


def side_slacks(bound, budget, outside, inside):
    if bound == "max":
        return round(budget - outside, 1), round(inside - budget, 1)
    return round(outside - budget, 1), round(budget - inside, 1)


def shown(value, width, digits=1):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Hold the partitions' frozen port budgets against flat timing of the routed levels.")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--top", default="ofi_top")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="the top's constraints of a mode")
    parser.add_argument("--memory-sdc", action="append", default=[])
    parser.add_argument("--partition-sdc", action="append", default=[], metavar="LEVEL:MODE=FILE",
                        help="a partition's constraints of a mode, which hold its frozen budgets")
    parser.add_argument("--instances", default="u_slice0=ofi_slice,u_slice1=ofi_slice,u_slice2=ofi_slice,u_slice3=ofi_slice,u_stitch=ofi_stitch")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--scan", default="scan_en,scan_in,scan_out", help="port groups whose -max only the scan mode times")
    parser.add_argument("--scan-mode", default="shift")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at a time")
    parser.add_argument("--out", type=Path, required=True, help="folder for the timer's reports and logs")
    parser.add_argument("--report", type=Path, help="the table (default OUT/budget_report.txt)")
    parser.add_argument("--short", type=Path, help="a list of every port whose -max outside slack is under --short-below, for the top's budget ECO")
    parser.add_argument("--short-below", type=float, default=0.0, help="ps")
    parser.add_argument("--short-min", type=Path, help="a list of every port whose -min outside slack is under --short-below, "
                        "for the top's hold ECO")
    parser.add_argument("--sides", type=Path, help="every timed side of every port with its slack, one a line")
    arguments = parser.parse_args()

    netlists, spefs, sdcs = pairs(arguments.netlist), pairs(arguments.spef), pairs(arguments.sdc)
    partition_sdcs = pairs(arguments.partition_sdc)
    instances = dict(tuple(pair.split("=")) for pair in arguments.instances.split(","))
    levels = sorted(set(instances.values()))
    corners = arguments.corners.split(",")
    modes = list(sdcs)
    scan = set(arguments.scan.split(","))
    report_path = arguments.report or arguments.out / "budget_report.txt"
    arguments.out.mkdir(parents=True, exist_ok=True)
    report_path.parent.mkdir(parents=True, exist_ok=True)
    if not modes:
        raise timing.CannotRun("no top constraints given")

    # clock figures of each partition and mode
    clocks = {}
    for level in levels:
        for mode in modes:
            if f"{level}:{mode}" not in partition_sdcs:
                raise timing.CannotRun(f"no {mode} constraints given for {level}")
            clocks[(level, mode)] = clock_figures(partition_sdcs[f"{level}:{mode}"])

    # flat sessions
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
        name = f"frozen_{mode}_{corner}"
        result = timing.run(arguments.timer, settings, arguments.out / f"{name}.rpt", arguments.out / f"{name}.log")
        text = (arguments.out / f"{name}.rpt").read_text()
        outputs = {port: float(slack) for port, slack in re.findall(r"^OUTPUT (\S+) setup (-?[\d.]+)$", text, re.M)}
        top_outputs[(mode, corner)] = outputs
        return result, budget_lines(text)

    top_outputs = {}
    runs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = dict(zip(runs, pool.map(one, runs)))

    # ports of each run, by instance
    measured = {}
    ports = {level: {} for level in levels}
    for (mode, corner), (result, lines) in results.items():
        if not lines:
            raise timing.CannotRun(f"no budget lines in the {mode} {corner} run")
        for instance, direction, port, arrival, slack, early, hold_slack in lines:
            if instance not in instances:
                raise timing.CannotRun(f"budget line of an unknown instance {instance} in the {mode} {corner} run")
            if port == "clk":
                continue
            level = instances[instance]
            latency = result["latency"].get((instance, "clk"))
            if latency is None:
                raise timing.CannotRun(f"no clock latency for {instance} in the {mode} {corner} run")
            ports[level][port] = direction
            measured[(instance, port, mode, corner)] = measure(direction, arrival, slack, early, hold_slack, latency[3],
                                                               clocks[(level, mode)])
    for instance, level in instances.items():
        for run in runs:
            absent = [port for port in ports[level] if (instance, port, *run) not in measured]
            if absent:
                raise timing.CannotRun(f"no budget line for {instance}/{absent[0]} in the {' '.join(run)} run")

    budgets = {(level, mode): frozen_budgets(partition_sdcs[f"{level}:{mode}"], ports[level]) for level in levels for mode in modes}

    # one row per instance, group, bound, mode and corner
    rows, untimed = [], {}
    for instance, level in instances.items():
        groups = {}
        for port in ports[level]:
            groups.setdefault(port_group(port), []).append(port)
        for group in sorted(groups):
            members = sorted(groups[group])
            direction = ports[level][members[0]]
            for mode in modes:
                for corner in corners:
                    for bound in ("max", "min"):
                        row = {"instance": instance, "group": group, "dir": {"input": "in", "output": "out"}[direction],
                               "bound": bound, "mode": mode, "corner": corner, "ports": len(members), "timed": 0,
                               "budgets": sorted({budgets[(level, mode)][port][bound][0] for port in members})}
                        rows.append(row)
                        if bound == "max" and group in scan and mode != arguments.scan_mode:
                            row["note"] = f"-max in {arguments.scan_mode} mode only"
                            continue
                        worst = {}
                        for port in members:
                            pair = measured[(instance, port, mode, corner)][bound]
                            if pair is None:
                                untimed.setdefault((instance, port), []).append((mode, corner, bound))
                                continue
                            row["timed"] += 1
                            budget = budgets[(level, mode)][port][bound][0]
                            slacks = side_slacks(bound, budget, *pair)
                            for side, value, slack in zip(("outside", "inside"), pair, slacks):
                                if side not in worst or slack < worst[side][2]:
                                    worst[side] = (port, value, slack, budget)
                        if not worst:
                            row["note"] = "no path through any port"
                        row.update(worst)

    # every port short of its -max outside budget, one a line
    if arguments.short:
        lines = []
        for (instance, port, mode, corner), pair in sorted(measured.items()):
            level = instances[instance]
            if pair["max"] is None or (port_group(port) in scan and mode != arguments.scan_mode):
                continue
            budget = budgets[(level, mode)][port]["max"][0]
            slack = side_slacks("max", budget, *pair["max"])[0]
            if slack < arguments.short_below:
                lines.append(f"{instance}/{port} {ports[level][port]} {mode} {corner} {pair['max'][0]:.1f} {budget:g} {slack:.1f}")
        # the top's own outputs, whose budgets flat timing counts from the
        # mean of every level's registers, by their setup slack
        for (mode, corner), outputs in sorted(top_outputs.items()):
            for port, slack in sorted(outputs.items()):
                if slack < arguments.short_below:
                    lines.append(f"{port} output {mode} {corner} - - {slack:.1f}")
        arguments.short.write_text("".join(line + "\n" for line in lines))

    # every port short of its -min outside budget, one a line
    if arguments.short_min:
        lines = []
        for (instance, port, mode, corner), pair in sorted(measured.items()):
            level = instances[instance]
            if pair["min"] is None or (port_group(port) in scan and mode != arguments.scan_mode):
                continue
            budget = budgets[(level, mode)][port]["min"][0]
            slack = side_slacks("min", budget, *pair["min"])[0]
            if slack < arguments.short_below:
                lines.append(f"{instance}/{port} {ports[level][port]} {mode} {corner} {pair['min'][0]:.1f} {budget:g} {slack:.1f}")
        arguments.short_min.write_text("".join(line + "\n" for line in lines))

    # every side of every port, for margins that the table's worst rows hide
    if arguments.sides:
        lines = []
        for (instance, port, mode, corner), figures in sorted(measured.items()):
            level = instances[instance]
            for bound in ("max", "min"):
                pair = figures[bound]
                if pair is None or (bound == "max" and port_group(port) in scan and mode != arguments.scan_mode):
                    continue
                budget = budgets[(level, mode)][port][bound][0]
                for side, value, slack in zip(("outside", "inside"), pair, side_slacks(bound, budget, *pair)):
                    lines.append(f"{instance} {port} {ports[level][port]} -{bound} {mode} {corner} {side} {value:.1f} {budget:g} {slack:.1f}")
        arguments.sides.parent.mkdir(parents=True, exist_ok=True)
        arguments.sides.write_text("".join(line + "\n" for line in lines))

    # table
    table = [f"{'instance':<9} {'group':<16} {'dir':<3} {'bound':<5} {'mode':<5} {'corner':<6} {'ports':>7} {'budget':>7} "
             f"{'outside':>8} {'inside':>8} {'out slack':>9} {'in slack':>9}  worst outside / inside port"]
    for row in rows:
        budget = f"{row['budgets'][0]:g}" if len(row["budgets"]) == 1 else f"{row['budgets'][0]:g}..{row['budgets'][-1]:g}"
        timed = f"{row['timed']}/{row['ports']}" if row["timed"] != row["ports"] and "note" not in row else f"{row['ports']}"
        start = (f"{row['instance']:<9} {row['group']:<16} {row['dir']:<3} -{row['bound']:<4} {row['mode']:<5} {row['corner']:<6} "
                 f"{timed:>7} {budget:>7}")
        if "outside" not in row:
            table.append(f"{start} {'-':>8} {'-':>8} {'-':>9} {'-':>9}  untimed: {row['note']}")
            continue
        outside, inside = row["outside"], row["inside"]
        table.append(f"{start} {shown(outside[1], 8)} {shown(inside[1], 8)} {shown(outside[2], 9)} {shown(inside[2], 9)}  "
                     f"{outside[0]} / {inside[0]}")

    # worst of each side and bound, by instance
    summary = [f"{'instance':<9} {'side':<8} {'-max slack':>10}  {'at':<40} {'-min slack':>10}  at"]
    overall = {}
    for instance in instances:
        for side in ("outside", "inside"):
            cells = []
            for bound in ("max", "min"):
                found = [row for row in rows if row["instance"] == instance and row["bound"] == bound and side in row]
                if not found:
                    cells.append((None, "untimed"))
                    continue
                worst = min(found, key=lambda row: row[side][2])
                cells.append((worst[side][2], f"{worst[side][0]} {worst['mode']} {worst['corner']}"))
                if side not in overall or worst[side][2] < overall[side][0]:
                    overall[side] = (worst[side][2], f"{instance}/{worst[side][0]} -{bound} {worst['mode']} {worst['corner']}")
            summary.append(f"{instance:<9} {side:<8} {shown(cells[0][0], 10)}  {cells[0][1]:<40} {shown(cells[1][0], 10)}  {cells[1][1]}")

    notes = [f"  {instance}/{port}: " + ", ".join(f"{mode} {corner} -{bound}" for mode, corner, bound in where)
             for (instance, port), where in sorted(untimed.items())]
    clock_lines = [f"  {level} {mode}: period {period:g} ps, uncertainty {setup:g} ps setup and {hold:g} ps hold "
                   f"({partition_sdcs[f'{level}:{mode}']})"
                   for (level, mode), (period, setup, hold) in sorted(clocks.items())]
    scanned = [f"The scan groups' -max ({', '.join(sorted(scan))}) is compared in {arguments.scan_mode} mode only, since "
               f"the functional constraints hold scan_en low."]
    if arguments.scan_mode not in modes:
        scanned.append(f"No {arguments.scan_mode} run was made, so the scan groups' -max was not compared at all.")
    legend = ["Every figure is ps of delay outside the port. The inside column is what the inside leaves for -max and what",
              "it needs for -min, and a row shows the worst port of each side."]
    text = "\n".join(
        ["Frozen port budgets against flat timing", ""] + legend + [""] + clock_lines + [""] + scanned + [""] +
        table + ["", "Worst slack of each side", ""] + summary + ["", "Ports without a path, not compared"] + (notes or ["  none"])) + "\n"
    report_path.write_text(text)
    print(text, end="")

    over = []
    for row in rows:
        for side in ("outside", "inside"):
            if side in row and row[side][2] < 0:
                port, value, slack, budget = row[side]
                over.append((slack, f"{row['instance']}/{port} -{row['bound']} {row['mode']} {row['corner']} {side} "
                                    f"{value:.1f} ps against {budget:g} ps ({slack:+.1f} ps)"))
    compared = sum(side in row for row in rows for side in ("outside", "inside"))
    if not compared:
        print(f"FAIL frozen budgets: no side of any port group was compared (table {report_path})")
        return 1
    if over:
        over.sort()
        shown_over = "; ".join(item for _, item in over[:6]) + (f" and {len(over) - 6} more" if len(over) > 6 else "")
        print(f"FAIL frozen budgets: {len(over)} of {compared} sides over budget: {shown_over} (table {report_path})")
        return 1
    print(f"PASS frozen budgets: {compared} sides within budget in {len(runs)} flat run{'s' if len(runs) > 1 else ''}, worst outside "
          f"{overall['outside'][0]:+.1f} ps ({overall['outside'][1]}), inside {overall['inside'][0]:+.1f} ps "
          f"({overall['inside'][1]}) (table {report_path})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except timing.CannotRun as error:
        print(f"FAIL frozen budgets: cannot run: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL frozen budgets: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
