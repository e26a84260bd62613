#!/usr/bin/env python3
# Untouched wiring check of a metal-only ECO

import argparse
import bisect
import linecache
import os
import re
import sys
import tomllib
import time
from collections import defaultdict

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "SOURCE", "NONDEFAULTRULE", "PATTERN", "WEIGHT", "ESTCAP", "ORIGINAL", "FREQUENCY", "VOLTAGE"}
QUOTED_WORD = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
LEF_WORD = re.compile(r'"[^"]*"|#[^\n]*|\S+')
COMPONENT_LINE = re.compile(r"\S+(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (?:N|S|E|W|FN|FS|FE|FW)")
START = time.monotonic()
REPORT = []


class ParseError(Exception):
    pass


def emit(text):
    REPORT.append(text)
    print(text, flush=True)


def say(text):
    emit(f"eco wiring: {text}")


def elapsed():
    return f"{time.monotonic() - START:.1f} s"


# Statements of a DEF file

class Statement:
    __slots__ = ("path", "tokens", "marks", "lines")

    def __init__(self, path, tokens, marks, lines):
        self.path, self.tokens, self.marks, self.lines = path, tokens, marks, lines

    def fail(self, index, message):
        index = max(0, min(index, len(self.tokens) - 1))
        number = self.lines[bisect.bisect_right(self.marks, index) - 1]
        text = linecache.getline(self.path, number).strip()
        raise ParseError(f"{self.path}:{number}: {message}: {text[:200]}")


def split_words(line):
    if '"' in line:
        words = QUOTED_WORD.findall(line)
    else:
        words = line.split()
    for position, word in enumerate(words):
        if word.startswith("#"):
            return words[:position]
    return words


# Split a DEF into statements that end in ';', with END lines on their own
def statements(path):
    tokens, marks, lines = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = split_words(line) if ("#" in line or '"' in line) else line.split()
            if not words:
                continue
            if not tokens and words[-1] == ";" and words[0] != "END" and words.count(";") == 1:
                yield Statement(path, words, [0], [number])
                continue
            if tokens and ";" not in words:
                marks.append(len(tokens))
                lines.append(number)
                tokens.extend(words)
                continue
            position = 0
            while position < len(words):
                if not tokens and words[position] == "END":
                    yield Statement(path, words[position:position + 2], [0], [number])
                    position += 2
                    continue
                if not tokens and words[position] == "PROPERTYDEFINITIONS":
                    yield Statement(path, words[position:position + 1], [0], [number])
                    position += 1
                    continue
                if not tokens or position == 0:
                    marks.append(len(tokens))
                    lines.append(number)
                try:
                    end = words.index(";", position)
                except ValueError:
                    tokens.extend(words[position:])
                    break
                tokens.extend(words[position:end + 1])
                yield Statement(path, tokens, marks, lines)
                tokens, marks, lines = [], [], []
                position = end + 1
    if tokens:
        Statement(path, tokens, marks, lines).fail(0, "file ends inside a statement")


# Token stream of a LEF file, for its nested blocks
class LefTokens:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
        self.words = []
        self.numbers = []
        for match in LEF_WORD.finditer(text):
            word = match.group(0)
            if word.startswith("#"):
                continue
            self.words.append(word)
            self.numbers.append(bisect.bisect_right(line_starts, match.start()))
        self.position = 0

    def fail(self, message):
        index = min(self.position, len(self.words) - 1)
        number = self.numbers[index]
        text = linecache.getline(self.path, number).strip()
        raise ParseError(f"{self.path}:{number}: {message}: {text[:200]}")

    def next(self):
        if self.position >= len(self.words):
            self.fail("file ends early")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def statement(self):
        start = self.position
        while self.next() != ";":
            pass
        return self.words[start:self.position - 1]

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.peek() == name:
                self.position += 1
                return


# Technology LEF: layers in order, default widths and fixed vias

class Via:
    def __init__(self, name, layers, shapes=None, problem=None):
        self.name = name
        self.layers = layers
        self.shapes = shapes
        self.problem = problem
        self.signature = None

    def other_layer(self, layer, routing):
        metals = [name for name in self.layers if name in routing]
        if layer not in metals or len(metals) != 2:
            return None
        return metals[1] if metals[0] == layer else metals[0]


class Technology:
    def __init__(self, path, units):
        self.order = []
        self.kind = {}
        self.width = {}
        self.direction = {}
        self.vias = {}
        self.units = units
        tokens = LefTokens(path)
        while tokens.peek() is not None:
            word = tokens.next()
            if word == "LAYER":
                self.read_layer(tokens)
            elif word == "VIA":
                self.read_via(tokens)
            elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY", "NOISETABLE", "CORRECTIONTABLE"):
                tokens.skip_block(tokens.next())
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP"):
                tokens.skip_block(word)
            elif word == "END":
                if tokens.next() == "LIBRARY":
                    break
            elif word == "BEGINEXT":
                tokens.skip_block("ENDEXT")
            else:
                tokens.position -= 1
                tokens.statement()
        self.routing = {name for name in self.order if self.kind[name] == "ROUTING"}
        self.index = {name: position for position, name in enumerate(self.order)}
        for name in self.routing:
            if name not in self.width:
                raise ParseError(f"{path}: routing layer {name} has no WIDTH")

    def read_layer(self, tokens):
        name = tokens.next()
        while True:
            if tokens.peek() == "END":
                tokens.next()
                if tokens.next() != name:
                    tokens.fail(f"layer {name} closes with another name")
                break
            words = tokens.statement()
            if not words:
                continue
            if words[0] == "TYPE":
                self.kind[name] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and name not in self.width:
                self.width[name] = round(float(words[1]) * self.units)
            elif words[0] == "DIRECTION":
                self.direction[name] = words[1]
        if self.kind.get(name) in ("ROUTING", "CUT"):
            self.order.append(name)

    def read_via(self, tokens):
        name = tokens.next()
        if tokens.peek() and tokens.peek().upper() == "DEFAULT":
            tokens.next()
        layers, shapes, layer, problem = [], [], None, None
        while True:
            if tokens.peek() == "END":
                tokens.next()
                if tokens.next() != name:
                    tokens.fail(f"via {name} closes with another name")
                break
            words = tokens.statement()
            if words[0] == "LAYER":
                layer = words[1]
                layers.append(layer)
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                x1, y1, x2, y2 = (round(value * self.units * 2) for value in values)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIARULE"):
                problem = f"via {name} uses {words[0]}, which this check does not expand"
        self.vias[name] = Via(name, layers, shapes, problem)


