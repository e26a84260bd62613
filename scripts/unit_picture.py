#!/usr/bin/env python3
# Layout picture by unit

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the instance name
UNITS = [
    ("regfile", "Register file", ("u_regfile",), 0x2f6fd0),
    ("alias", "Alias table", ("u_alias",), 0xf08a24),
    ("store", "Store buffer", ("u_store",), 0x2ca444),
    ("region", "Region control", ("u_region",), 0xe0245e),
    ("apb", "APB and synchronizers", ("u_apb", "u_core_reset", "u_apb_reset"), 0x9c5cd4),
]

# Cells that no unit owns
NEUTRAL = [
    ("clock", "Clock tree", 0x202020),
    ("hold", "Hold buffers", 0x7c7c7c),
    ("scan", "Scan enable and input buffers", 0xa8a8a8),
    ("other", "Other cells", 0xc4c4c4),
    ("physical", "Taps and fill", 0xe2e2e2),
]

# Port groups, as the interface document groups the ports
PIN_GROUPS = [
    ("execution", "Execution lanes (ex_)", r"ex_", 0x00b3c8),
    ("memory", "Memory and forwarding (mem_, fwd_)", r"(mem|fwd)_", 0xc8a000),
    ("drain", "L1 drain (drain_)", r"drain_", 0x8c4b2a),
    ("front", "Front end (fe_)", r"fe_", 0xff4fc8),
    ("apb", "APB (apb_)", r"apb_", 0x5a8a00),
    ("clock", "Clocks and resets", r"(clk_core|pclk|core_rst_n|presetn)$", 0xe00000),
    ("scan", "Scan and test", r"(scan_|test_mode)", 0x000000),
]

PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
REPEATER_MASTERS = re.compile(r"^(BUF|INV|CKINV)")
HOLD_NAMES = re.compile(r"^hold\d+$")
SPARE_NAMES = re.compile(r"^(spare_\d+_\d+)_")
SPARE_FILL = 0xffe000
# Spare modules are drawn grown by this much, so that a module of two rows shows at the picture's scale
SPARE_MARGIN = 1.0
SCAN_PORTS = re.compile(r"^(scan_en|scan_in\[\d+\]|test_mode)$")

# Scan pins join flops of every unit, so they are not followed
SCAN_PINS = {"SI", "SE"}
# Nets of more cells than this are not followed either
MAX_FOLLOWED_DEGREE = 128

UPPER_WIRE_LAYERS = ("M4", "M5", "M6", "M7")
# Shorter wires stay inside their unit and are left out of the routed picture
MIN_WIRE_LENGTH = 10.0
MACRO_FILL = 0xf7f7f7
# Advance of one character of the picture font, as a share of its height
CHARACTER_WIDTH = 0.8


def unescape(name):
    return name.replace("\\", "")


# Read sizes, macros, output and clock pins and layer widths from the LEF files
def read_lefs(paths):
    sizes = {}
    blocks = set()
    outputs = set()
    clock_pins = set()
    widths = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            value = words[1].rstrip(";") if len(words) > 1 else ""
            if words[0] == "MACRO":
                macro = value
                pin = None
                layer = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = value
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(value)
            elif words[0] == "CLASS" and macro and pin is None and value == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = value
            elif words[0] == "DIRECTION" and pin and value == "OUTPUT":
                outputs.add((macro, pin))
            elif words[0] == "USE" and pin and value == "CLOCK":
                clock_pins.add((macro, pin))
            elif words[0] == "END" and value == macro:
                macro = None
                pin = None
    return sizes, blocks, outputs, clock_pins, widths


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"unit picture: the DEF has no {name} section")
    return match.group(1)


