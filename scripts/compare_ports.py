#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import queue
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff",
              "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$memrd", "$memrd_v2", "$mem", "$mem_v2"}
BUFFERS = {"$buf", "$pos"}
SIDES = ("reference", "working")
ADDED_GATES = {"ofi_icg"}
TIMEOUT_S = 900
SHOWN_DIFFERENCES = 20
CHANGE = re.compile(r"^(\d+) (\S+)$", re.M)


class CannotRun(Exception):
    pass


def declared_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")


def bits(value, width):
    """A traced value, b and binary where a bit is unknown, h and hex where all are known."""
    if value.startswith("b"):
        return value[1:]
    if value.startswith("h"):
        return bin(int(value[1:], 16))[2:].zfill(width)
    raise CannotRun(f"unreadable traced value '{value}'")


def show(value, width):
    """Hex where every digit's bits are all known, all x or all z, else binary."""
    text = bits(value, width)
    groups = [text[max(0, end - 4):end] for end in range(len(text), 0, -4)][::-1]
    digits = []
    for group in groups:
        if set(group) <= {"0", "1"}:
            digits.append(f"{int(group, 2):x}")
        elif len(set(group)) == 1:
            digits.append(group[0])
        else:
            return f"{width}'b{text}"
    return f"{width}'h{''.join(digits)}"


def differing(first, second, width):
    """The bits in which two values differ, as ranges from the top."""
    pairs = zip(bits(first, width), bits(second, width))
    positions = [width - 1 - index for index, (one, other) in enumerate(pairs) if one != other]
    ranges = []
    for position in positions:
        if ranges and ranges[-1][1] == position + 1:
            ranges[-1][1] = position
        else:
            ranges.append([position, position])
    text = ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges[:6])
    return text + (", ..." if len(ranges) > 6 else "")


# elaboration

def elaborate(root, files, models, top, folder):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "elaborate.ys"
    netlist = folder / "elaborated.json"
    sources = [str(Path(model).resolve()) for model in models] + [str((root / name).resolve()) for name in files]
    script.write_text(f"read_slang --keep-hierarchy --top {top} --ignore-assertions --compat vcs {' '.join(sources)}\n"
                      f"hierarchy -top {top}\n"
                      f"write_json {netlist.resolve()}\n")
    log = folder / "elaborate.log"
    netlist.unlink(missing_ok=True)
    try:
        with open(log, "w") as handle:
            done = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CannotRun(f"elaboration did not start: {error}")
    if done.returncode != 0 or not netlist.exists():
        raise CannotRun(f"elaboration of {root} failed (log {log})")
    return json.loads(netlist.read_text())["modules"]