# Cell LEFs: M1 pin shapes of each macro

class Macro:
    def __init__(self, name):
        self.name = name
        self.origin = (0, 0)
        self.size = None
        self.pins = defaultdict(list)
        self.problems = {}


def read_cells(paths, units):
    macros = {}
    for path in paths:
        tokens = LefTokens(path)
        while tokens.peek() is not None:
            word = tokens.next()
            if word == "MACRO":
                macro = read_macro(tokens, units)
                macros[macro.name] = macro
            elif word in ("SITE", "VIA", "VIARULE", "LAYER", "NONDEFAULTRULE", "ARRAY"):
                tokens.skip_block(tokens.next())
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                tokens.skip_block(word)
            elif word == "BEGINEXT":
                tokens.skip_block("ENDEXT")
            elif word == "END":
                if tokens.next() == "LIBRARY":
                    break
            else:
                tokens.position -= 1
                tokens.statement()
    return macros


def read_macro(tokens, units):
    macro = Macro(tokens.next())
    while True:
        word = tokens.next()
        if word == "END" and tokens.peek() == macro.name:
            tokens.next()
            return macro
        if word == "PIN":
            read_pin(tokens, macro, units)
        elif word == "OBS":
            read_port(tokens, None, units)
        elif word == "ORIGIN":
            words = tokens.statement()
            macro.origin = (round(float(words[0]) * units), round(float(words[1]) * units))
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"macro {macro.name} has a SIZE that is not read")
            macro.size = (round(float(words[0]) * units), round(float(words[2]) * units))
        elif word == "END":
            tokens.fail(f"macro {macro.name} closes with another name")
        else:
            tokens.position -= 1
            tokens.statement()


def read_pin(tokens, macro, units):
    name = tokens.next()
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"pin {name} of {macro.name} closes with another name")
            return
        if word == "PORT":
            read_port(tokens, (macro, name), units)
        else:
            tokens.position -= 1
            tokens.statement()


def read_port(tokens, owner, units):
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.next()
            return
        words = tokens.statement()
        if not words or owner is None:
            continue
        macro, pin = owner
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) not in (4, 5):
                tokens.fail("pin RECT not read")
            x1, y1, x2, y2 = (round(float(value) * units) for value in values[-4:])
            macro.pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words[0] in ("POLYGON", "VIA"):
            macro.problems[pin] = f"pin {pin} of {macro.name} has a {words[0]}, which this check does not read"


# DEF reading

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.diearea = None
        self.rows = {}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.specials = {}
        self.counts = {}


class Signatures:
    """Geometric identity of vias across both files."""

    def __init__(self):
        self.ids = {}
        self.names = []

    def of(self, via):
        if via.signature is None:
            key = ("shapes", tuple(sorted(via.shapes))) if via.problem is None else ("text", via.name, via.problem)
            if key not in self.ids:
                self.ids[key] = len(self.names)
                self.names.append(via.name)
            via.signature = self.ids[key]
        return via.signature


def integer(statement, index):
    try:
        return int(statement.tokens[index])
    except ValueError:
        statement.fail(index, f"expected an integer, found {statement.tokens[index]}")