# Read outline, cells, pins and nets of a DEF
def read_def(path, with_wires):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA ((?:\( [-\d]+ [-\d]+ \) )+);", text).group(1)
    values = [int(value) / units for value in re.findall(r"-?\d+", numbers)]
    die = list(zip(values[0::2], values[1::2]))
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                    int(match.group(4)) / units, match.group(5))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            sys.exit(f"unit picture: unplaced component {entry.strip()[:80]}")

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            sys.exit(f"unit picture: pin {name.group(1)} is not placed")
        pins[unescape(name.group(1))] = (int(place.group(1)) / units, int(place.group(2)) / units)

    nets = {}
    clock_nets = set()
    wires = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = unescape(name.group(1))
        head = entry.split("+", 1)[0]
        nets[net] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head)]
        if re.search(r"\+\s+USE\s+CLOCK", entry):
            clock_nets.add(net)
        if with_wires and "ROUTED" in entry:
            wires[net] = read_wiring(entry[entry.index("ROUTED"):], units)
    return die, components, pins, nets, clock_nets, wires


# Collect the straight segments of a net's routing with their layers
def read_wiring(text, units):
    segments = []
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            x = last[0] if values[0] == "*" else int(values[0]) / units
            y = last[1] if values[1] == "*" else int(values[1]) / units
            if last is not None and (x, y) != last:
                segments.append((layer, last, (x, y)))
            last = (x, y)
        elif token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            if token == "VIRTUAL":
                last = None
        else:
            index += 1
    return segments


# Give each cell a unit by its name, else a neutral class by its master, name or net
def attribute_by_name(components, nets, clock_nets, clock_pins):
    prefixes = {}
    for key, _label, names, _colour in UNITS:
        for name in names:
            prefixes[name] = key
    labels = {}
    for inst, (master, _x, _y, _orient) in components.items():
        first = re.split(r"[./]", inst, maxsplit=1)[0]
        if first in prefixes:
            labels[inst] = prefixes[first]
        elif PHYSICAL_MASTERS.match(master):
            labels[inst] = "physical"
        elif HOLD_NAMES.match(inst):
            labels[inst] = "hold"
        elif SPARE_NAMES.match(inst):
            labels[inst] = "spare"

    # Mark the clock network
    for net, terminals in nets.items():
        if any(inst in components and (components[inst][0], pin) in clock_pins for inst, pin in terminals):
            clock_nets.add(net)
    for net in clock_nets:
        for inst, _pin in nets[net]:
            if inst in components and inst not in labels:
                labels[inst] = "clock"

    # Follow scan enable and scan inputs from their ports through repeaters
    cell_nets = defaultdict(list)
    for net, terminals in nets.items():
        for inst, _pin in terminals:
            cell_nets[inst].append(net)
    pending = [net for net, terminals in nets.items() if any(inst == "PIN" and SCAN_PORTS.match(pin) for inst, pin in terminals)]
    while pending:
        net = pending.pop()
        for inst, _pin in nets[net]:
            if inst in components and inst not in labels and REPEATER_MASTERS.match(components[inst][0]):
                labels[inst] = "scan"
                pending.extend(cell_nets[inst])
    return labels


# Give the other cells the unit that most of their neighbours have, nearest first.
# Hold buffers pass a unit on, so that a port buffer behind a hold chain finds its
# unit, but they keep their own class.
def attribute_by_neighbours(components, nets, clock_nets, labels):
    unit_keys = [key for key, *_ in UNITS]
    cell_nets = defaultdict(list)
    for net, terminals in nets.items():
        if net in clock_nets:
            continue
        members = [inst for inst, pin in terminals if inst in components and pin not in SCAN_PINS]
        if 2 <= len(members) <= MAX_FOLLOWED_DEGREE:
            for inst in members:
                cell_nets[inst].append(members)
    units = {inst: label for inst, label in labels.items() if label in unit_keys}
    waiting = [inst for inst in components if labels.get(inst) in (None, "hold") and inst in cell_nets]
    rounds = 0
    while waiting:
        found = {}
        for inst in waiting:
            votes = defaultdict(float)
            for members in cell_nets[inst]:
                for other in members:
                    if other in units:
                        votes[units[other]] += 1.0 / (len(members) - 1)
            if votes:
                found[inst] = max(unit_keys, key=lambda key: votes[key])
        if not found:
            break
        units.update(found)
        waiting = [inst for inst in waiting if inst not in found]
        rounds += 1
    for inst in components:
        if inst not in labels:
            labels[inst] = units.get(inst, "other")
    return rounds


