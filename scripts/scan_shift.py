#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

import gatesim
import netlist

PERIOD_NS = 10
EXTRA_CYCLES = 128
CLOCKS = ("clk", "pclk")
RESETS = ("rst_n", "presetn")


class Chain:
    def __init__(self, index, length, inversions, flops):
        self.index = index
        self.length = length
        self.inversions = inversions
        self.flops = flops


def read_chains(path):
    """A level's scan_chains.txt: a line a chain with its index, length, inversion count and flops from scan_in on."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or not all(re.fullmatch(r"\d+", word) for word in words[:3]):
            raise ValueError(f"{path}:{number}: no chain, length and inversion count")
        chain = Chain(int(words[0]), int(words[1]), int(words[2]), words[3:])
        if chain.flops and len(chain.flops) != chain.length:
            raise ValueError(f"{path}: chain {chain.index} gives length {chain.length} and lists {len(chain.flops)} flops")
        chains[chain.index] = chain
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def route_of(chain):
    """The partition instances that a chain of the top passes, in order."""
    found = []
    for flop in chain.flops:
        if "/" in flop and flop.split("/")[0] not in found:
            found.append(flop.split("/")[0])
    return found


def bench(module, expected, cycles, patterns, path):
    ports = gatesim.port_list(module)
    names = {name for name, *_ in ports}
    for needed in ("scan_en", "scan_in", "scan_out"):
        if needed not in names:
            raise gatesim.CannotRun(f"{module.name} has no port {needed}")
    chains = sorted(expected)
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    for name, direction, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{len(chains)}];")
    lines.append(f"  logic [{cycles - 1}:0] seen [{len(chains)}];")
    lines.append("")
    lines.append(f"  {module.name} dut (" + ", ".join(f".{name}({name})" for name, *_ in ports) + ");")
    lines.append("")
    for clock in CLOCKS:
        if clock in names:
            lines.append(f"  initial {clock} = 1'b0;")
            lines.append(f"  always #{PERIOD_NS / 2:g} {clock} = ~{clock};")
    lines += ["", "  initial begin"]
    for slot, chain in enumerate(chains):
        lines.append(f"    pattern[{slot}] = {cycles}'h{patterns[chain]:x};")
    for name, direction, width in ports:
        if direction != "input" or name in CLOCKS or name == "scan_in":
            continue
        value = "'1" if name in RESETS or name == "scan_en" else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_in = '0;")
    lines += [f"    scan_in[{chain}] = pattern[{slot}][0];" for slot, chain in enumerate(chains)]
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge clk);")
    for slot, chain in enumerate(chains):
        lines.append(f"      seen[{slot}][cycle] = scan_out[{chain}];")
        lines.append(f"      scan_in[{chain}] = cycle + 1 < {cycles} ? pattern[{slot}][cycle + 1] : 1'b0;")
    lines.append("    end")
    for slot, chain in enumerate(chains):
        lines.append(f'    $display("SCAN chain {chain} %b", seen[{slot}]);')
    lines += ["    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def measure(pattern, seen, cycles):
    """Length and parity under which the chain's output repeats its input, or None."""
    def fits(length, parity):
        return all(seen[cycle] == str(((pattern >> (cycle - length + 1)) & 1) ^ parity) for cycle in range(length - 1, cycles))
    for length in range(1, cycles - EXTRA_CYCLES // 2):
        for parity in (0, 1):
            if fits(length, parity):
                return length, parity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--partition", action="append", default=[], type=Path, help="a partition's routed netlist, for the top")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, a bench top and a log")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    label = f"scan shift {arguments.level}"
    try:
        arguments.out.mkdir(parents=True, exist_ok=True)
        paths = [arguments.netlist] + arguments.partition
        for path in paths:
            if not path.is_file():
                raise gatesim.CannotRun(f"no netlist {path}")
        modules, _ = netlist.read(paths)
        if arguments.level not in modules:
            raise gatesim.CannotRun(f"{arguments.netlist} has no module {arguments.level}")
        expected = {index: (chain.length, chain.inversions % 2, route_of(chain)) for index, chain in read_chains(arguments.chains).items()}

        cycles = max(length for length, *_ in expected.values()) + EXTRA_CYCLES
        draw = random.Random(f"{arguments.level} scan")
        patterns = {chain: draw.getrandbits(cycles) for chain in expected}
        files = gatesim.library(modules, arguments.out)
        files += paths
        bench(modules[arguments.level], expected, cycles, patterns, arguments.out / "scan_bench.sv")
        files.append(arguments.out / "scan_bench.sv")
        log = gatesim.run(arguments.simulator, files, "scan_bench", arguments.out / "scan.log", arguments.timeout)
    except (gatesim.CannotRun, OSError, ValueError) as error:
        print(f"FAIL {label}: cannot run: {error}")
        return 1

    seen = {int(match[1]): match[2][::-1] for match in re.finditer(r"SCAN chain (\d+) ([01xXzZ]+)", log)}
    failed = 0
    for chain, (length, parity, passes) in sorted(expected.items()):
        route = f" through {', '.join(passes)}" if passes else ""
        if chain not in seen or len(seen[chain]) != cycles:
            print(f"FAIL chain {chain}: the bench printed no output")
            failed += 1
            continue
        found = measure(patterns[chain], seen[chain].lower(), cycles)
        listed = f"{length} flops, {'inverting' if parity else 'not inverting'}"
        if found == (length, parity):
            print(f"PASS chain {chain}: the pattern comes out after {length} cycles{route}, {'inverted' if parity else 'not inverted'}")
            continue
        failed += 1
        if found is None:
            unknown = seen[chain].count("x") + seen[chain].count("z")
            print(f"FAIL chain {chain}: the output never repeats the input ({unknown} of {cycles} samples unknown); listed {listed}{route}")
        else:
            print(f"FAIL chain {chain}: the pattern comes out after {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}; "
                  f"listed {listed}{route}")
    print(f"{'FAIL' if failed else 'PASS'} {label}: {len(expected) - failed} of {len(expected)} chains shift at {1000 // PERIOD_NS} MHz")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan shift: the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
