#!/usr/bin/env python3
"""Find the registers whose next state a patch changes, and write their fan-in
cones from the patched netlist as edits for the routed database.

Both synthesised netlists are simulated with the same random values on every
cone boundary (ports, register and partition outputs). An endpoint whose
value differs between them is changed. Names of registers and partition pins
match between the netlists; gate and net names don't, so the cones are given
by the names of their boundary pins.
"""

import argparse
import collections
import gzip
import hashlib
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
ROUNDS = 8


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty: pin directions, output functions, sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            pins = {}
            pin_starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            cells[match.group(1)] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {text!r} names {sorted(unknown)}")
    code = compile(expression, text, "eval")
    return lambda values: eval(code, {"MASK": MASK}, values) & MASK


# gate-level Verilog, flat
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S))
        self.position = 0
        self.tokens = tokens
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise ValueError(f"expected {value!r}, read {token!r} at token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        self.expect("module")
        self.module = self.name(self.next())
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                raise ValueError("assign statements are not expected in a mapped netlist")
            else:
                self.instance(self.name(token))

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.name(self.next())
            if width:
                self.vectors[name] = width
            if kind != "wire":
                self.ports[name] = kind
            token = self.next()
            if token == ";":
                return

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.next()
                    return bits
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.next()
        if token == ")":
            self.position -= 1
            return []
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        name = self.name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits_of(name)

    def instance(self, cell):
        name = self.name(self.next())
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise ValueError(f"named connections only, read {token!r} in {name}")
            pin = self.name(self.next())
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))