def read_def_via(statement, tech):
    tokens = statement.tokens
    name = tokens[1]
    fields = {}
    rects = []
    position = 2
    try:
        while tokens[position] == "+":
            key = tokens[position + 1]
            if key == "RECT":
                layer = tokens[position + 2]
                position += 3
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    position += 3
                values = [integer(statement, position + offset) for offset in (1, 2, 5, 6)]
                if tokens[position] != "(" or tokens[position + 4] != "(":
                    statement.fail(position, "via RECT not read")
                x1, y1, x2, y2 = (value * 2 for value in values)
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                position += 8
            elif key in ("VIARULE", "PATTERN"):
                fields[key] = tokens[position + 2]
                position += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                fields[key] = (integer(statement, position + 2), integer(statement, position + 3))
                position += 4
            elif key == "LAYERS":
                fields[key] = tuple(tokens[position + 2:position + 5])
                position += 5
            elif key in ("ENCLOSURE", "OFFSET"):
                fields[key] = tuple(integer(statement, position + offset) for offset in range(2, 6))
                position += 6
            elif key == "POLYGON":
                fields[key] = True
                position += 3
                while tokens[position] not in ("+", ";"):
                    position += 1
            else:
                statement.fail(position, f"via field {key} not read")
        if tokens[position] != ";" or position != len(tokens) - 1:
            statement.fail(position, "via definition not read")
    except IndexError:
        statement.fail(len(tokens) - 1, "via definition ends early")

    if "POLYGON" in fields or "PATTERN" in fields:
        layers = [rect[0] for rect in rects] + list(fields.get("LAYERS", ()))
        return Via(name, sorted(set(layers), key=lambda layer: tech.index.get(layer, -1)), None,
                   f"via {name} uses POLYGON or PATTERN, which this check does not expand")
    if "VIARULE" not in fields:
        layers = sorted({rect[0] for rect in rects}, key=lambda layer: tech.index.get(layer, -1))
        return Via(name, layers, rects)

    # Expand a generated via: the cut array is centred on the origin and the metals enclose it
    for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if needed not in fields:
            statement.fail(1, f"generated via {name} has no {needed}")
    cut_width, cut_height = fields["CUTSIZE"]
    space_x, space_y = fields["CUTSPACING"]
    rows, columns = fields.get("ROWCOL", (1, 1))
    bottom, cut, top = fields["LAYERS"]
    bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
    offset_bottom_x, offset_bottom_y, offset_top_x, offset_top_y = fields.get("OFFSET", (0, 0, 0, 0))
    origin_x, origin_y = (2 * value for value in fields.get("ORIGIN", (0, 0)))
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    shapes = []
    for layer, enclose_x, enclose_y, offset_x, offset_y in ((bottom, bottom_x, bottom_y, offset_bottom_x, offset_bottom_y),
                                                          (top, top_x, top_y, offset_top_x, offset_top_y)):
        shapes.append((layer, origin_x + 2 * offset_x - array_width - 2 * enclose_x,
                       origin_y + 2 * offset_y - array_height - 2 * enclose_y,
                       origin_x + 2 * offset_x + array_width + 2 * enclose_x,
                       origin_y + 2 * offset_y + array_height + 2 * enclose_y))
    for row in range(rows):
        for column in range(columns):
            x = origin_x - array_width + 2 * column * (cut_width + space_x)
            y = origin_y - array_height + 2 * row * (cut_height + space_y)
            shapes.append((cut, x, y, x + 2 * cut_width, y + 2 * cut_height))
    return Via(name, [bottom, cut, top], shapes)


def read_rule(statement):
    tokens = statement.tokens
    layers = {}
    position = 2
    try:
        while tokens[position] == "+":
            key = tokens[position + 1]
            if key == "HARDSPACING":
                position += 2
            elif key == "LAYER":
                layer = tokens[position + 2]
                width = integer(statement, position + 4)
                if tokens[position + 3] != "WIDTH":
                    statement.fail(position, "rule layer without WIDTH")
                position += 5
                extension = None
                while tokens[position] in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                    if tokens[position] == "WIREEXT":
                        extension = integer(statement, position + 1)
                    position += 2
                layers[layer] = (width, extension)
            elif key in ("VIA", "VIARULE"):
                position += 3
            elif key == "MINCUTS":
                position += 4
            else:
                statement.fail(position, f"rule field {key} not read")
        if tokens[position] != ";":
            statement.fail(position, "rule not read")
    except IndexError:
        statement.fail(len(tokens) - 1, "rule ends early")
    return layers


