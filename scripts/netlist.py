import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins  # pin: expression tokens
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (name, direction, msb, lsb) in declaration order
        self.wires = {}  # name: (msb, lsb)
        self.instances = {}
        self.assigns = []  # (left tokens, right tokens)

    def port(self, name):
        return next((port for port in self.ports if port[0] == name), None)

    def width(self, name):
        declared = self.port(name)
        if declared:
            return abs(declared[2] - declared[3]) + 1 if declared[2] is not None else 1
        msb, lsb = self.wires.get(name, (None, None))
        return abs(msb - lsb) + 1 if msb is not None else 1

    def bits(self, name):
        declared = self.port(name)
        msb, lsb = (declared[2], declared[3]) if declared else self.wires.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(name):
    """A name without its escape, so that an escaped name and a plain one compare equal."""
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    else:
        radix = {"h": 16, "o": 8, "d": 10}[base]
        if any(char in "xXzZ?" for char in digits):
            bits = "x" * width
        else:
            bits = bin(int(digits, radix))[2:]
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def expand(module, tokens):
    """The bit nets of an expression, most significant first."""
    bits, index = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            bits += constant_bits(token)
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inner = tokens[index + 2:close]
            if ":" in inner:
                split = inner.index(":")
                msb, lsb = int("".join(inner[:split])), int("".join(inner[split + 1:]))
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(f"{name}[{''.join(inner)}]")
            index = close + 1
            continue
        bits += [plain(bit) for bit in module.bits(token)] if module else [name]
        index += 1
    return bits


def range_of(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        inner = tokens[index + 1:close]
        split = inner.index(":")
        return int("".join(inner[:split])), int("".join(inner[split + 1:])), close + 1
    return None, None, index


class ParseError(ValueError):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def parse(text, strict=False):
    """Modules of a netlist. With strict, text that is no known statement is an error."""
    modules, last = {}, 0
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        if strict and tokens_of(text[last:match.start()]):
            raise ParseError(f"line {line_of(text, last)}: text outside a module")
        last = match.end()
        body_start = match.start(1)
        module = None
        statement_end = 0
        for statement in re.finditer(r"[^;]*;", match[1], re.S):
            statement_end = statement.end()
            words = tokens_of(statement[0])
            if not words:
                continue
            span = (body_start + statement.start(), body_start + statement.end())
            first = span[0] + len(statement[0]) - len(statement[0].lstrip())
            head = words[0]
            if module is None:
                module = Module(plain(words[0]))
                modules[module.name] = module
                continue
            if head in DIRECTIONS or head == "wire":
                index = 1
                while index < len(words) and words[index] in ("wire", "reg", "logic", "signed"):
                    index += 1
                msb, lsb, index = range_of(words, index)
                for name in words[index:]:
                    if name in (",", ";"):
                        continue
                    if head == "wire":
                        module.wires[plain(name)] = (msb, lsb)
                    else:
                        module.ports.append((plain(name), head, msb, lsb))
                continue
            if head == "assign":
                equal = words.index("=")
                module.assigns.append((words[1:equal], words[equal + 1:-1]))
                continue
            if head in ("supply0", "supply1", "tri", "reg"):
                continue
            if len(words) > 3 and words[2] == "(":
                pins, index = {}, 3
                while index < len(words) and words[index] == ".":
                    pin = plain(words[index + 1])
                    depth, start = 0, index + 2
                    for end in range(start, len(words)):
                        depth += words[end] == "("
                        depth -= words[end] == ")"
                        if depth == 0:
                            break
                    pins[pin] = words[start + 1:end]
                    index = end + 1
                    if index < len(words) and words[index] == ",":
                        index += 1
                if strict and words[index:] != [")", ";"]:
                    raise ParseError(f"line {line_of(text, first)}: cannot read the pins of {plain(words[1])}")
                module.instances[plain(words[1])] = Instance(words[0], plain(words[1]), pins, span)
                continue
            if strict:
                raise ParseError(f"line {line_of(text, first)}: cannot parse '{' '.join(words[:6])}'")
        if strict and tokens_of(match[1][statement_end:]):
            raise ParseError(f"line {line_of(text, body_start + statement_end)}: unterminated statement")
    if strict and tokens_of(text[last:]):
        raise ParseError(f"line {line_of(text, last)}: text outside a module")
    return modules


def read(paths, strict=False):
    modules, texts = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, module in parse(text, strict).items():
            module.path = str(path)
            modules[name] = module
        texts[str(path)] = text
    return modules, texts


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name + " "


def instance_text(instance):
    pins = ",\n    ".join(f".{pin}({' '.join(escaped_tokens(tokens))})" for pin, tokens in instance.pins.items())
    return f" {instance.cell} {escaped(instance.name)} ({pins});"


def escaped_tokens(tokens):
    return [token + " " if token.startswith("\\") else token for token in tokens]


def rewrite(text, edits):
    """The text with each (span, new text) put in, from the end so that spans stay valid."""
    for (start, end), new in sorted(edits, key=lambda edit: edit[0][0], reverse=True):
        text = text[:start] + "\n" + new + text[end:]
    return text
