#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import gating_share
import netlist

SCRIPT = Path(__file__).with_name("power_split.tcl")
LEVELS = ("ofi_slice", "ofi_stitch", "ofi_top")
PARTITIONS = ("ofi_slice", "ofi_stitch")

SEQUENTIAL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
GATE = re.compile(r"ICGx\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(L|R|SL)$")
LOGIC = re.compile(r"[A-Z]\w*_ASAP7_75t_(L|R|SL)$")
SRAM = re.compile(r"fakeram\w*$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_PIN = "CLK"
SRAM_CLOCK_PIN = "clk"

# the timer must give back the sign-off's figures this closely, in total and per class
REPRODUCE = 0.01
# the parts of a level must add up to the sign-off's power_mw this closely
ADD_UP = 0.005
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


class Power:
    def __init__(self, internal=0.0, switching=0.0, leakage=0.0):
        self.internal = internal
        self.switching = switching
        self.leakage = leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage

    def add(self, other):
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage


def read_power_table(path):
    """Instance power as the timer writes it: name, cell and watts."""
    if not path.is_file():
        raise Failure(f"no file {path}")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path} line 1: expected the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path} line {number}: the line has no end, so the file is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path} line {number}: expected {len(HEADER)} fields, found {len(fields)}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: a power field is no number: '{line.strip()}'")
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise Failure(f"{path} line {number}: a power field is negative or not finite")
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12):
                raise Failure(f"{path} line {number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in table:
                raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], Power(internal, switching, leakage))
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


def read_report(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot parse: {error}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Failure(f"{path} has no power section")
    try:
        value = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path}: the power section has no figure power_mw")
    return value, power.get("status", "?")