class Design:
    def __init__(self, modules, top, clocks, leaves):
        self.modules = modules
        self.top = top
        self.clocks = set(clocks)
        self.leaves = leaves
        self.parent = {}
        self.drivers = {}
        self.inputs = {}
        self.memo = {}
        for name, module in modules.items():
            for cell, body in module["cells"].items():
                if body["type"] in modules:
                    if body["type"] in self.parent:
                        raise CannotRun(f"elaboration shares {body['type']} between instances")
                    self.parent[body["type"]] = (name, cell)

    def base(self, name):
        return name.split("$", 1)[0]

    def is_leaf(self, name):
        return self.base(name) in self.leaves

    def directions(self, body):
        if "port_directions" in body:
            return body["port_directions"]
        ports = self.modules.get(body["type"], {}).get("ports", {})
        return {pin: port["direction"] for pin, port in ports.items()}

    def index(self, name):
        if name in self.drivers:
            return
        module = self.modules[name]
        drivers, inputs = {}, {}
        for port, body in module["ports"].items():
            if body["direction"] in ("input", "inout"):
                for position, bit in enumerate(body["bits"]):
                    if isinstance(bit, int):
                        inputs[bit] = (port, position)
        for cell, body in module["cells"].items():
            for pin, direction in self.directions(body).items():
                if direction == "output":
                    for position, bit in enumerate(body["connections"].get(pin, [])):
                        if isinstance(bit, int):
                            drivers[bit] = (cell, pin, position)
        self.drivers[name] = drivers
        self.inputs[name] = inputs

    def sources(self, node):
        # the nodes one step back, each with whether logic other than a buffer lies between
        name, bit = node
        self.index(name)
        if bit in self.inputs[name]:
            port, position = self.inputs[name][bit]
            if name == self.top:
                return None, {(port, False)} if port in self.clocks else set()
            if name not in self.parent:
                return [], set()
            parent, cell = self.parent[name]
            bits = self.modules[parent]["cells"][cell]["connections"].get(port, [])
            return ([((parent, bits[position]), False)] if position < len(bits) else []), set()
        if bit not in self.drivers[name]:
            return [], set()
        cell, pin, position = self.drivers[name][bit]
        body = self.modules[name]["cells"][cell]
        kind = body["type"]
        if kind in self.modules:
            return [((kind, self.modules[kind]["ports"][pin]["bits"][position]), False)], set()
        if kind in SEQUENTIAL:
            return [], set()
        if kind in BUFFERS:
            bits = body["connections"].get("A", [])
            return ([((name, bits[position]), False)] if position < len(bits) else []), set()
        found = []
        for other, direction in self.directions(body).items():
            if direction == "input":
                found.extend(((name, source), True) for source in body["connections"].get(other, []))
        return found, set()

    def roots(self, node):
        """The design's clock inputs that reach a bit through wires and logic, without passing a register, each
        with whether a gate lies on the way."""
        stack = [node]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if not isinstance(current[1], int):
                self.memo[current] = frozenset()
                stack.pop()
                continue
            edges, direct = self.sources(current)
            if edges is None:
                self.memo[current] = frozenset(direct)
                stack.pop()
                continue
            pending = [source for source, _ in edges if source not in self.memo and source not in active]
            if pending and current not in active:
                active.add(current)
                stack.extend(pending)
                continue
            found = set(direct)
            for source, gated in edges:
                for clock, through in self.memo.get(source, ()):
                    found.add((clock, through or gated))
            self.memo[current] = frozenset(found)
            active.discard(current)
            stack.pop()
        return self.memo[node]

    def units(self, top_path):
        """Every instance from the top down to the leaf cell models, with its ports, clock ports and the clocks
        that its ports are sampled on."""
        found = []
        pending = [(self.top, top_path, None)]
        while pending:
            name, path, inherited = pending.pop()
            module = self.modules[name]
            ports = {}
            clocks = set()
            for port, body in module["ports"].items():
                reached = set()
                for bit in body["bits"]:
                    reached |= self.roots((name, bit))
                ports[port] = {"direction": body["direction"], "width": len(body["bits"]),
                               "clock": sorted(reached)}
                clocks |= {clock for clock, _ in reached}
            domains = sorted(clocks) if clocks else inherited
            if not domains:
                raise CannotRun(f"{path} ({self.base(name)}) reaches no clock of the design")
            found.append({"path": path, "module": self.base(name), "ports": ports, "domains": domains})
            for cell, body in sorted(module["cells"].items()):
                if body["type"] in self.modules and not self.is_leaf(body["type"]):
                    pending.append((body["type"], f"{path}.{cell}", domains))
        return sorted(found, key=lambda unit: unit["path"])


# trace writer

def signals(units):
    """(domain, instance, port): width, for every port sampled on an edge of each clock its unit runs on."""
    listed = {}
    for unit in units:
        for port, body in unit["ports"].items():
            if not body["clock"]:
                for domain in unit["domains"]:
                    listed[(domain, unit["path"], port)] = body["width"]
    return listed