def check_component(statement):
    text = " ".join(statement.tokens[2:-1])
    if COMPONENT_LINE.fullmatch(text):
        return text
    tokens = statement.tokens
    position = 3
    try:
        while tokens[position] == "+":
            key = tokens[position + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if tokens[position + 2] != "(" or tokens[position + 5] != ")" or tokens[position + 6] not in ORIENTS:
                    statement.fail(position, "component place not read")
                integer(statement, position + 3)
                integer(statement, position + 4)
                position += 7
            elif key == "UNPLACED":
                position += 2
            elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
                position += 3
            elif key == "HALO":
                position += 7 if tokens[position + 2] == "SOFT" else 6
            elif key == "ROUTEHALO":
                position += 5
            else:
                statement.fail(position, f"component field {key} not read")
        if tokens[position] != ";" or position != len(tokens) - 1:
            statement.fail(position, "component not read")
    except IndexError:
        statement.fail(len(tokens) - 1, "component ends early")
    return text


def read_connections(statement, position):
    tokens = statement.tokens
    connections = []
    while tokens[position] == "(":
        if tokens[position + 3] == ")":
            connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        elif tokens[position + 3:position + 6] == ["+", "SYNTHESIZED", ")"]:
            connections.append((tokens[position + 1], tokens[position + 2]))
            position += 6
        else:
            statement.fail(position, "connection not read")
    return tuple(sorted(connections)), position


def read_point(statement, position, x, y):
    """Return x, y, doubled extension or None, and the next position for ( x y [ext] )."""
    tokens = statement.tokens
    if tokens[position] != "(":
        statement.fail(position, "expected a point")
    word = tokens[position + 1]
    new_x = x if word == "*" else integer(statement, position + 1)
    word = tokens[position + 2]
    new_y = y if word == "*" else integer(statement, position + 2)
    if new_x is None or new_y is None:
        statement.fail(position, "first point of a path uses *")
    if tokens[position + 3] == ")":
        return new_x, new_y, None, position + 4
    extension = integer(statement, position + 3)
    if tokens[position + 4] != ")":
        statement.fail(position, "point not read")
    return new_x, new_y, 2 * extension, position + 5


class NetReader:
    """Parse regular nets into connections, attributes and a set of wiring elements.

    A wire is ('W', layer, width, style, mask, x1, y1, ext1, x2, y2, ext2) with its ends in order and
    extensions doubled, a via ('V', signature, x, y, orient, mask) and a patch ('R', layer, x1, y1, x2,
    y2, mask) in absolute units."""

    def __init__(self, tech, design, signatures):
        self.tech = tech
        self.design = design
        self.signatures = signatures
        self.widths = tech.width

    def read(self, statement):
        tokens = statement.tokens
        try:
            if tokens[0] != "-":
                statement.fail(0, "net does not start with -")
            name = tokens[1]
            connections, position = read_connections(statement, 2)
            attributes = {}
            elements = set()
            rule = None
            if "NONDEFAULTRULE" in tokens:
                rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            while tokens[position] == "+":
                key = tokens[position + 1]
                if key in WIRE_STATUS:
                    position = self.read_wiring(statement, position + 2, rule, elements)
                elif key in NET_ATTRIBUTES:
                    attributes[key] = tokens[position + 2]
                    position += 3
                elif key == "FIXEDBUMP":
                    attributes[key] = True
                    position += 2
                else:
                    statement.fail(position, f"net field {key} not read")
            if tokens[position] != ";" or position != len(tokens) - 1:
                statement.fail(position, "net not read")
        except IndexError:
            statement.fail(len(tokens) - 1, "net ends early")
        return name, connections, tuple(sorted(attributes.items())), frozenset(elements)

    def width_of(self, statement, position, layer, rule, taper_rule):
        if layer not in self.widths:
            statement.fail(position, f"{layer} is not a routing layer of the LEF")
        name = taper_rule if taper_rule is not None else rule
        if name is None:
            return self.widths[layer], self.widths[layer]
        if name not in self.design.rules:
            statement.fail(position, f"rule {name} is not defined")
        width, extension = self.design.rules[name].get(layer, (self.widths[layer], None))
        return width, width if extension is None else 2 * extension

    def read_wiring(self, statement, position, rule, elements):
        tokens = statement.tokens
        vias = self.design.vias
        lef_vias = self.tech.vias
        while True:
            layer = tokens[position]
            position += 1
            taper = None
            if tokens[position] == "TAPER":
                taper = "TAPER"
                position += 1
            elif tokens[position] == "TAPERRULE":
                taper = tokens[position + 1]
                position += 2
            path_rule = None if taper == "TAPER" else rule
            taper_rule = taper if taper not in (None, "TAPER") else None
            width, default_extension = self.width_of(statement, position - 1, layer, path_rule, taper_rule)
            style = 0
            if tokens[position] == "STYLE":
                style = integer(statement, position + 1)
                position += 2
            x, y, extension, position = read_point(statement, position, None, None)
            mask = 0
            while True:
                word = tokens[position]
                if word == "(":
                    new_x, new_y, new_extension, position = read_point(statement, position, x, y)
                    first = (x, y, default_extension if extension is None else extension)
                    second = (new_x, new_y, default_extension if new_extension is None else new_extension)
                    if second < first:
                        first, second = second, first
                    elements.add(("W", layer, width, style, mask) + first + second)
                    x, y, extension, mask = new_x, new_y, new_extension, 0
                elif word == "RECT":
                    if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                        statement.fail(position, "RECT not read")
                    x1, y1, x2, y2 = (integer(statement, position + offset) for offset in (2, 3, 4, 5))
                    elements.add(("R", layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2), mask))
                    position += 7
                    mask = 0
                elif word == "VIRTUAL":
                    x, y, extension, position = read_point(statement, position + 1, x, y)
                elif word == "MASK":
                    mask = tokens[position + 1]
                    position += 2
                elif word == "NEW":
                    position += 1
                    break
                elif word in ("+", ";"):
                    return position
                else:
                    via = vias.get(word) or lef_vias.get(word)
                    if via is None:
                        statement.fail(position, f"{word} is neither a via of the DEF nor of the LEF")
                    position += 1
                    orient = "N"
                    if tokens[position] in ORIENTS:
                        orient = tokens[position]
                        position += 1
                    elements.add(("V", self.signatures.of(via), x, y, orient, mask))
                    mask = 0
                    other = via.other_layer(layer, self.tech.routing)
                    if other is None:
                        statement.fail(position - 1, f"via {word} does not join {layer} to another metal")
                    layer = other
                    width, default_extension = self.width_of(statement, position - 1, layer, path_rule, taper_rule)
                    extension = None