def read_macro_estimates(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: cannot parse: {error}")
    if "power" not in limits:
        raise Failure(f"{path} has no [power] section")
    return limits["power"].get("macro_mw", {}), limits["power"].get("corner")


class Level:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.classes = {}
        self.clock_pins = {}
        self.leaf_drivers = set()
        self.partitions = {}
        self.clock_ports = []


def read_netlist(level, path):
    """Cells of the routed netlist, and what each is for."""
    if not path.is_file():
        raise Failure(f"no file {path}")
    try:
        modules, _ = netlist.read([path], strict=True)
    except (ValueError, IndexError, KeyError) as error:
        raise Failure(f"{path}: cannot parse: {error}")
    if list(modules) != [level.name]:
        raise Failure(f"{path}: expected the one module {level.name}, found {', '.join(sorted(modules)) or 'none'}")
    module = modules[level.name]
    tracer = gating_share.Tracer(module)

    # sinks: flip-flops and clock gates on CLK, macros on every pin that a clock reaches
    sinks, problems = [], []
    for instance in module.instances.values():
        level.cells[instance.name] = instance.cell
        if SEQUENTIAL.match(instance.cell) or GATE.match(instance.cell):
            if CLOCK_PIN not in instance.pins:
                problems.append(f"{instance.cell} {instance.name} has no pin {CLOCK_PIN}")
                continue
            sinks.append((instance, CLOCK_PIN))
    ports = set()
    for instance, pin in sinks:
        try:
            ports.add(tracer.root(tracer.pin_net(instance, pin))[0])
        except gating_share.Untraced as error:
            problems.append(f"{instance.cell} {instance.name}: {error}")
    for instance in module.instances.values():
        macro = SRAM.match(instance.cell) or instance.cell in PARTITIONS
        if not macro:
            continue
        for pin, tokens in instance.pins.items():
            bits = netlist.expand(module, tokens) if tokens else []
            if len(bits) != 1 or bits[0] not in tracer.driver and bits[0] not in tracer.inputs:
                continue
            try:
                port = tracer.root(bits[0])[0]
            except gating_share.Untraced:
                continue
            if port in ports:
                sinks.append((instance, pin))
        if SRAM.match(instance.cell) and (instance, SRAM_CLOCK_PIN) not in sinks:
            problems.append(f"{instance.cell} {instance.name}: pin {SRAM_CLOCK_PIN} is reached by no clock")
    if problems:
        raise Failure(f"{level.name}: {problems[0]} ({len(problems)} in all)")

    # the tree: every cell between a sink and its clock port
    tree, done = set(), set()
    for instance, pin in sinks:
        net = tracer.pin_net(instance, pin)
        leaf = net
        while leaf not in tracer.inputs:
            driver, source = tracer.driver[leaf]
            if driver is not None:
                level.leaf_drivers.add(driver.name)
                break
            leaf = source
        while net not in tracer.inputs and net not in done:
            done.add(net)
            driver, source = tracer.driver[net]
            if driver is None:
                net = source
                continue
            tree.add(driver.name)
            net = tracer.pin_net(driver, "CLK" if GATE.match(driver.cell) else "A")
        level.clock_pins.setdefault(instance.name, set()).add(pin)

    for instance in module.instances.values():
        level.classes[instance.name] = classify(instance.cell, instance.name in tree)
        if instance.cell in PARTITIONS:
            level.partitions[instance.name] = instance.cell
    level.clock_ports = sorted(ports)
    return level


def classify(cell, on_clock):
    if SRAM.match(cell):
        return "sram"
    if cell in PARTITIONS:
        return "partition"
    if SEQUENTIAL.match(cell):
        return "flop"
    if GATE.match(cell):
        return "clock_gate"
    if PHYSICAL.match(cell):
        return "physical"
    if BUFFER.match(cell) or INVERTER.match(cell):
        if on_clock:
            return "clock_tree"
        if BUFFER.match(cell):
            return "data_buffer"
    if LOGIC.match(cell):
        return "logic"
    return None


def run_timer(level, directory, out, command, libraries, corner):
    """Both runs of the timer, kept from an earlier call while newer than every input."""
    inputs = {
        "POWER_ODB": directory / "layout/final.odb",
        "POWER_SPEF": directory / f"parasitics/{corner}.spef",
        # the port loads and drivers that the sign-off's power run reads, with no clock
        "POWER_SDC": directory / "power/ports.sdc",
        "POWER_ACTIVITY": directory / "activity/activity.tcl",
    }
    macros = sorted((directory / "power").glob("macro*.lib"))
    for path in [*inputs.values(), *libraries, *macros]:
        if not Path(path).is_file():
            raise Failure(f"no file {path}")
    out.mkdir(parents=True, exist_ok=True)
    pins = out / "clock_pins.txt"
    text = "".join(f"{name} {pin}\n" for name, held in sorted(level.clock_pins.items())
                   for pin in sorted(held) if level.classes[name] in ("flop", "sram"))
    if not pins.is_file() or pins.read_text() != text:
        pins.write_text(text)
    results = [out / "nominal.tsv", out / "clock_only.tsv"]
    newest = max(Path(path).stat().st_mtime for path in [*inputs.values(), *libraries, *macros, pins, SCRIPT])
    if all(path.is_file() and path.stat().st_mtime > newest for path in results):
        print(f"{level.name}: timer results in {out} are newer than their inputs, kept")
        return results
    for path in results:
        path.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_LIBS=" ".join(str(path) for path in [*libraries, *macros]),
                       POWER_CLOCK_PINS=str(pins), POWER_OUT=str(out), **{key: str(path) for key, path in inputs.items()})
    log = out / "timer.log"
    print(f"{level.name}: timer running, log {log}", flush=True)
    try:
        with open(log, "w") as handle:
            done = subprocess.run(shlex.split(command) + [str(SCRIPT)], env=environment, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=7200)
    except subprocess.TimeoutExpired:
        raise Failure(f"{level.name}: the timer ran past 7200 s (log {log})")
    except OSError as error:
        raise Failure(f"{level.name}: the timer did not start: {error}")
    text = log.read_text(errors="replace")
    if done.returncode or "POWER SPLIT DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise Failure(f"{level.name}: the timer stopped (exit {done.returncode}, log {log})"
                      f"{': ' + errors[-1] if errors else ''}")
    return results