# Class of a net: the unit of its driver, else the unit or class most of its cells have
def net_class(terminals, labels, components, outputs):
    unit_keys = [key for key, *_ in UNITS]
    votes = defaultdict(int)
    for inst, pin in terminals:
        if inst not in components:
            continue
        if (components[inst][0], pin) in outputs and labels[inst] in unit_keys:
            return labels[inst]
        votes[labels[inst]] += 1
    present = [key for key in unit_keys if votes[key] > 0] or [key for key, *_ in NEUTRAL if votes[key] > 0]
    return max(present, key=lambda key: votes[key]) if present else "other"


def cell_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Stub from the outline edge nearest a pin, pointing out of the die
def pin_stub(point, die, length, width):
    best = None
    for index in range(len(die)):
        (x0, y0), (x1, y1) = die[index], die[(index + 1) % len(die)]
        if x0 == x1:
            distance = abs(point[0] - x0) if min(y0, y1) <= point[1] <= max(y0, y1) else float("inf")
        else:
            distance = abs(point[1] - y0) if min(x0, x1) <= point[0] <= max(x0, x1) else float("inf")
        if best is None or distance < best[0]:
            best = (distance, (x0, y0), (x1, y1))
    _distance, (x0, y0), (x1, y1) = best
    area = sum(die[i][0] * die[(i + 1) % len(die)][1] - die[(i + 1) % len(die)][0] * die[i][1] for i in range(len(die)))
    turn = 1 if area > 0 else -1
    if x0 == x1:
        outward = turn * (1 if y1 < y0 else -1)
        return db.DBox(x0, point[1] - width / 2, x0 + outward * length, point[1] + width / 2)
    outward = turn * (1 if x1 > x0 else -1)
    return db.DBox(point[0] - width / 2, y0, point[0] + width / 2, y0 - outward * length)


# Largest corner of the outline's bounding box that lies outside the outline
def empty_corner(polygon):
    outside = db.Region(polygon.bbox().to_itype(0.001)) - db.Region(polygon.to_itype(0.001))
    if outside.is_empty():
        sys.exit("unit picture: the outline leaves no empty corner for the legend")
    largest = max(outside.each_merged(), key=lambda shape: shape.area())
    return largest.bbox().to_dtype(0.001)