def dump_module(bench_top, dut, sampled):
    """A module bound into the bench that writes, on each rising edge of each clock, every sampled port whose value
    changed since the edge before."""
    lines = ["module ofi_port_dump;", "", "  timeunit 1ns;", "  timeprecision 1ps;", "", "  string prefix;"]
    for domain, entries in sampled.items():
        lines += [f"  integer {domain}_file;", f"  longint {domain}_cycle = 0;", f"  bit {domain}_marked;"]
        for number, (_, _, width) in enumerate(entries):
            lines.append(f"  logic [{width - 1}:0] {domain}_last_{number};")
    lines += ["", "  initial begin",
              '    if (!$value$plusargs("port_trace=%s", prefix)) $fatal(1, "ofi_port_dump: no +port_trace");']
    for domain, entries in sampled.items():
        lines += [f'    {domain}_file = $fopen({{prefix, ".{domain}"}}, "w");',
                  f'    if ({domain}_file == 0) $fatal(1, "ofi_port_dump: cannot open the {domain} trace");',
                  f'    $fwrite({domain}_file, "ports %0d\\n", {len(entries)});']
    lines.append("  end")
    for domain, entries in sampled.items():
        lines += ["", f"  task automatic {domain}_put(input int number, input string value);",
                  f'    if (!{domain}_marked) $fwrite({domain}_file, "@ %0d %0.3f\\n", {domain}_cycle, $realtime);',
                  f"    {domain}_marked = 1'b1;",
                  f'    $fwrite({domain}_file, "%0d %s\\n", number, value);',
                  "  endtask", "",
                  f"  always @(posedge {bench_top}.{dut}.{domain}) begin",
                  f"    {domain}_cycle = {domain}_cycle + 1;",
                  f"    {domain}_marked = 1'b0;"]
        for number, (path, port, _) in enumerate(entries):
            signal = f"{bench_top}.{path}.{port}"
            last = f"{domain}_last_{number}"
            lines += [f"    if ({signal} !== {last}) begin",
                      f"      {last} = {signal};",
                      f'      {domain}_put({number}, $isunknown({last}) ? $sformatf("b%b", {last}) '
                      f': $sformatf("h%h", {last}));',
                      "    end"]
        lines.append("  end")
    lines += ["", "  final begin"]
    for domain in sampled:
        lines += [f'    $fwrite({domain}_file, "end %0d\\n", {domain}_cycle);', f"    $fclose({domain}_file);"]
    lines += ["  end", "", "endmodule", "", f"bind {bench_top} ofi_port_dump u_port_dump ();", ""]
    return "\n".join(lines)


# trace reader

def trace_end(path):
    """The edge count on a trace's last line, or None where the trace stops early."""
    with open(path, "rb") as handle:
        handle.seek(0, 2)
        size = handle.tell()
        handle.seek(max(0, size - 200))
        tail = handle.read().decode(errors="replace").splitlines()
    if tail and re.fullmatch(r"end \d+", tail[-1]):
        return int(tail[-1].split()[1])
    return None


def blocks(path):
    """(edge, time, text of its changes) for every edge with a change."""
    with open(path) as handle:
        if not handle.readline().startswith("ports "):
            raise ValueError(f"{path} has no ports line")
        rest = ""
        while True:
            chunk = handle.read(1 << 24)
            if not chunk:
                break
            parts = (rest + chunk).split("@ ")
            rest = parts.pop()
            for part in parts:
                if part:
                    yield block(part)
        rest = re.sub(r"end \d+\n?$", "", rest)
        if rest:
            yield block(rest)


def block(part):
    marker, _, text = part.partition("\n")
    cycle, moment = marker.split()
    return int(cycle), moment, text


def refines(reference, working, width):
    """An unknown bit of the reference matches any value, as an SRAM's read data after a cycle without a read,
    which a gated SRAM holds instead; every other bit, an unknown of the working tree's included, must be equal."""
    if reference == working:
        return True
    pairs = zip(bits(reference, width), bits(working, width))
    return all(one == other or one == "x" for one, other in pairs)


def compare_domain(paths, widths, limit):
    """First differing edge of each signal on one clock, over the first `limit` edges of both traces. Both traces
    number the signals alike, so an edge whose changes read the same on both sides needs no look at its values."""
    current = [{}, {}]
    first = {}
    streams = [blocks(path) for path in paths]
    heads = [next(stream, None) for stream in streams]
    while any(head is not None and head[0] <= limit for head in heads):
        cycle = min(head[0] for head in heads if head is not None)
        if heads[0] is not None and heads[1] is not None and heads[0][::2] == heads[1][::2]:
            changes = CHANGE.findall(heads[0][2])
            current[0].update(changes)
            current[1].update(changes)
            heads = [next(stream, None) for stream in streams]
            continue
        touched = set()
        moment = None
        for side in (0, 1):
            if heads[side] is not None and heads[side][0] == cycle:
                moment = heads[side][1]
                changes = CHANGE.findall(heads[side][2])
                current[side].update(changes)
                touched.update(number for number, _ in changes)
                heads[side] = next(streams[side], None)
        for number in touched - set(first):
            unknown = "b" + "x" * widths[int(number)]
            values = [current[side].get(number, unknown) for side in (0, 1)]
            if not refines(values[0], values[1], widths[int(number)]):
                first[number] = (cycle, float(moment), values[0], values[1])
    return {int(number): found for number, found in first.items()}


# simulation