def close(value, reference, share, floor=1e-9):
    return abs(value - reference) <= share * abs(reference) + floor


def breakdown(level, signoff, nominal, clock_only, estimates, power_mw, partition_mw):
    """Rows of one level in mW, and the cell counts."""
    missing = [name for name in level.cells if name not in signoff]
    if missing:
        raise Failure(f"{level.name}: {len(missing)} instances of the netlist are not in instances.tsv, "
                      f"the first {missing[0]}")
    for name, (cell, _) in signoff.items():
        if name in level.cells:
            if level.cells[name] != cell:
                raise Failure(f"{level.name}: {name} is {level.cells[name]} in the netlist and {cell} in instances.tsv")
        elif PHYSICAL.match(cell):
            level.cells[name] = cell
            level.classes[name] = "physical"
        else:
            raise Failure(f"{level.name}: {name} ({cell}) is in instances.tsv but not in the netlist, "
                          "and is no fill, decap or tap cell")
    unknown = [name for name, group in level.classes.items() if group is None]
    if unknown:
        raise Failure(f"{level.name}: cannot classify {unknown[0]} ({level.cells[unknown[0]]}), "
                      f"{len(unknown)} instances in all")

    # the timer's own run against the sign-off's
    if set(nominal) != set(signoff):
        odd = sorted(set(nominal) ^ set(signoff))
        raise Failure(f"{level.name}: the timer and instances.tsv list different instances, e.g. {odd[0]}")
    by_class = defaultdict(lambda: [Power(), Power()])
    for name, (_, power) in signoff.items():
        by_class[level.classes[name]][0].add(power)
        by_class[level.classes[name]][1].add(nominal[name][1])
    by_class["all"] = [Power(), Power()]
    for group in list(by_class):
        if group != "all":
            by_class["all"][0].add(by_class[group][0])
            by_class["all"][1].add(by_class[group][1])
    for group, (reference, ours) in by_class.items():
        if not close(ours.total, reference.total, REPRODUCE):
            raise Failure(f"{level.name}: the timer gives {ours.total * 1e3:.4f} mW for {group}, "
                          f"instances.tsv {reference.total * 1e3:.4f} mW (more than {REPRODUCE:.0%} apart)")
    reproduced = {group: (reference.total, ours.total) for group, (reference, ours) in by_class.items()}

    held = {name for name, group in level.classes.items() if group in ("flop", "sram")}
    if set(clock_only) != held:
        odd = sorted(set(clock_only) ^ held)
        raise Failure(f"{level.name}: the clock-only run does not list exactly the flip-flops and SRAMs, e.g. {odd[0]}")

    rows = defaultdict(float)
    counts = Counter()
    leakage_by = defaultdict(float)
    count_by = Counter()
    clock_larger = []
    for name, (cell, power) in signoff.items():
        group = level.classes[name]
        counts[group] += 1
        suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if suffix and group != "physical":
            leakage_by[THRESHOLDS[suffix[1]]] += power.leakage
            count_by[THRESHOLDS[suffix[1]]] += 1
        if group == "sram":
            clock = clock_only[name][1].internal
            if clock > power.internal * (1 + REPRODUCE):
                clock_larger.append(name)
            clock = min(clock, power.internal)
            rows["sram_clock"] += clock
            rows["sram_pins"] += power.internal - clock
            rows["sram_read_nets"] += power.switching
            rows["sram_leakage"] += power.leakage
            rows["sram_estimate"] += estimate_of(level, estimates, cell)
        elif group == "flop":
            clock = clock_only[name][1].internal
            if clock > power.internal * (1 + REPRODUCE) + 1e-12:
                clock_larger.append(name)
            clock = min(clock, power.internal)
            rows["register_clock"] += clock
            rows["flop_internal"] += power.internal - clock
            rows["flop_switching"] += power.switching
            rows["flop_leakage"] += power.leakage
        elif group in ("clock_tree", "clock_gate"):
            rows[f"{group}_internal"] += power.internal
            rows[f"{group}_leakage"] += power.leakage
            rows["clock_nets"] += power.switching
            if name in level.leaf_drivers:
                rows["clock_leaf_nets"] += power.switching
        elif group == "data_buffer":
            rows["data_buffer"] += power.total
        elif group == "logic":
            rows["logic"] += power.total
        elif group == "partition":
            rows["partition_cells"] += power.total
            rows["partition_runs"] += partition_mw[cell] / 1e3
        elif group == "physical":
            rows["physical"] += power.total
    if clock_larger:
        raise Failure(f"{level.name}: {len(clock_larger)} instances draw more internal power with only the clock "
                      f"toggling than with the workload, the first {clock_larger[0]}")
    rows = {key: value * 1e3 for key, value in rows.items()}
    leakage_by = {key: value * 1e3 for key, value in leakage_by.items()}

    parts = ["sram_clock", "sram_pins", "sram_read_nets", "sram_leakage", "sram_estimate",
             "clock_tree_internal", "clock_tree_leakage", "clock_gate_internal", "clock_gate_leakage", "clock_nets",
             "register_clock", "flop_internal", "flop_switching", "flop_leakage",
             "data_buffer", "logic", "physical", "partition_cells", "partition_runs"]
    total = sum(rows.get(key, 0.0) for key in parts)
    if not close(total, power_mw, ADD_UP, 0.0):
        raise Failure(f"{level.name}: the parts add up to {total:.4f} mW and report.json gives power_mw "
                      f"{power_mw:.4f} mW (more than {ADD_UP:.1%} apart)")
    rows["total"] = total
    rows["signoff"] = power_mw
    return rows, counts, leakage_by, count_by, reproduced