def tint(colour, amount):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, dither=0, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, dither, width))
        return self.layout.layer(number, 0)

    def boxes(self, layer, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(self.layout.dbu))
        region.merge()
        self.top.shapes(layer).insert(region)

    def text(self, layer, string, x, y, size, rotate=False, center=False):
        shape = db.DText(string, db.DTrans(1 if rotate else 0, False, x, y))
        shape.size = size
        shape.font = 2
        shape.valign = db.VAlign.VAlignCenter
        if center:
            shape.halign = db.HAlign.HAlignCenter
        self.top.shapes(layer).insert(shape)

    def save(self, path, window, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, dither, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with its cells coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routing", action="store_true", help="draw the long signal wires over lighter cells")
    parser.add_argument("--title", default="", help="last legend line, such as the source of the picture")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    # Read the views and the layout
    sizes, blocks, outputs, clock_pins, widths = read_lefs(args.lef)
    print(f"unit picture: reading {args.def_file}")
    die, components, pins, nets, clock_nets, wires = read_def(args.def_file, args.routing)
    print(f"unit picture: {len(components)} cells, {len(pins)} pins, {len(nets)} nets, {len(wires)} of them routed")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"unit picture: no LEF size for {', '.join(missing[:5])}")

    # Attribute every cell and report the shares
    labels = attribute_by_name(components, nets, clock_nets, clock_pins)
    named = dict(labels)
    rounds = attribute_by_neighbours(components, nets, clock_nets, labels)
    macros = sorted(inst for inst, (master, *_rest) in components.items() if master in blocks)
    counted = [inst for inst in components if inst not in macros and labels[inst] != "physical"]
    print(f"unit picture: {len(macros)} macros and {len(counted)} cells besides taps and fill, "
          f"neighbours followed over {rounds} rounds")
    for key, label, names, _colour in UNITS:
        total = sum(1 for inst in counted if labels[inst] == key)
        by_name = sum(1 for inst in counted if named.get(inst) == key)
        print(f"  {label:30s} {total:6d} {100.0 * total / len(counted):5.1f}%  ({by_name} by name, {total - by_name} by neighbours)")
        if by_name == 0:
            sys.exit(f"unit picture: no cell is named under {', '.join(names)}")
    for key, label, _colour in NEUTRAL:
        total = sum(1 for inst in components if labels[inst] == key and inst not in macros)
        share = f"{100.0 * total / len(counted):5.1f}%" if key != "physical" else "  not counted"
        print(f"  {label:30s} {total:6d} {share}")

    # Group the pins by interface
    groups = {}
    for pin in pins:
        bare = pin.split("[")[0]
        group = next((key for key, _label, pattern, _colour in PIN_GROUPS if re.match(pattern, bare)), None)
        if group is None:
            sys.exit(f"unit picture: pin {pin} is in no port group")
        groups[pin] = group

    picture = Picture()
    polygon = db.DPolygon([db.DPoint(x, y) for x, y in die])
    bounds = polygon.bbox()
    percent = max(bounds.width(), bounds.height()) / 100.0

    # Draw the cells, units lighter under the wires
    cell_layers = {}
    cell_boxes = defaultdict(list)
    for inst, (master, x, y, orient) in components.items():
        if inst not in macros:
            cell_boxes[labels[inst]].append(cell_box(x, y, orient, sizes[master]))
    lighten = 0.55 if args.routing else 0.0
    for key, _label, colour in NEUTRAL[::-1]:
        cell_layers[key] = picture.layer(colour)
        picture.boxes(cell_layers[key], cell_boxes[key])
    for key, _label, _names, colour in UNITS:
        cell_layers[key] = picture.layer(tint(colour, lighten))
        picture.boxes(cell_layers[key], cell_boxes[key])

    # Draw the long upper wires in the colour of the cell that drives each net
    if args.routing:
        wire_boxes = defaultdict(list)
        for net, segments in wires.items():
            key = "clock" if net in clock_nets else net_class(nets[net], labels, components, outputs)
            for layer, start, end in segments:
                if layer in UPPER_WIRE_LAYERS and abs(end[0] - start[0]) + abs(end[1] - start[1]) >= MIN_WIRE_LENGTH:
                    half = widths.get(layer, 0.03) / 2
                    wire_boxes[key].append(db.DBox(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        for key, _label, colour in NEUTRAL[::-1]:
            picture.boxes(picture.layer(colour), wire_boxes[key])
        for key, _label, _names, colour in UNITS:
            picture.boxes(picture.layer(colour), wire_boxes[key])
        print(f"unit picture: {sum(len(value) for value in wire_boxes.values())} wires of {MIN_WIRE_LENGTH:g} um "
              f"or longer on {', '.join(UPPER_WIRE_LAYERS)}")

    # Mark each spare module by its cells' bounding box
    spare_boxes = {}
    for inst, (master, x, y, orient) in components.items():
        match = SPARE_NAMES.match(inst)
        if match:
            box = cell_box(x, y, orient, sizes[master])
            module = match.group(1)
            spare_boxes[module] = spare_boxes[module] + box if module in spare_boxes else box
    spare_layer = picture.layer(SPARE_FILL, 0x000000, width=2)
    picture.boxes(spare_layer, [box.enlarged(SPARE_MARGIN, SPARE_MARGIN) for box in spare_boxes.values()])
    if spare_boxes:
        print(f"unit picture: {len(spare_boxes)} spare modules")

    # Outline the macros with the name of their wrapper
    macro_layer = picture.layer(MACRO_FILL, 0x000000, width=2)
    # Text layers take the colour of what lies under them, because the view marks every
    # text origin with a dot in the layer's colour. The text itself is drawn in black.
    label_layer = picture.layer(MACRO_FILL)
    for inst in macros:
        master, x, y, orient = components[inst]
        box = cell_box(x, y, orient, sizes[master])
        picture.top.shapes(macro_layer).insert(box.to_itype(picture.layout.dbu))
        parts = re.split(r"[./]", inst)
        name = parts[-2] if len(parts) > 2 else inst
        across, along = sorted((box.width(), box.height()))
        size = min(0.45 * across, 0.7 * along / (CHARACTER_WIDTH * len(name)))
        picture.text(label_layer, name, box.center().x, box.center().y, size, rotate=box.height() > box.width(), center=True)

    # Draw the die and a stub out of its edge for every pin
    outline_layer = picture.layer(0xffffff, 0x000000, dither=1)
    picture.top.shapes(outline_layer).insert(polygon.to_itype(picture.layout.dbu))
    stub = 1.8 * percent
    pin_layers = {}
    for key, _label, _pattern, colour in PIN_GROUPS:
        pin_layers[key] = picture.layer(colour)
        picture.boxes(pin_layers[key], [pin_stub(pins[pin], die, stub, 0.25 * percent) for pin in pins if groups[pin] == key])

    # Write the legend into the largest empty corner of the outline
    fill_placed = any(FILL_MASTERS.match(master) for master, *_ in components.values())
    entries = [("head", "Cells by unit")]
    entries += [("swatch", cell_layers[key], label) for key, label, _names, _colour in UNITS]
    entries += [("head", "Cells of no unit")]
    entries += [("swatch", cell_layers[key], label if key != "physical" or fill_placed else "Taps")
                for key, label, _colour in NEUTRAL if cell_boxes[key]]
    entries += [("swatch", macro_layer, "SRAM macro, wrapper instance")]
    if spare_boxes:
        entries += [("swatch", spare_layer, "Spare module")]
    if args.routing:
        entries += [("note", f"Wires on M4 to M7 over {MIN_WIRE_LENGTH:g} um, coloured as their driver")]
    entries += [("head", "Pins by interface")]
    entries += [("swatch", pin_layers[key], label) for key, label, _pattern, _colour in PIN_GROUPS]
    if args.title:
        entries += [("note", args.title)]
    corner = empty_corner(polygon)
    left = corner.left + 3.0 * percent
    step = (corner.height() - 4.0 * percent) / len(entries)
    longest = max(len(entry[-1]) + (2.2 if entry[0] == "swatch" else 0) for entry in entries)
    size = min(0.58 * step, (corner.right - left - 0.3 * percent) / (CHARACTER_WIDTH * longest))
    text_layer = picture.layer(0xffffff)
    row = corner.top - 0.6 * percent - step / 2
    for entry in entries:
        if entry[0] == "swatch":
            swatch = db.DBox(left, row - 0.3 * step, left + 1.4 * size, row + 0.3 * step)
            picture.top.shapes(entry[1]).insert(swatch.to_itype(picture.layout.dbu))
            picture.text(text_layer, entry[2], left + 2.2 * size * CHARACTER_WIDTH, row, size)
        else:
            picture.text(text_layer, entry[1], left, row, size)
        row -= step

    margin = stub + 0.9 * percent
    window = db.DBox(bounds.left - margin, bounds.bottom - margin, bounds.right + margin, bounds.top + margin)
    picture.save(args.out, window, args.width)
    print(f"unit picture: wrote {args.out}")


if __name__ == "__main__":
    main()