def simulate(simulator, files, top, log, plusargs, trace, cpus):
    cpu = cpus.get()
    start = time.monotonic()
    command = shlex.split(simulator) + [str(files), top, str(log)] + plusargs + [f"+port_trace={trace}"]
    try:
        # one CPU a run: the simulator can keep more threads busy than it is asked to simulate on
        done = subprocess.run(command, stdin=subprocess.DEVNULL, timeout=TIMEOUT_S,
                              preexec_fn=lambda: os.sched_setaffinity(0, {cpu}))
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = f"did not start ({error})"
    finally:
        cpus.put(cpu)
    return status, time.monotonic() - start


def bench_verdict(log, status):
    if status == "timeout":
        return f"ran past {TIMEOUT_S} s"
    if isinstance(status, str):
        return status
    if not log.exists():
        return "wrote no log"
    text = log.read_text(errors="replace").splitlines()
    failed = [line.strip() for line in text if "BENCH FAIL" in line]
    if failed:
        return failed[0]
    if not text or "BENCH PASS" not in text[-1]:
        return f"did not reach BENCH PASS (exit {status})"
    return None


def same_file(first, second):
    digests = []
    for path in (first, second):
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b""):
                digest.update(chunk)
        digests.append(digest.digest())
    return digests[0] == digests[1]


# structure

def structure(units, names):
    failures = []
    by_path = {side: {unit["path"]: unit for unit in units[side]} for side in SIDES}
    notes = []
    for side, other in (SIDES, SIDES[::-1]):
        for path in sorted(set(by_path[side]) - set(by_path[other])):
            # a clock gate has no port but clocks, so a new one is seen at the ports of the registers that it clocks
            if side == "working" and by_path[side][path]["module"] in ADDED_GATES:
                notes.append(f"note: clock gate {path} is in the {names[side]} only")
                continue
            failures.append(f"instance {path} ({by_path[side][path]['module']}) is in the {names[side]} only")
    for path in sorted(set(by_path["reference"]) & set(by_path["working"])):
        pair = [by_path[side][path] for side in SIDES]
        if pair[0]["module"] != pair[1]["module"]:
            failures.append(f"instance {path} is {pair[0]['module']} in the {names['reference']}, "
                            f"{pair[1]['module']} in the {names['working']}")
        if pair[0]["domains"] != pair[1]["domains"]:
            failures.append(f"instance {path} runs on {'+'.join(pair[0]['domains'])} in the {names['reference']}, "
                            f"on {'+'.join(pair[1]['domains'])} in the {names['working']}")
        for port in sorted(set(pair[0]["ports"]) | set(pair[1]["ports"])):
            present = [port in unit["ports"] for unit in pair]
            if not all(present):
                # a new input is driven from a port that is compared, as scan_en to a clock gate's test enable
                if present[1] and pair[1]["ports"][port]["direction"] == "input":
                    notes.append(f"note: input {path}.{port} is in the {names['working']} only")
                    continue
                failures.append(f"port {path}.{port} is in the {names[SIDES[present.index(True)]]} only")
                continue
            ports = [unit["ports"][port] for unit in pair]
            for field in ("direction", "width"):
                if ports[0][field] != ports[1][field]:
                    failures.append(f"port {path}.{port} has {field} {ports[0][field]} in the {names['reference']}, "
                                    f"{ports[1][field]} in the {names['working']}")
            if bool(ports[0]["clock"]) != bool(ports[1]["clock"]):
                failures.append(f"port {path}.{port} is a clock in the "
                                f"{names[SIDES[0 if ports[0]['clock'] else 1]]} only")
    return failures, notes, by_path


def clock_notes(units, by_path, names):
    lines = []
    for unit in units["working"]:
        for port, body in sorted(unit["ports"].items()):
            if not body["clock"]:
                continue
            kinds = []
            reference = by_path["reference"].get(unit["path"], {}).get("ports", {}).get(port, {}).get("clock")
            for label, clock in ((names["reference"], reference), (names["working"], body["clock"])):
                if clock:
                    gated = "gated" if any(through for _, through in clock) else "free"
                    kinds.append(f"{label} {'+'.join(sorted({name for name, _ in clock}))} {gated}")
            lines.append(f"note: left out {unit['path']}.{port} ({', '.join(kinds)})")
    return lines