def read_special(statement, signatures, design, tech):
    tokens = statement.tokens
    elements = set()
    attributes = {}
    try:
        name = tokens[1]
        connections, position = read_connections(statement, 2)
        while tokens[position] == "+":
            key = tokens[position + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position += 2
                shield = None
                if key == "SHIELD":
                    shield = tokens[position]
                    position += 1
                position = read_special_wiring(statement, position, shield, elements, signatures, design, tech)
            elif key in ("RECT", "POLYGON"):
                layer = tokens[position + 2]
                position += 3
                mask = 0
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    mask = tokens[position + 2]
                    position += 3
                points = []
                while tokens[position] == "(":
                    x, y, _, position = read_point(statement, position, None, None)
                    points.append((x, y))
                if key == "RECT" and len(points) != 2:
                    statement.fail(position, "special RECT not read")
                elements.add(("S" + key, layer, mask, tuple(points)))
            elif key == "VIA":
                via = design.vias.get(tokens[position + 2]) or tech.vias.get(tokens[position + 2])
                if via is None:
                    statement.fail(position + 2, "unknown via")
                position += 3
                orient = "N"
                if tokens[position] in ORIENTS:
                    orient = tokens[position]
                    position += 1
                while tokens[position] == "(":
                    x, y, _, position = read_point(statement, position, None, None)
                    elements.add(("SVIA", signatures.of(via), orient, x, y))
            elif key in NET_ATTRIBUTES:
                attributes[key] = tokens[position + 2]
                position += 3
            elif key == "FIXEDBUMP":
                attributes[key] = True
                position += 2
            else:
                statement.fail(position, f"special net field {key} not read")
        if tokens[position] != ";" or position != len(tokens) - 1:
            statement.fail(position, "special net not read")
    except IndexError:
        statement.fail(len(tokens) - 1, "special net ends early")
    return name, connections, tuple(sorted(attributes.items())), frozenset(elements)


def read_special_wiring(statement, position, shield, elements, signatures, design, tech):
    tokens = statement.tokens
    while True:
        layer = tokens[position]
        width = integer(statement, position + 1)
        position += 2
        shape, style, mask = None, None, 0
        while tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[position + 1] == "SHAPE":
                shape = tokens[position + 2]
            elif tokens[position + 1] == "STYLE":
                style = tokens[position + 2]
            else:
                mask = tokens[position + 2]
            position += 3
        x, y, extension, position = read_point(statement, position, None, None)
        while True:
            word = tokens[position]
            if word == "(":
                new_x, new_y, new_extension, position = read_point(statement, position, x, y)
                first, second = (x, y, extension or 0), (new_x, new_y, new_extension or 0)
                if second < first:
                    first, second = second, first
                elements.add(("SW", shield, layer, width, shape, style, mask) + first + second)
                x, y, extension, mask = new_x, new_y, new_extension, 0
            elif word == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif word == "NEW":
                position += 1
                break
            elif word in ("+", ";"):
                return position
            else:
                via = design.vias.get(word) or tech.vias.get(word)
                if via is None:
                    statement.fail(position, f"{word} is neither a via of the DEF nor of the LEF")
                position += 1
                orient = "N"
                if tokens[position] in ORIENTS:
                    orient = tokens[position]
                    position += 1
                array = None
                if tokens[position] == "DO":
                    if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        statement.fail(position, "via array not read")
                    array = tuple(integer(statement, position + offset) for offset in (1, 3, 5, 6))
                    position += 7
                elements.add(("SV", shield, layer, width, shape, style, mask, signatures.of(via), orient, x, y, array))
                mask = 0


def read_def(path, tech, signatures, on_net, label):
    """Read a DEF; nets go to on_net(name, connections, attributes, elements, statement)."""
    design = Design(path)
    section, expected, seen = None, 0, 0
    reader = NetReader(tech, design, signatures)
    section_starts = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
                      "GROUPS", "SCANCHAINS", "FILLS", "SLOTS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS",
                      "COMPONENTMASKSHIFT"}
    for statement in statements(path):
        tokens = statement.tokens
        first = tokens[0]
        if first == "END":
            if len(tokens) < 2:
                statement.fail(0, "END without a name")
            if tokens[1] == "DESIGN":
                break
            if tokens[1] != section:
                statement.fail(0, f"END {tokens[1]} inside section {section}")
            if expected is not None and seen != expected:
                statement.fail(0, f"section {section} declares {expected} entries and holds {seen}")
            design.counts[section] = seen
            section = None
            continue
        if first == "BEGINEXT":
            statement.fail(0, "extension blocks are not read")
        if section is None:
            if first in section_starts:
                section = first
                seen = 0
                expected = None
                if len(tokens) == 3 and tokens[2] == ";":
                    expected = integer(statement, 1)
                elif first != "PROPERTYDEFINITIONS":
                    statement.fail(0, f"section {first} header not read")
                if section == "NETS":
                    say(f"{label}: reading {expected} nets ({elapsed()})")
                continue
            if first == "UNITS":
                if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                    statement.fail(0, "UNITS not read")
                design.units = integer(statement, 3)
                if design.units != tech.units:
                    statement.fail(3, f"units of {design.units} per um differ from the {tech.units} this check runs at")
            elif first == "DIEAREA":
                design.diearea = " ".join(tokens)
            elif first == "ROW":
                design.rows[tokens[1]] = " ".join(tokens)
            elif first in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY",
                           "HISTORY", "NAMESCASESENSITIVE"):
                pass
            else:
                statement.fail(0, f"statement {first} not read")
            continue

        seen += 1
        if first != "-":
            if section == "PROPERTYDEFINITIONS":
                continue
            statement.fail(0, f"entry of {section} does not start with -")
        if section == "NETS":
            on_net(*reader.read(statement), statement)
            continue
        name = tokens[1]
        if section == "COMPONENTS":
            design.components[name] = check_component(statement)
        elif section == "PINS":
            design.pins[name] = " ".join(tokens)
        elif section == "SPECIALNETS":
            special = read_special(statement, signatures, design, tech)
            design.specials[name] = special[1:]
        elif section == "VIAS":
            design.vias[name] = read_def_via(statement, tech)
        elif section == "NONDEFAULTRULES":
            design.rules[name] = read_rule(statement)
    else:
        raise ParseError(f"{path}: no END DESIGN")
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if needed not in design.counts:
            raise ParseError(f"{path}: no {needed} section")
    if design.units is None or design.diearea is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


# Readable wiring elements for the report

def describe(element, signatures):
    kind = element[0]
    if kind == "W":
        _, layer, width, style, mask, x1, y1, e1, x2, y2, e2 = element
        text = f"{layer} ( {x1} {y1} ) ( {x2} {y2} ) width {width}"
        if e1 != width or e2 != width:
            text += f" extensions {e1 / 2:g} {e2 / 2:g}"
        return text + (f" mask {mask}" if mask else "") + (f" style {style}" if style else "")
    if kind == "V":
        _, signature, x, y, orient, mask = element
        return f"via {signatures.names[signature]} at ( {x} {y} )" + (f" {orient}" if orient != "N" else "")
    if kind == "R":
        _, layer, x1, y1, x2, y2, mask = element
        return f"{layer} patch ( {x1} {y1} ) ( {x2} {y2} )"
    if kind == "SW":
        _, shield, layer, width, shape, style, mask, x1, y1, e1, x2, y2, e2 = element
        return f"{layer} {width} {shape or ''} ( {x1} {y1} ) ( {x2} {y2} )".replace("  ", " ")
    if kind == "SV":
        _, shield, layer, width, shape, style, mask, signature, orient, x, y, array = element
        return f"{layer} {shape or ''} via {signatures.names[signature]} at ( {x} {y} )".replace("  ", " ")
    if kind == "SVIA":
        return f"via {signatures.names[element[1]]} at ( {element[3]} {element[4]} )"
    if kind in ("SRECT", "SPOLYGON"):
        points = " ".join(f"( {x} {y} )" for x, y in element[3])
        return f"{element[0][1:]} {element[1]} {points}"
    return " ".join(str(part) for part in element)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


