#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import gatesim
import netlist

CLOCK_NS = {"clk": 1.122, "pclk": 10.0}
RESET_NS = {"rst_n": 40.0, "presetn": 50.0}
WATCH_NS = 1000.0

TOP_CONTROLS = ["s_edge_tready", "s_seed_tready", "m_flow_tvalid", "m_flow_tlast", "m_flow_tuser", "apb_pready",
                "apb_pslverr", "irq"]
PARTITION_CONTROLS = {"ofi_slice": ["dl_credit", "cl_valid"], "ofi_stitch": ["sx_ready", "fo_valid"]}
PARTITIONS = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_stitch"]


def bench(module, modules, path):
    ports = gatesim.port_list(module)
    names = {name for name, *_ in ports}
    watched = [(name, name) for name in TOP_CONTROLS if name in names]
    missing = [name for name in TOP_CONTROLS if name not in names]
    for instance in PARTITIONS:
        if instance not in module.instances:
            missing.append(instance)
            continue
        level = module.instances[instance].cell
        for port in PARTITION_CONTROLS.get(level, []):
            if level in modules and modules[level].port(port):
                watched.append((f"{instance}.{port}", f"dut.{instance}.{port}"))
            else:
                missing.append(f"{instance}.{port}")
    if missing:
        raise gatesim.CannotRun(f"the netlist lacks {', '.join(missing)}")

    lines = ["`timescale 1ns/1ps", "module reset_bench;"]
    for name, direction, width in ports:
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} [{width - 1}:0] {name};")
    lines.append(f"  int unknown [{len(watched)}];")
    lines.append(f"  real first [{len(watched)}];")
    lines.append("")
    lines.append(f"  {module.name} dut (" + ", ".join(f".{name}({name})" for name, *_ in ports) + ");")
    lines.append("")
    for clock, period in CLOCK_NS.items():
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines += ["", "  initial begin"]
    for name, direction, width in ports:
        if direction == "input" and name not in CLOCK_NS:
            lines.append(f"    {name} = '0;")
    for slot in range(len(watched)):
        lines.append(f"    unknown[{slot}] = 0;")
    for reset, length in RESET_NS.items():
        lines.append(f"    fork #{length:g} {reset} = 1'b1; join_none")
    lines.append(f"    #{max(RESET_NS.values()):g};")
    lines.append(f"    repeat ({int(WATCH_NS / CLOCK_NS['clk'])}) begin")
    lines.append("      @(negedge clk);")
    for slot, (label, signal) in enumerate(watched):
        lines.append(f"      if ($isunknown({signal})) begin")
        lines.append(f"        if (unknown[{slot}] == 0) first[{slot}] = $realtime;")
        lines.append(f"        unknown[{slot}]++;")
        lines.append("      end")
    lines.append("    end")
    for slot, (label, signal) in enumerate(watched):
        lines.append(f'    $display("RESET {label} %0d %0.1f %b", unknown[{slot}], unknown[{slot}] ? first[{slot}] : 0.0, {signal});')
    lines += ["    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))
    return watched


def main():
    parser = argparse.ArgumentParser(description="Reset a routed netlist from all-X and look for unknown control outputs.")
    parser.add_argument("--level", default="ofi_top")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--partition", action="append", default=[], type=Path, help="a partition's routed netlist")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a bench top and a log")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    label = f"reset {arguments.level}"
    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        paths = [arguments.netlist] + arguments.partition
        for path in paths:
            if not path.is_file():
                raise gatesim.CannotRun(f"no netlist {path}")
        modules, _ = netlist.read(paths)
        if arguments.level not in modules:
            raise gatesim.CannotRun(f"{arguments.netlist} has no module {arguments.level}")
        files = gatesim.library(modules, arguments.out) + paths
        watched = bench(modules[arguments.level], modules, arguments.out / "reset_bench.sv")
        files.append(arguments.out / "reset_bench.sv")
        log = gatesim.run(arguments.simulator, files, "reset_bench", arguments.out / "reset.log", arguments.timeout)
    except (gatesim.CannotRun, OSError, ValueError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 1

    results = {match[1]: (int(match[2]), float(match[3]), match[4]) for match in re.finditer(r"RESET (\S+) (\d+) ([\d.]+) (\S+)", log)}
    failed = 0
    window = f"{max(RESET_NS.values()):g} to {max(RESET_NS.values()) + WATCH_NS:g} ns"
    for name, _ in watched:
        if name not in results:
            print(f"FAIL {name}: the bench printed nothing")
            failed += 1
        elif results[name][0]:
            count, first, last = results[name]
            print(f"FAIL {name}: unknown at {count} clk edges from {first:.1f} ns on, {last} at the end")
            failed += 1
        else:
            print(f"PASS {name}: known from {window}, {results[name][2]} at the end")
    resets = ", ".join(f"{reset} low for {length:g} ns" for reset, length in RESET_NS.items())
    print(f"{'FAIL' if failed else 'PASS'} {label}: {len(watched) - failed} of {len(watched)} control outputs known after "
          f"{resets}, from all-X")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