def compare_run(folders, sampled, names, problems):
    """The first difference of every port in one run, and what was compared on each clock."""
    differences, counts = [], []
    for domain, entries in sampled.items():
        paths = [folder / f"trace.{domain}" for folder in folders]
        ends = []
        for side, path in zip(SIDES, paths):
            ends.append(trace_end(path) if path.exists() else None)
            if not path.exists():
                problems.append(f"{names[side]}: no {domain} trace ({path})")
            elif ends[-1] is None:
                problems.append(f"{names[side]}: the {domain} trace is truncated ({path})")
        if None in ends:
            continue
        limit = min(ends)
        if ends[0] != ends[1]:
            problems.append(f"{domain} edges differ: {ends[0]} in the {names['reference']}, {ends[1]} in the "
                            f"{names['working']}; compared over the first {limit}")
        counts.append(f"{len(entries)} ports over {limit} {domain} edges")
        if same_file(*paths):
            continue
        try:
            first = compare_domain(paths, [width for _, _, width in entries], limit)
        except (ValueError, KeyError, IndexError) as error:
            problems.append(f"the {domain} traces cannot be read: {error}")
            continue
        for number, (cycle, moment, reference, working) in first.items():
            path, port, width = entries[number]
            differences.append((moment, domain, cycle, path, port, show(reference, width), show(working, width),
                                differing(reference, working, width)))
    return sorted(differences), counts


def main():
    parser = argparse.ArgumentParser(description="Compare every unit's ports, edge by edge, between two RTL trees "
                                                 "over every run of the top bench.")
    parser.add_argument("--reference", type=Path, required=True, help="tree with the reference RTL and designs/")
    parser.add_argument("--working", type=Path, required=True, help="tree with the RTL under review and designs/")
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--working-name", default="working tree")
    parser.add_argument("--design", default="designs/ofi_top.json", help="design description, in both trees")
    parser.add_argument("--models", nargs="*", default=[], help="leaf models beside the bench's own files")
    parser.add_argument("--checks", nargs="*", default=[],
                        help="bench checks compiled into both sides' simulations, and not elaborated")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run")
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list, a bench top, a log and plusargs")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time, each on one CPU")
    parser.add_argument("--only", action="append", default=[], help="only the runs whose plusargs hold this text")
    parser.add_argument("--keep-traces", action="store_true", help="keep every run's traces, which can take gigabytes")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        return compare(arguments)
    except CannotRun as error:
        print(f"FAIL compare-ports: cannot run: {error}")
        return 2