# Shapes of touched nets, in doubled units

def transform(rect, orient, x, y):
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xs = (a * x1 + b * y1, a * x2 + b * y2)
    ys = (c * x1 + d * y1, c * x2 + d * y2)
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


def expand(element, tech, vias_by_signature):
    """Return (layer, x1, y1, x2, y2, from_via) shapes of one element in doubled units."""
    kind = element[0]
    if kind == "W":
        _, layer, width, style, mask, x1, y1, e1, x2, y2, e2 = element
        if style:
            raise ParseError(f"wire with STYLE {style} on {layer} is not expanded")
        horizontal = y1 == y2 and (x1 != x2 or tech.direction.get(layer) == "HORIZONTAL")
        if horizontal:
            return [(layer, 2 * x1 - e1, 2 * y1 - width, 2 * x2 + e2, 2 * y2 + width, False)]
        if x1 != x2:
            raise ParseError(f"diagonal wire on {layer} from ( {x1} {y1} ) to ( {x2} {y2} ) is not expanded")
        return [(layer, 2 * x1 - width, 2 * y1 - e1, 2 * x2 + width, 2 * y2 + e2, False)]
    if kind == "V":
        _, signature, x, y, orient, mask = element
        via = vias_by_signature[signature]
        if via.problem:
            raise ParseError(via.problem)
        return [(shape[0],) + transform(shape[1:], orient, 2 * x, 2 * y) + (True,) for shape in via.shapes]
    _, layer, x1, y1, x2, y2, mask = element
    return [(layer, 2 * x1, 2 * y1, 2 * x2, 2 * y2, False)]