def estimate_of(level, estimates, cell):
    if cell not in estimates:
        raise Failure(f"{level.name}: the limits give no [power] macro_mw for {cell}")
    return float(estimates[cell]) / 1e3


# rows of the table: key and label
TABLE = [
    ("sram_clock", "SRAM clock pins (internal)"),
    ("sram_pins", "SRAM address, data and enable pins (internal)"),
    ("sram_read_nets", "SRAM read data nets (switching)"),
    ("sram_leakage", "SRAM leakage"),
    ("sram_estimate", "SRAM fixed estimates"),
    ("clock_tree_internal", "clock buffers and inverters, internal"),
    ("clock_tree_leakage", "clock buffers and inverters, leakage"),
    ("clock_gate_internal", "clock gates, internal"),
    ("clock_gate_leakage", "clock gates, leakage"),
    ("clock_nets", "clock nets (switching)"),
    ("clock_leaf_nets", "of which nets into the sinks"),
    ("clock_tree", "clock tree in all"),
    ("register_clock", "register clock pins (internal)"),
    ("flop_internal", "flip-flop data and output pins (internal)"),
    ("flop_switching", "flip-flop output nets (switching)"),
    ("flop_leakage", "flip-flop leakage"),
    ("other_sequential", "other sequential in all"),
    ("data_buffer", "data buffers and delay cells"),
    ("logic", "other logic"),
    ("combinational", "combinational in all"),
    ("physical", "fill, decap and tap cells"),
    ("partition_cells", "hardened partitions, their cells at the top"),
    ("partition_runs", "hardened partitions, their own runs' power"),
    ("total", "level total"),
    ("signoff", "sign-off power_mw"),
    ("own", "level without its hardened partitions"),
    ("leakage_LVT", "leakage of LVT cells"),
    ("leakage_RVT", "leakage of RVT cells"),
    ("leakage_SLVT", "leakage of SLVT cells"),
    ("leakage", "leakage in all, SRAMs included"),
]
COUNTS = [
    ("count_flop", "flip-flops"),
    ("count_clock_gate", "clock gates"),
    ("count_clock_tree", "clock-tree buffers and inverters"),
    ("count_data_buffer", "data buffers and delay cells"),
    ("count_logic", "other logic cells"),
    ("count_sram", "SRAMs"),
    ("count_partition", "hardened partitions"),
    ("count_physical", "fill, decap and tap cells"),
    ("count_LVT", "LVT cells"),
    ("count_RVT", "RVT cells"),
    ("count_SLVT", "SLVT cells"),
]