class Design:
    """Connectivity of a netlist, with every pin bit named INSTANCE/PIN[BIT]."""

    def __init__(self, netlist, cells, holds):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.gates = {}
        self.leaves = {}
        self.endpoints = {}
        undecided = []
        for cell, name, pins in netlist.instances:
            library = cells.get(cell)
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if library is None:
                        undecided.append((name, pin_bit, net))
                        continue
                    direction = library["pins"].get(pin, (None, None))[0]
                    if direction == "output":
                        self.drive(net, (name, pin_bit))
                    elif direction == "input":
                        self.loads[net].append((name, pin_bit))
                    else:
                        raise ValueError(f"{cell} has no direction for pin {pin}")
            if library is not None and not library["sequential"]:
                outputs = {pin: function for pin, (direction, function) in library["pins"].items()
                           if direction == "output"}
                if outputs and None not in outputs.values():
                    inputs = [pin for pin, (direction, _) in library["pins"].items() if direction == "input"]
                    functions = {pin: compile_function(function, inputs) for pin, function in outputs.items()}
                    self.gates[name] = (cell, pins, functions)
        for port, kind in netlist.ports.items():
            for bit in netlist.bits_of(port):
                if kind == "input":
                    self.drive(bit, ("", bit))
                else:
                    self.loads[bit].append(("", bit))
        # partition pins: an output drives a net that nothing else drives
        for name, pin_bit, net in undecided:
            if net in self.drivers or net.startswith("1'b"):
                self.loads[net].append((name, pin_bit))
            else:
                self.drive(net, (name, pin_bit))
        for net, (name, pin_bit) in self.drivers.items():
            if name not in self.gates:
                self.leaves[net] = f"{name}/{pin_bit}" if name else pin_bit
        for net, loads in self.loads.items():
            for name, pin_bit in loads:
                if name not in self.gates:
                    self.endpoints[f"{name}/{pin_bit}" if name else pin_bit] = net
        self.holds = holds
        self.inputs = signature

    def drive(self, net, driver):
        if net in self.drivers:
            raise ValueError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def value(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                memo[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            leaf = self.leaves.get(current)
            if leaf is not None:
                memo[current] = (MASK if self.holds[leaf] else 0) if leaf in self.holds else self.inputs(leaf)
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                raise ValueError(f"net {current} has no driver")
            cell, pins, functions = self.gates[driver[0]]
            pending = [bits[0] for pin, bits in pins.items() if pin not in functions and bits[0] not in memo]
            if pending:
                if len(stack) > 100000:
                    raise ValueError("combinational loop")
                stack.extend(pending)
                continue
            memo[current] = functions[driver[1]]({pin: memo[bits[0]] for pin, bits in pins.items()
                                                  if pin not in functions})
            stack.pop()
        return memo[net]

    def shape(self, net, memo):
        """A hash of the cone's structure, with its boundary by name."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("1'b") or current in self.leaves:
                memo[current] = hashlib.sha256(self.leaves.get(current, current).encode()).hexdigest()
                stack.pop()
                continue
            name, output = self.drivers[current]
            cell, pins, functions = self.gates[name]
            pending = [bits[0] for pin, bits in pins.items() if pin not in functions and bits[0] not in memo]
            if pending:
                stack.extend(pending)
                continue
            text = " ".join([cell, output] + [f"{pin}={memo[bits[0]]}" for pin, bits in sorted(pins.items())
                                               if pin not in functions])
            memo[current] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def support(self, net):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            if current in self.leaves:
                leaves.add(self.leaves[current])
                continue
            name, _ = self.drivers[current]
            cell, pins, functions = self.gates[name]
            stack.extend(bits[0] for pin, bits in pins.items() if pin not in functions)
        return leaves

    def cone(self, net):
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if current in seen or current.startswith("1'b") or current in self.leaves or driver is None:
                continue
            seen.add(current)
            name = driver[0]
            gates.append(name)
            cell, pins, functions = self.gates[name]
            stack.extend(bits[0] for pin, bits in pins.items() if pin not in functions)
        return gates


def signature(name):
    return int.from_bytes(hashlib.shake_256(name.encode()).digest(WIDTH // 8), "little")


def exhaustive(leaves):
    """Truth-table columns over every value of the given leaves."""
    order = sorted(leaves)
    size = 1 << len(order)
    columns = {}
    for index, leaf in enumerate(order):
        period = 1 << index
        pattern = ((1 << period) - 1) << period
        length = 2 * period
        while length < size:
            pattern |= pattern << length
            length *= 2
        columns[leaf] = pattern
    return columns, (1 << size) - 1


def compare(released, patched, endpoint, limit):
    """'same', 'differs' or 'random': the last when the cone was too wide to enumerate."""
    global MASK
    released_net = released.endpoints[endpoint]
    patched_net = patched.endpoints[endpoint]
    if released.shape(released_net, released.shapes) == patched.shape(patched_net, patched.shapes):
        return "same"
    leaves = released.support(released_net) | patched.support(patched_net)
    if len(leaves) <= limit:
        columns, mask = exhaustive(leaves)
        saved = MASK
        MASK = mask
        try:
            for design in (released, patched):
                design.inputs = lambda leaf: columns[leaf]
            result = released.value(released_net, {}) == patched.value(patched_net, {})
        finally:
            MASK = saved
            for design in (released, patched):
                design.inputs = signature
        return "same" if result else "differs"
    # random values, each round's net values kept for the next endpoint
    for seed in range(ROUNDS):
        bias = seed % 4
        def draw(leaf, seed=seed, bias=bias):
            value = signature(f"{seed}:{leaf}")
            for round in range(bias):
                value &= signature(f"{seed}:{round}:{leaf}")
            return value
        for design in (released, patched):
            design.inputs = draw
        try:
            if released.value(released_net, released.rounds[seed]) != patched.value(patched_net, patched.rounds[seed]):
                return "differs"
        finally:
            for design in (released, patched):
                design.inputs = signature
    return "random"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="the release's synthesised netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 for both netlists")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--exhaustive", type=int, default=20,
                        help="cones of at most this many boundary bits are compared over every value")
    parser.add_argument("--edits", required=True, help="Tcl file of edits for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    holds = {}
    for hold in args.hold:
        port, value = hold.split("=")
        holds[port] = value == "1"
    released = Design(Netlist(args.released), cells, holds)
    patched = Design(Netlist(args.patched), cells, holds)

    released.shapes = {}
    patched.shapes = {}
    released.rounds = [{} for _ in range(ROUNDS)]
    patched.rounds = [{} for _ in range(ROUNDS)]
    changed = []
    unproved = []
    only_released = sorted(set(released.endpoints) - set(patched.endpoints))
    only_patched = sorted(set(patched.endpoints) - set(released.endpoints))
    for endpoint in sorted(set(released.endpoints) & set(patched.endpoints)):
        verdict = compare(released, patched, endpoint, args.exhaustive)
        if verdict == "differs":
            changed.append(endpoint)
        elif verdict == "random":
            unproved.append(endpoint)
    leaves_only_patched = sorted(set(patched.leaves.values()) - set(released.leaves.values()))

    lines = [f"endpoints compared {len(set(released.endpoints) & set(patched.endpoints))}",
             f"endpoints changed {len(changed)}"]
    for endpoint in changed:
        lines.append(f"changed {endpoint}")
    for endpoint in only_released:
        lines.append(f"only_released {endpoint}")
    for endpoint in only_patched:
        lines.append(f"only_patched {endpoint}")
    for leaf in leaves_only_patched:
        lines.append(f"new_boundary {leaf}")
    lines.append(f"endpoints_random {len(unproved)}")
    for endpoint in unproved:
        lines.append(f"random {endpoint}")

    # cones of the changed endpoints in the patched netlist, shared gates once
    gates = []
    for endpoint in changed:
        for gate in patched.cone(patched.endpoints[endpoint]):
            if gate not in gates:
                gates.append(gate)
    new_nets = {}
    for gate in gates:
        cell, pins, functions = patched.gates[gate]
        for output in functions:
            if output in pins:
                new_nets[pins[output][0]] = f"{args.prefix}net_{len(new_nets)}"

    def reference(net):
        if net in new_nets:
            return f"new {new_nets[net]}"
        if net.startswith("1'b"):
            raise ValueError(f"constant {net} at a copied gate; the synthesis is expected to use tie cells")
        leaf = patched.leaves[net]
        if "/" in leaf:
            instance, pin = leaf.split("/", 1)
            return f"pin {tcl_word(instance)} {tcl_word(pin)}"
        return f"port {tcl_word(leaf)}"

    masters = collections.Counter()
    edit_lines = ["# generated by eco/cones.py: the changed endpoints and the cells of their cones",
                  "set eco_cells {"]
    for index, gate in enumerate(gates):
        cell, pins, functions = patched.gates[gate]
        masters[cell] += 1
        connections = " ".join(f"{{{pin} {reference(bits[0])}}}" for pin, bits in pins.items())
        edit_lines.append(f"  {{{args.prefix}{index} {cell} {{{connections}}}}}")
    edit_lines.append("}")
    edit_lines.append("set eco_endpoints {")
    for endpoint in changed:
        instance, pin = endpoint.split("/", 1) if "/" in endpoint else ("", endpoint)
        if not instance:
            raise ValueError(f"changed output port {endpoint}: the edits cover register and partition pins only")
        edit_lines.append(f"  {{{tcl_word(instance)} {tcl_word(pin)} {{{reference(patched.endpoints[endpoint])}}}}}")
    edit_lines.append("}")

    boundary = set()
    released_gates = set()
    for endpoint in changed:
        boundary |= patched.support(patched.endpoints[endpoint])
        released_gates.update(released.cone(released.endpoints[endpoint]))
    lines.append(f"cone_cells {len(gates)}")
    lines.append(f"cone_boundary {len(boundary)}")
    lines.append(f"released_cone_cells {len(released_gates)}")
    for cell, count in sorted(masters.items()):
        lines.append(f"cone_master {cell} {count}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edit_lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not changed:
        print("FAIL cones: no endpoint differs between the netlists")
        return 1
    # registers that the patched synthesis drops as unread stay in the layout
    if only_patched or leaves_only_patched:
        print("FAIL cones: the patched netlist has registers, partition pins or ports that the released one lacks")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