def compare(arguments):
    started = time.monotonic()
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    bench_top = bench["top"]
    bench_files = bench["files"] + list(arguments.models)
    for path in bench_files + arguments.checks:
        if not Path(path).exists():
            raise CannotRun(f"bench file {path} is missing")
    bench_file = next((path for path in bench["files"] if bench_top in declared_modules(path)), None)
    if bench_file is None:
        raise CannotRun(f"no bench file declares {bench_top}")
    leaf_files = [path for path in bench_files if path != bench_file]
    leaves = set().union(*(declared_modules(path) for path in leaf_files))
    instances = re.findall(rf"^\s*{design['top']}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                           Path(bench_file).read_text(), re.M | re.S)
    if len(instances) != 1:
        raise CannotRun(f"{bench_file} does not instantiate {design['top']} exactly once")
    dut = instances[0]
    clocks = [clock["port"] for clock in design["clocks"]]
    runs = [run for run in bench["plusargs"] if not arguments.only or any(text in run for text in arguments.only)]
    if not runs:
        raise CannotRun(f"{arguments.design} lists no bench runs{' that match' if arguments.only else ''}")
    names = {"reference": arguments.reference_name, "working": arguments.working_name}
    roots = {"reference": arguments.reference, "working": arguments.working}

    # units of each side
    units, listed, rtl = {}, {}, {}
    for side in SIDES:
        side_design = roots[side] / arguments.design
        if not side_design.exists():
            raise CannotRun(f"{side_design} is missing")
        rtl[side] = json.loads(side_design.read_text())["files"]
        modules = elaborate(roots[side], rtl[side], leaf_files, design["top"], arguments.out / side)
        units[side] = Design(modules, design["top"], clocks, leaves).units(dut)
        listed[side] = signals(units[side])
        (arguments.out / side / "units.json").write_text(json.dumps(units[side], indent=1) + "\n")
    print(f"reference: {names['reference']} ({arguments.reference}); working: {names['working']} "
          f"({arguments.working})")

    failures, added, by_path = structure(units, names)
    for line in failures:
        print(f"DIFF {line}")
    for line in added:
        print(line)

    # Clock ports are left out: a gate in front of a unit stops its clock by design, and an edge that a gate drops
    # wrongly shows at the unit's other ports on a later edge of its free clock.
    notes = clock_notes(units, by_path, names)
    print(f"note: {len(notes)} clock ports are left out; neither their values nor their toggles are compared")
    for line in notes:
        print(line)
    dual = [unit["path"] for unit in units["working"] if len(unit["domains"]) > 1]
    if dual:
        print(f"note: the ports of {', '.join(dual)} are sampled on every edge of {' and '.join(clocks)}")
    print("note: edges count from 1 at each clock's first rising edge; a port is sampled at the edge, before the "
          "registers that the edge loads change")

    # both sides write the signals that both have, in the same order
    sampled = {domain: [] for domain in clocks}
    for key in sorted(set(listed["reference"]) & set(listed["working"])):
        if listed["reference"][key] == listed["working"][key]:
            sampled[key[0]].append((key[1], key[2], listed["working"][key]))
    file_lists = {}
    for side in SIDES:
        folder = arguments.out / side
        (folder / "port_dump.sv").write_text(dump_module(bench_top, dut, sampled))
        files = [(roots[side] / name).resolve() for name in rtl[side]]
        files += [Path(path).resolve() for path in bench_files + arguments.checks]
        files.append((folder / "port_dump.sv").resolve())
        (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
        file_lists[side] = folder / "files.f"

    # runs, at most --jobs at a time
    chosen = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    os.sched_setaffinity(0, chosen)
    cpus = queue.Queue()
    for cpu in chosen:
        cpus.put(cpu)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(chosen)) as pool:
        for plusargs in runs:
            for side in SIDES:
                folder = arguments.out / side / run_name(plusargs)
                folder.mkdir(parents=True, exist_ok=True)
                for stale in list(folder.glob("trace.*")) + [folder / "bench.log"]:
                    stale.unlink(missing_ok=True)
                jobs[(plusargs, side)] = pool.submit(simulate, arguments.simulator, file_lists[side], bench_top,
                                                     folder / "bench.log", plusargs.split() + arguments.plusarg,
                                                     folder / "trace", cpus)

        failed_runs = 0
        report = [f"reference: {names['reference']}; working: {names['working']}", ""]
        report += [f"DIFF {line}" for line in failures] + notes + [""]
        for plusargs in runs:
            folders = [arguments.out / side / run_name(plusargs) for side in SIDES]
            problems, seconds = [], []
            for side, folder in zip(SIDES, folders):
                status, elapsed = jobs[(plusargs, side)].result()
                seconds.append(elapsed)
                verdict = bench_verdict(folder / "bench.log", status)
                if verdict:
                    problems.append(f"{names[side]}: {verdict} (log {folder / 'bench.log'})")
            differences, counts = compare_run(folders, sampled, names, problems)
            verdict = "FAIL" if problems or differences else "PASS"
            if verdict == "FAIL":
                failed_runs += 1
            summary = (f"run {plusargs}: {verdict}, {', '.join(counts) or 'nothing compared'} "
                       f"(simulations {seconds[0]:.1f} s and {seconds[1]:.1f} s)")
            print(summary)
            report.append(summary)
            for line in problems:
                print(f"  {line}")
                report.append(f"  {line}")
            for count, (moment, domain, cycle, path, port, reference, working, where) in enumerate(differences):
                line = (f"  first difference: {path} port {port}, {domain} edge {cycle} ({moment:.3f} ns), "
                        f"{names['reference']} {reference}, {names['working']} {working} (bits {where})")
                report.append(line)
                if count < SHOWN_DIFFERENCES:
                    print(line)
            if differences:
                more = len(differences) - SHOWN_DIFFERENCES
                print(f"  {len(differences)} ports differ" +
                      (f", {more} more in {arguments.out / 'report.txt'}" if more > 0 else ""))
            if not arguments.keep_traces:
                for folder in folders:
                    for trace in folder.glob("trace.*"):
                        trace.unlink()

    (arguments.out / "report.txt").write_text("\n".join(report) + "\n")
    elapsed = time.monotonic() - started
    if failed_runs or failures:
        print(f"FAIL compare-ports: {failed_runs} of {len(runs)} runs differ or failed, {len(failures)} structural "
              f"differences, against {names['reference']} ({elapsed:.0f} s)")
        return 1
    ports = len({entry[:2] for entries in sampled.values() for entry in entries})
    print(f"PASS compare-ports: {ports} ports of {len(units['working'])} instances are equal at every edge of "
          f"{len(runs)} runs, against {names['reference']} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