def columns_of(results):
    """Per level, with the top's own logic apart, and the whole block."""
    columns = {}
    for name, (rows, counts, leakage_by, count_by, _) in results.items():
        column = dict(rows)
        column["clock_tree"] = sum(rows.get(key, 0.0) for key in (
            "clock_tree_internal", "clock_tree_leakage", "clock_gate_internal", "clock_gate_leakage", "clock_nets"))
        column["other_sequential"] = sum(rows.get(key, 0.0) for key in ("flop_internal", "flop_switching", "flop_leakage"))
        column["combinational"] = rows.get("data_buffer", 0.0) + rows.get("logic", 0.0)
        column["own"] = rows["total"] - rows.get("partition_cells", 0.0) - rows.get("partition_runs", 0.0)
        column["leakage"] = rows.get("sram_leakage", 0.0)
        for vt in THRESHOLDS.values():
            column["leakage"] += leakage_by.get(vt, 0.0)
            column[f"leakage_{vt}"] = leakage_by.get(vt, 0.0)
            column[f"count_{vt}"] = count_by.get(vt, 0)
        column.update({f"count_{group}": count for group, count in counts.items()})
        columns[name] = column
    return columns


def block_column(columns, placements):
    """The top's own logic and each placed partition at its own level's figures."""
    block = defaultdict(float)
    for key, value in columns["ofi_top"].items():
        if key not in ("partition_cells", "partition_runs", "count_partition", "signoff"):
            block[key] += value
    for cell, count in placements.items():
        for key, value in columns[cell].items():
            if key != "signoff":
                block[key] += count * value
    block["total"] = sum(block.get(key, 0.0) for key in (
        "sram_clock", "sram_pins", "sram_read_nets", "sram_leakage", "sram_estimate", "clock_tree",
        "register_clock", "other_sequential", "combinational", "physical"))
    block["own"] = block["total"]
    block["signoff"] = columns["ofi_top"]["signoff"]
    return block


def cell_text(key, value):
    if value is None:
        return "-"
    if key in dict(COUNTS):
        return str(int(value))
    return f"{value:.3f}"


INTRODUCTION = """\
Power breakdown
===============

Power of each level in mW over the bench workload, on the final netlist with
its extracted parasitics at the sign-off corner, as the sign-off's power run
computed it (``{signoff}``). The block column holds the top's own logic with
each hardened partition at its own level's figures.

Net switching power is counted with the cell that drives the net, as in the
sign-off's ``instances.tsv``. The clock net row therefore holds the power of
charging the clock wires and the clock pins of every sink, and a flip-flop's
switching is that of its output nets. The net between a clock port and the
first cell is driven from outside the level and is in no row, nor in
``power_mw``.

Register clock pins are the flip-flops' internal power in a second timer run
in which every other signal pin of a flip-flop has no toggles at its annotated
duty. SRAM clock pins come from the same run, with the SRAMs' other input pins
held as well. The SRAM fixed estimates are the limits' ``[power] macro_mw``,
which sign-off adds to each SRAM beside its Liberty power.
"""