class RectIndex:
    BUCKET = 4000

    def __init__(self, rects):
        self.buckets = defaultdict(list)
        for rect in rects:
            for bx in range(rect[0] // self.BUCKET, rect[2] // self.BUCKET + 1):
                for by in range(rect[1] // self.BUCKET, rect[3] // self.BUCKET + 1):
                    self.buckets[bx, by].append(rect)

    def overlapping(self, rect):
        found = set()
        for bx in range(rect[0] // self.BUCKET, rect[2] // self.BUCKET + 1):
            for by in range(rect[1] // self.BUCKET, rect[3] // self.BUCKET + 1):
                for other in self.buckets.get((bx, by), ()):
                    if other[0] < rect[2] and other[2] > rect[0] and other[1] < rect[3] and other[3] > rect[1]:
                        found.add(other)
        return found


def covered(rect, others):
    """True when the union of others covers rect."""
    if rect[0] >= rect[2] or rect[1] >= rect[3]:
        return True
    for other in others:
        if other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3]:
            return True
    xs = sorted({rect[0], rect[2]} | {edge for other in others for edge in (other[0], other[2]) if rect[0] < edge < rect[2]})
    ys = sorted({rect[1], rect[3]} | {edge for other in others for edge in (other[1], other[3]) if rect[1] < edge < rect[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cx, cy = left + right, bottom + top
            if not any(2 * o[0] <= cx <= 2 * o[2] and 2 * o[1] <= cy <= 2 * o[3] for o in others):
                return False
    return True


def pin_shapes(design, connections, macros, layer, notes):
    shapes = []
    for component, pin in connections:
        if component == "PIN":
            continue
        entry = design.components.get(component)
        if entry is None:
            notes.add(f"component {component} of a touched net is not placed in {design.path}")
            continue
        fields = entry.split()
        master = fields[0]
        macro = macros.get(master)
        if macro is None or macro.size is None:
            notes.add(f"master {master} is in no cell LEF read, so its pins cover nothing")
            continue
        if pin in macro.problems:
            notes.add(macro.problems[pin])
        try:
            place = fields.index("(")
            x, y, orient = int(fields[place + 1]), int(fields[place + 2]), fields[place + 4]
        except (ValueError, IndexError):
            notes.add(f"component {component} has no place")
            continue
        width, height = macro.size
        box = transform((0, 0, width, height), orient, 0, 0)
        for shape_layer, x1, y1, x2, y2 in macro.pins.get(pin, ()):
            if shape_layer != layer:
                continue
            local = (x1 + macro.origin[0], y1 + macro.origin[1], x2 + macro.origin[0], y2 + macro.origin[1])
            placed = transform(local, orient, x - box[0], y - box[1])
            shapes.append(tuple(2 * value for value in placed))
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of an ECO layout with its base layout.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", required=True)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser.add_argument("--lef", default=os.path.join(kit, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-lef", action="append",
                        help="cell LEF with the M1 pin shapes (repeat; the kit's R, L and SL libraries by default)")
    parser.add_argument("--report")
    parser.add_argument("--frozen-config", help="sign-off configuration whose [frozen] layers must be the unchanged layers")
    args = parser.parse_args()
    cell_lefs = args.cell_lef or [os.path.join(kit, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]

    problems = []

    def problem(text):
        problems.append(text)
        emit(f"eco wiring: problem: {text}")

    try:
        for path in [args.base, args.eco, args.touched, args.lef] + cell_lefs:
            if not os.path.isfile(path):
                raise ParseError(f"{path}: no such file")

        # Read the technology, the cells and the touched list
        tech = Technology(args.lef, 1000)
        macros = read_cells(cell_lefs, 1000)
        say(f"{len(tech.order)} routing and cut layers, {len(tech.vias)} fixed vias and {len(macros)} cell masters read")
        touched_names = []
        with open(args.touched) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    touched_names.append(line)
        say(f"{count(len(touched_names), 'touched net')} listed in {args.touched}")
        signatures = Signatures()

        # Read the base and keep every net
        base_nets = {}

        def keep_base(name, connections, attributes, elements, statement):
            if name in base_nets:
                statement.fail(0, f"net {name} appears twice")
            base_nets[name] = (connections, attributes, elements)

        say(f"base: reading {args.base}")
        base = read_def(args.base, tech, signatures, keep_base, "base")
        say(f"base: {len(base.components)} components, {len(base_nets)} nets ({elapsed()})")

        # Resolve touched names, with or without DEF escapes
        plain_names = {}
        for name in base_nets:
            plain_names.setdefault(name.replace("\\", ""), name)
        touched = set()
        pending = []
        for name in touched_names:
            if name in base_nets:
                touched.add(name)
            elif name.replace("\\", "") in plain_names:
                touched.add(plain_names[name.replace("\\", "")])
            else:
                pending.append(name)
        pending_plain = {name.replace("\\", "") for name in pending}

        # Read the ECO and compare each untouched net as it comes
        eco_nets_touched = {}
        eco_names = set()
        differing = []
        extra = []
        equal_count = 0

        def compare_eco(name, connections, attributes, elements, statement):
            nonlocal equal_count
            if name in eco_names:
                statement.fail(0, f"net {name} appears twice")
            eco_names.add(name)
            if name in touched or name.replace("\\", "") in pending_plain:
                eco_nets_touched[name] = (connections, attributes, elements)
                return
            reference = base_nets.get(name)
            if reference is None:
                extra.append(name)
                return
            if reference == (connections, attributes, elements):
                equal_count += 1
                return
            differing.append((name, reference, (connections, attributes, elements)))

        say(f"eco: reading {args.eco}")
        eco = read_def(args.eco, tech, signatures, compare_eco, "eco")
        say(f"eco: {len(eco.components)} components, {len(eco_names)} nets ({elapsed()})")

        # Compare the base layers
        missing = [name for name in base.components if name not in eco.components]
        added = [name for name in eco.components if name not in base.components]
        changed = [name for name in base.components if name in eco.components and base.components[name] != eco.components[name]]
        for name in missing[:10]:
            problem(f"component {name} is missing from the ECO")
        for name in added[:10]:
            problem(f"component {name} is only in the ECO ({eco.components[name]})")
        for name in changed[:10]:
            problem(f"component {name} differs: base {base.components[name]}, ECO {eco.components[name]}")
        more = len(missing) + len(added) + len(changed) - min(len(missing), 10) - min(len(added), 10) - min(len(changed), 10)
        if more:
            problem(f"{more} more components differ")
        if not (missing or added or changed):
            say(f"components equal ({len(base.components)}, fillers included)")

        base_problems = len(problems)
        if base.diearea != eco.diearea:
            problem(f"die area differs: base {base.diearea}, ECO {eco.diearea}")
        for kind, before, after in (("row", base.rows, eco.rows), ("pin", base.pins, eco.pins)):
            names = [name for name in before if before[name] != after.get(name)] + [name for name in after if name not in before]
            for name in names[:10]:
                problem(f"{kind} {name} differs: base {before.get(name, 'none')[:160]}, ECO {after.get(name, 'none')[:160]}")
            if len(names) > 10:
                problem(f"{len(names) - 10} more {kind}s differ")
        for name in sorted(set(base.specials) | set(eco.specials)):
            before, after = base.specials.get(name), eco.specials.get(name)
            if before == after:
                continue
            if before is None or after is None:
                problem(f"special net {name} is only in the {'ECO' if before is None else 'base'}")
                continue
            text = f"special net {name} differs"
            if before[0] != after[0] or before[1] != after[1]:
                text += " in its connections or attributes"
            only_base, only_eco = before[2] - after[2], after[2] - before[2]
            if only_base or only_eco:
                text += f": {count(len(only_base), 'shape')} only in the base, {len(only_eco)} only in the ECO"
                sample = sorted(only_base, key=str)[:1] + sorted(only_eco, key=str)[:1]
                text += " (first: " + "; ".join(describe(element, signatures) for element in sample) + ")"
            problem(text)
        if len(problems) == base_problems:
            say(f"pins ({len(base.pins)}), die area, rows ({len(base.rows)}) and special nets ({len(base.specials)}) equal")

        # Compare untouched nets
        for name in base_nets:
            if name not in touched and name not in eco_names:
                problem(f"untouched net {name} is missing from the ECO")
        for name in extra:
            problem(f"net {name} is only in the ECO and is not listed as touched")
        for name in pending:
            if name.replace("\\", "") not in {entry.replace("\\", "") for entry in eco_nets_touched}:
                problem(f"touched net {name} is in neither the base nor the ECO")
        if differing:
            name, before, after = differing[0]
            emit(f"eco wiring: untouched net {name} differs from the base")
            if before[0] != after[0]:
                emit("  connections only in the base: " + " ".join(f"( {c} {p} )" for c, p in sorted(set(before[0]) - set(after[0]))))
                emit("  connections only in the ECO: " + " ".join(f"( {c} {p} )" for c, p in sorted(set(after[0]) - set(before[0]))))
            if before[1] != after[1]:
                emit(f"  attributes: base {dict(before[1])}, ECO {dict(after[1])}")
            for label, own, other in (("base", before[2], after[2]), ("ECO", after[2], before[2])):
                only = sorted(own - other, key=str)
                for element in only[:6]:
                    emit(f"  only in the {label}: {describe(element, signatures)}")
                if len(only) > 6:
                    emit(f"  and {len(only) - 6} more only in the {label}")
            for entry in differing:
                problem(f"untouched net {entry[0]} differs from the base")
                if len(problems) > 200:
                    problem(f"{len(differing)} untouched nets differ in all")
                    break
        else:
            say(f"{count(equal_count, 'untouched net')} equal to the base")

        # Shapes of the touched nets by layer
        for name in pending:
            plain = name.replace("\\", "")
            for eco_name in eco_nets_touched:
                if eco_name.replace("\\", "") == plain:
                    touched.add(eco_name)
        vias_by_signature = {}
        for design in (base, eco):
            for via in list(design.vias.values()) + list(tech.vias.values()):
                if via.signature is not None:
                    vias_by_signature.setdefault(via.signature, via)
        shapes = {"base": defaultdict(set), "ECO": defaultdict(set)}
        enclosure_nets = {"base": defaultdict(set), "ECO": defaultdict(set)}
        only_eco = [name for name in touched if name not in base_nets]
        for name in sorted(touched):
            for label, nets in (("base", base_nets), ("ECO", eco_nets_touched)):
                if name not in nets:
                    continue
                for element in nets[name][2]:
                    for layer, x1, y1, x2, y2, from_via in expand(element, tech, vias_by_signature):
                        rect = (x1, y1, x2, y2)
                        if layer not in tech.index:
                            raise ParseError(f"net {name} has a shape on {layer}, which is no routing or cut layer of the LEF")
                        shapes[label][layer].add(rect)
                        if from_via and layer == "M1":
                            enclosure_nets[label][rect].add(name)
        say(f"{count(len(touched), 'touched net')}, {len(only_eco)} of them only in the ECO")

        lowest = tech.index["M1"]
        changed_layers = set()
        wire_reported = False
        notes = set()
        enclosure_counts = {"added": 0, "removed": 0, "unchanged": 0, "within pin": 0, "outside pin": 0}
        for layer in tech.order:
            before, after = shapes["base"][layer], shapes["ECO"][layer]
            for label, own, other, design, nets in (("removed", before, after, base, base_nets),
                                                    ("added", after, before, eco, eco_nets_touched)):
                source = "base" if label == "removed" else "ECO"
                only = own - other
                if layer == "M1":
                    enclosure_counts[label] += sum(1 for rect in only if rect in enclosure_nets[source])
                if not only:
                    continue
                index = RectIndex(other)
                for rect in sorted(only):
                    if covered(rect, index.overlapping(rect)):
                        continue
                    if layer == "M1" and rect in enclosure_nets[source]:
                        pins = []
                        for net in enclosure_nets[source][rect]:
                            pins += pin_shapes(design, nets[net][0], macros, "M1", notes)
                        overlap = [pin for pin in pins + list(index.overlapping(rect))
                                   if pin[0] < rect[2] and pin[2] > rect[0] and pin[1] < rect[3] and pin[3] > rect[1]]
                        if covered(rect, overlap):
                            enclosure_counts["within pin"] += 1
                            continue
                        enclosure_counts["outside pin"] += 1
                        if enclosure_counts["outside pin"] <= 5:
                            emit(f"eco wiring: M1 via enclosure {label} outside its pin shape at "
                                 f"( {rect[0] / 2:g} {rect[1] / 2:g} ) ( {rect[2] / 2:g} {rect[3] / 2:g} ), "
                                 f"net {', '.join(sorted(enclosure_nets[source][rect]))}")
                    elif layer == "M1" and not wire_reported:
                        wire_reported = True
                        emit(f"eco wiring: M1 shape {label} at ( {rect[0] / 2:g} {rect[1] / 2:g} ) "
                             f"( {rect[2] / 2:g} {rect[3] / 2:g} )")
                    changed_layers.add(layer)
        for note in sorted(notes):
            emit(f"eco wiring: note: {note}")
        emit(f"eco wiring: M1 via enclosures of touched nets: {enclosure_counts['added']} added, "
             f"{enclosure_counts['removed']} removed, {enclosure_counts['within pin']} changed within the pin shape "
             f"they land on, {enclosure_counts['outside pin']} changed outside it")
        emit("changed layers: " + (" ".join(layer for layer in tech.order if layer in changed_layers) or "none"))
        emit("unchanged layers: " + (" ".join(layer for layer in tech.order if layer not in changed_layers) or "none"))
        low = [layer for layer in tech.order if layer in changed_layers and tech.index[layer] <= lowest]
        if low:
            problem(f"layers at or below M1 changed: {' '.join(low)}")

        # Sign-off's held layers are the unchanged ones. M1 is held here alone, because
        # sign-off counts a new via on a pin as an M1 change even inside the pin's shape.
        if args.frozen_config:
            with open(args.frozen_config, "rb") as handle:
                held = set(tomllib.load(handle).get("frozen", {}).get("layers", []))
            unchanged = {layer for layer in tech.order if layer not in changed_layers} - {"M1"}
            if held != unchanged:
                problem(f"{args.frozen_config} holds layers {' '.join(sorted(held)) or 'none'}, "
                        f"but the unchanged layers besides M1 are {' '.join(layer for layer in tech.order if layer in unchanged)}")
            else:
                emit(f"eco wiring: {args.frozen_config} holds every unchanged layer besides M1")
    except (ParseError, OSError) as error:
        problem(f"parse error: {error}")

    if problems:
        final = f"eco wiring: FAIL ({count(len(problems), 'problem')})"
    else:
        final = "eco wiring: PASS"
    emit(final)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(REPORT) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
