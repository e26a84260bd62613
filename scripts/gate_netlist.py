"""Reader of a flat gate-level Verilog netlist."""

import gzip
import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)
KEYWORDS = ("module", "endmodule", "assign", "input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


def clean(name):
    """Drop the escape of an escaped identifier."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_bits(expression):
    """Split one connection into bit nets, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in split_bits(part)]
    return [clean(expression)] if expression else []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = []
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, one flat module expected")
        self.module = clean(modules[0])
        header_end = text.index(";", text.index("module")) + 1
        for statement in text[header_end:].split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                match = DECLARATION.match(statement)
                width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                for name in match.group(5).split(","):
                    self.ports[clean(name)] = (word, width)
                continue
            if word in KEYWORDS:
                if word == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    self.assigns.append((clean(left), clean(right)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"{path}: statement not read: {statement[:100]}")
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                pins[pin] = split_bits(expression)
            if body.strip() and not pins:
                raise NetlistError(f"{path}: connections of {name} not read")
            self.instances[name] = (master, pins)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