def write_outputs(out, names, columns, reproduced, signoff_dir):
    out.mkdir(parents=True, exist_ok=True)
    lines = ["\t".join(["key", "item"] + names)]
    for key, label in TABLE + COUNTS:
        lines.append("\t".join([key, label] + [cell_text(key, columns[name].get(key, 0.0)) for name in names]))
    (out / "breakdown.tsv").write_text("\n".join(lines) + "\n")

    rst = INTRODUCTION.format(signoff=signoff_dir).splitlines()
    rst += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Item"]
    rst += [f"     - {name}" for name in names]
    for key, label in TABLE + COUNTS:
        rst.append(f"   * - {label}")
        rst += [f"     - {cell_text(key, columns[name].get(key, 0.0))}" for name in names]
    rst += ["", "The timer's first run against ``instances.tsv``, in mW:", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Level", "     - instances.tsv", "     - timer", "     - largest class difference"]
    for name, classes in reproduced.items():
        reference, ours = classes["all"]
        worst = max(abs(mine - theirs) / theirs for theirs, mine in classes.values() if theirs)
        rst += [f"   * - {name}", f"     - {reference * 1e3:.4f}", f"     - {ours * 1e3:.4f}", f"     - {worst:.3%}"]
    (out / "breakdown.rst").write_text("\n".join(rst) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of each level by clock, register, logic and SRAM, "
                                                 "from the sign-off's workload power.")
    parser.add_argument("--signoff-dir", type=Path, default=Path("build/signoff"))
    parser.add_argument("--limits-dir", type=Path, default=Path("signoff"))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--liberty", action="append", default=[], type=Path,
                        help="standard-cell Liberty of the sign-off corner; the macros' come from the sign-off's power folder")
    parser.add_argument("--timer", default="openroad -no_splash -no_init -threads 3 -exit")
    parser.add_argument("--out", type=Path, default=Path("build/power"))
    arguments = parser.parse_args()

    results, placements = {}, {}
    try:
        for name in arguments.levels:
            directory = arguments.signoff_dir / name
            power_mw, status = read_report(directory / "report.json")
            estimates, corner = read_macro_estimates(arguments.limits_dir / f"{name}.limits.toml")
            signoff = read_power_table(directory / "power/instances.tsv")
            level = read_netlist(Level(name), directory / "layout/final.v")
            partition_mw = {}
            for cell in set(level.partitions.values()):
                if cell not in results:
                    raise Failure(f"{name} holds {cell}, whose breakdown must come first (--levels {cell} {name})")
                partition_mw[cell] = results[cell][0]["signoff"]
            if not arguments.liberty:
                raise Failure("no standard-cell Liberty given (--liberty)")
            if corner is None:
                raise Failure(f"{arguments.limits_dir / name}.limits.toml gives no [power] corner")
            nominal_path, clock_path = run_timer(level, directory, arguments.out / name, arguments.timer,
                                                 arguments.liberty, corner)
            nominal = read_power_table(nominal_path)
            clock_only = read_power_table(clock_path)
            results[name] = breakdown(level, signoff, nominal, clock_only, estimates, power_mw, partition_mw)
            if level.partitions:
                placements = Counter(level.partitions.values())
            rows, _, _, _, reproduced = results[name]
            worst = max(abs(ours - reference) / reference for reference, ours in reproduced.values() if reference)
            print(f"{name}: timer within {worst:.3%} of instances.tsv per class, parts {rows['total']:.3f} mW, "
                  f"power_mw {power_mw:.3f} mW (power check {status})")
    except Failure as error:
        print(f"FAIL power: {error}")
        return 1
    columns = columns_of(results)
    names = list(results)
    if "ofi_top" in columns:
        columns["block"] = block_column(columns, placements)
        names.append("block")
    write_outputs(arguments.out, names, columns, {name: result[4] for name, result in results.items()},
                  arguments.signoff_dir)

    width = max(len(label) for _, label in TABLE + COUNTS)
    print(f"{'':<{width}}" + "".join(f"{name:>13}" for name in names))
    for key, label in TABLE + COUNTS:
        print(f"{label:<{width}}" + "".join(f"{cell_text(key, columns[name].get(key, 0.0)):>13}" for name in names))
    if "block" in columns and not close(columns["block"]["total"], columns["block"]["signoff"], ADD_UP, 0.0):
        print(f"FAIL power: the block's parts add up to {columns['block']['total']:.3f} mW and the top's power_mw "
              f"is {columns['block']['signoff']:.3f} mW")
        return 1
    totals = ", ".join(f"{name} {columns[name]['total']:.3f} mW" for name in names)
    print(f"PASS power: {totals}, tables in {arguments.out}/breakdown.rst and breakdown.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
