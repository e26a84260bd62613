#!/usr/bin/env python3
"""Floorplan and scan check of a placed checkpoint_alias layout."""

import argparse
import gzip
import math
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PORTS = ("clk_core", "pclk")
MAX_HALO = 2.0
MIN_ROW_CHANNEL = 14.0


# Split a Tcl list, nested braces giving nested lists
def split_tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise SystemExit(f"FAIL unbalanced braces in setting value {text[:60]}")
            items.append(split_tcl_list(text[position + 1:end]))
            position = end + 1
        else:
            word = re.match(r"\S+", text[position:]).group(0)
            items.append(word)
            position += len(word)
    return items


def read_settings(path):
    settings = {}
    lines = iter(open(path))
    for line in lines:
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip()

            # Join the lines of a braced list that spans several
            while value.startswith("{") and value.count("{") > value.count("}"):
                following = next(lines, None)
                if following is None:
                    raise SystemExit(f"FAIL setting {match.group(1)} ends inside its braces")
                value += " " + following.strip()
            if value.startswith("{") and value.endswith("}"):
                value = split_tcl_list(value[1:-1])
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                pins[name] = {}
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match and name:
                pin = match.group(1)
            match = re.match(r"\s*DIRECTION\s+(\w+)", line)
            if match and name and pin:
                pins[name][pin] = match.group(1)
            match = re.match(r"\s*USE\s+(POWER|GROUND)", line)
            if match and name and pin:
                pins[name].pop(pin, None)
    return pins


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA ((?:\( [-\d]+ [-\d]+ \) )+);", text).group(1).replace("(", " ").replace(")", " ").split()]
    die = [(die[i] / units, die[i + 1] / units) for i in range(0, len(die), 2)]
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units, match.group(6))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise SystemExit(f"FAIL unplaced or unread component: {entry.strip()[:80]}")
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not (layer and place):
            raise SystemExit(f"FAIL pin {name.group(1)} has no placed shape")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units,
                                                 direction.group(1) if direction else "INPUT")
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)
    return die, components, pins, nets


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass " if condition else "FAIL ") + message)
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", default="build/flow/chains.txt")
    parser.add_argument("--cells", help="approved cell list, one master a line")
    parser.add_argument("--spares-used", help="metal-only ECO patch whose named instances are exempt from the spare tie rules")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_32x46.lef", "fakeregfile_128x64.lef")]
    print(f"reading {arguments.settings}, {arguments.def_file} and {arguments.chains}")
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(lefs)
    lef_pins = read_lef_pins(lefs)
    die, components, pins, nets = read_def(arguments.def_file)
    check = Checker()
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])

    # Outline
    xs = sorted({x for x, _ in die})
    side = max(xs)
    half = side / 2
    expected = {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}
    shape = {(round(x, 3), round(y, 3)) for x, y in die}
    check.expect(len(die) == 6 and shape == {(round(x, 3), round(y, 3)) for x, y in expected},
                 f"die is the L of side {side:.2f} um with the north-east quarter notched")

    def in_notch(x, y):
        return x > half - margin and y > half - margin

    # Utilization of the L-shaped core
    core_side = side - 2 * margin
    core_area = core_side * core_side - half * half
    cell_area = 0.0
    macros = {}
    for name, (master, x, y, orientation) in components.items():
        if master not in sizes:
            raise SystemExit(f"FAIL no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeregfile"):
            macros[name] = (master, x, y, width, height, orientation)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    macro_area = sum(width * height for _, _, _, width, height, _ in macros.values())
    target = 100 * float(settings["target_utilization"])
    utilization = 100 * (cell_area + macro_area) / core_area
    check.expect(target - 3 <= utilization <= target + 12,
                 f"utilization of the L core {utilization:.1f}% (target {target:.0f}%, placement adds buffers)")

    # Keep-outs: macros in the core, cells off macros, halos and the notch
    check.expect(len(macros) == 12, f"{len(macros)} macros found, 12 expected")
    boxes = [(name, x, y, x + width, y + height) for name, (_, x, y, width, height, _) in macros.items()]
    for name, x0, y0, x1, y1 in boxes:
        inside = x0 >= margin - 1e-6 and y0 >= margin - 1e-6 and x1 <= side - margin + 1e-6 and y1 <= side - margin + 1e-6
        check.expect(inside and not in_notch(x1, y1), f"macro {name} inside the L core")
    intruders = []
    for name, (master, x, y, _) in components.items():
        if master.startswith("fakeregfile"):
            continue
        width, height = sizes[master]
        if in_notch(x + width, y + height) and in_notch(x + width, y + height):
            if x + width > half - margin + 1e-6 and y + height > half - margin + 1e-6:
                intruders.append(name)
                continue
        for _, x0, y0, x1, y1 in boxes:
            if x < x1 + halo - 1e-6 and x + width > x0 - halo + 1e-6 and y < y1 + halo - 1e-6 and y + height > y0 - halo + 1e-6:
                intruders.append(name)
                break
    check.expect(not intruders, f"no cell in a macro halo or the notch ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    check.expect(halo <= MAX_HALO, f"macro halo {halo} um, at most {MAX_HALO}")

    # Macro arrangement: facing columns, pins inward
    ways = sorted((value[1], value[2], value[3], value[5], name) for name, value in macros.items() if value[0] == "fakeregfile_32x46")
    stores = sorted((value[1], value[2], value[3], value[5], name) for name, value in macros.items() if value[0] == "fakeregfile_128x64")
    check.expect(all(orientation in ("R0", "MY", "N", "FN") for _, _, _, orientation, _ in ways + stores),
                 "every macro in R0 or MY")
    columns = sorted({round(x, 3) for x, _, _, _, _ in ways})
    check.expect(len(columns) == 4, f"alias ways in 4 columns ({len(columns)} found)")
    for group in range(len(columns) // 2):
        west = [way for way in ways if round(way[0], 3) == columns[2 * group]]
        east = [way for way in ways if round(way[0], 3) == columns[2 * group + 1]]
        channel = columns[2 * group + 1] - columns[2 * group] - west[0][2]
        facing = all(way[3] in ("MY", "FN") for way in west) and all(way[3] in ("R0", "N") for way in east)
        check.expect(facing and len(west) == 2 and len(east) == 2 and channel >= float(settings["alias_channel"]) - 1e-3,
                     f"alias group {group}: two facing columns of two, channel {channel:.2f} um")
    for pair in range(len(stores) // 2):
        west, east = stores[2 * pair], stores[2 * pair + 1]
        channel = east[0] - west[0] - west[2]
        check.expect(west[3] in ("MY", "FN") and east[3] in ("R0", "N") and channel - 2 * halo >= MIN_ROW_CHANNEL,
                     f"store pair {west[4].split('.')[1]} and {east[4].split('.')[1]} face across {channel:.2f} um")

    # Pins by prefix, edge and layer
    horizontal = settings["pin_layers_horizontal"]
    vertical = settings["pin_layers_vertical"]

    def edge_of(x, y):
        if x <= 0.5:
            return "west"
        if y <= 0.5:
            return "south"
        if y >= side - 0.5 and x < half:
            return "north"
        if abs(x - half) <= 0.5 and y > half:
            return "notch"
        if abs(y - half) <= 0.5 and x > half:
            return "notch"
        return "elsewhere"

    rules = [(r"^ex_", "west"), (r"^(mem_|fwd_|drain_)", "south"), (r"^(fe_|clk_core$|core_rst_n$)", "notch"),
             (r"^(apb_|pclk$|presetn$|scan_en$|test_mode$|scan_in|scan_out)", "north")]
    counts = {}
    for name, (layer, x, y, _) in pins.items():
        if name in ("VDD", "VSS"):
            check.expect(layer == "M8", f"supply pin {name} on {layer}")
            continue
        wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        edge = edge_of(x, y)
        along_x = edge in ("south", "north") or (edge == "notch" and abs(y - half) <= 0.5)
        layer_ok = layer in (vertical if along_x else horizontal)
        key = (wanted, edge == wanted and layer_ok)
        counts[key] = counts.get(key, 0) + 1
        if wanted is None or edge != wanted or not layer_ok:
            check.expect(False, f"pin {name} on {layer} at {x:.3f} {y:.3f} ({edge}), wanted {wanted}")
    for edge in ("west", "south", "notch", "north"):
        check.expect(counts.get((edge, True), 0) > 0, f"{counts.get((edge, True), 0)} pins on the {edge} edge as their prefix asks")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    check.expect(1 <= int(low[1:]) and int(high[1:]) <= 7, f"signal routing on {low} to {high}, within M1 to M7")

    # Chains: order, clocks and scan enable, traced through the nets
    pin_net = {}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance.replace("\\", ""), pin)] = net
            if (instance == "PIN" and pins.get(pin, ("", 0, 0, ""))[3] == "INPUT") or (instance != "PIN" and pin in OUTPUT_PINS):
                drivers[net] = (instance.replace("\\", ""), pin)

    def trace(net, limit=64, through_gates=True):
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = components.get(instance, ("",))[0]
            follow = "CLK" if master.startswith("ICG") else "A"
            passable = r"(BUF|INV|CKINV|ICG|HB)" if through_gates else r"(BUF|INV|CKINV|HB)"
            if not re.match(passable, master) or (instance, follow) not in pin_net:
                return instance
            net = pin_net[(instance, follow)]
        return None

    # Follow a data net back through buffers and inverters to its logic driver and its
    # inversion parity, since repair splits a net among buffers
    def source(net, limit=64):
        inversions = 0
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions
            master = components.get(driver[0], ("",))[0]
            if not re.match(r"(BUF|INV|HB)", master) or (driver[0], "A") not in pin_net:
                return driver, inversions
            inversions ^= master.startswith("INV")
            net = pin_net[(driver[0], "A")]
        return None, inversions

    chains = []
    for line in open(arguments.chains):
        if line.startswith("chain "):
            _, index, clock, length = line.split()
            chains.append((int(index), clock, int(length), []))
        elif line.startswith("  "):
            chains[-1][3].append(line.strip().replace("\\", ""))
    check.expect(len(chains) == int(settings["scan_chain_count"]), f"{len(chains)} chains")
    flops = {name for name, value in components.items() if value[0].startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain[3]]
    check.expect(len(listed) == len(set(listed)) and set(listed) == flops,
                 f"chains hold every scan flop once ({len(listed)} listed, {len(flops)} placed)")
    for index, clock, length, members in chains:
        clocks = {trace(pin_net.get((flop, "CLK"))) for flop in members}
        previous = f"scan_in[{index}]"
        linked = True
        for flop in members:
            linked = linked and trace(pin_net.get((flop, "SI"))) == previous
            previous = flop
        ends = trace(pin_net.get(("PIN", f"scan_out[{index}]"))) == previous
        last_source = trace(pin_net.get((members[-1], "D"))) if members else None
        last_clock = trace(pin_net.get((last_source, "CLK"))) if last_source in components else None
        first_stage = last_source in settings["asynchronous_inputs"] or (last_clock is not None and last_clock != clock)
        check.expect(clocks == {clock} and linked and ends and length == len(members) and not first_stage,
                     f"chain {index}: {length} flops on {clock} only, linked scan_in to scan_out, ends off a synchronizer first stage")
    enables = {trace(pin_net.get((flop, "SE"))) for flop in flops}
    check.expect(enables == {"scan_en"}, f"every scan enable on the scan_en tree (roots: {sorted(map(str, enables))[:3]})")

    # Macro clocks: each clock pin on a gate of its own, fed from clk_core through buffers
    # alone, enabled by the macro's own enable of that port and tested by scan_en
    gates = {}
    ungated = []
    for name in macros:
        for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            driver = drivers.get(pin_net.get((name, pin)))
            master = components.get(driver[0], ("",))[0] if driver else ""
            if (not master.startswith("ICG")
                    or trace(pin_net.get((driver[0], "CLK")), through_gates=False) != "clk_core"
                    or (name, enable) not in pin_net
                    or source(pin_net.get((driver[0], "ENA")))[0] is None
                    or source(pin_net.get((driver[0], "ENA"))) != source(pin_net.get((name, enable)))
                    or trace(pin_net.get((driver[0], "SE"))) != "scan_en"):
                ungated.append(f"{name}/{pin}")
                continue
            gates.setdefault(driver[0], []).append(f"{name}/{pin}")
    shared = [gate for gate, pins in gates.items() if len(pins) > 1]
    check.expect(not ungated and not shared and len(gates) == 2 * len(macros),
                 f"every macro clock pin driven by a gate of its own, on clk_core, enabled by the pin's enable, tested by scan_en "
                 f"({len(gates)} gates{', ungated ' + ungated[0] if ungated else ''}{', shared ' + shared[0] if shared else ''})")

    # Spare modules: count, names on the grid and the mix of each
    spare_rows = settings["spare_rows"]
    tied_high = settings["spare_tied_high"]
    mix = sorted(master for row in spare_rows for master in row)
    grid = int(settings["spare_grid"])
    pitch = side / grid
    grid_names = {f"spare_{row}_{column}" for row in range(grid) for column in range(grid)
                  if not ((column + 0.5) * pitch > half + 1e-6 and (row + 0.5) * pitch > half + 1e-6)}
    modules = {}
    misnamed = []
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = re.match(r"(spare_\d+_\d+)_([a-z]+)_\d+$", name)
        if not match or match.group(2) != re.match(r"[A-Z]*", master).group(0).lower():
            misnamed.append(name)
            continue
        modules.setdefault(match.group(1), []).append(name)
    spare_cells = {name for names in modules.values() for name in names}
    count = int(settings["spare_module_count"])
    off_grid = sorted(set(modules) - grid_names)
    check.expect(len(modules) == count and not off_grid and not misnamed,
                 f"{len(modules)} spare modules, {count} expected, on the {grid} by {grid} grid less the notch"
                 f"{', off the grid ' + off_grid[0] if off_grid else ''}{', misnamed ' + misnamed[0] if misnamed else ''}")
    unlike = [module for module, names in sorted(modules.items()) if sorted(components[name][0] for name in names) != mix]
    check.expect(not unlike, f"every spare module holds the {len(mix)} cells of spare_rows "
                             f"({len(unlike)} differ{': ' + unlike[0] if unlike else ''})")
    if arguments.cells:
        if not os.path.isfile(arguments.cells):
            raise SystemExit(f"FAIL no cell list {arguments.cells}")
        approved = {line.strip() for line in open(arguments.cells) if line.strip() and not line.startswith("#")}
        barred = sorted({components[name][0] for name in spare_cells} - approved)
        check.expect(not barred, f"every spare cell on the approved list ({len(barred)} masters off it{': ' + barred[0] if barred else ''})")

    # Module boxes from their cells
    module_boxes = {}
    for module, names in modules.items():
        corners = [(x, y, x + sizes[master][0], y + sizes[master][1])
                   for master, x, y, _ in (components[name] for name in names)]
        module_boxes[module] = (min(box[0] for box in corners), min(box[1] for box in corners),
                                max(box[2] for box in corners), max(box[3] for box in corners))
    module_centres = {module: ((x0 + x1) / 2, (y0 + y1) / 2) for module, (x0, y0, x1, y1) in module_boxes.items()}

    # Reach: each cell centre to its nearest module centre. Buckets have the reach as side,
    # so a centre within reach lies in the cell's bucket or one of its eight neighbours.
    reach = float(settings["spare_reach"])
    buckets = {}
    for module, (x, y) in module_centres.items():
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y, module))
    worst = (0.0, None, None)
    beyond = 0
    cells = 0
    for name, (master, x, y, _) in components.items():
        if master.startswith(("fakeregfile", "TAPCELL", "FILLER", "DECAP")) or name in spare_cells:
            continue
        cells += 1
        x += sizes[master][0] / 2
        y += sizes[master][1] / 2
        column, row = int(x // reach), int(y // reach)
        near = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1) for centre in buckets.get((column + dx, row + dy), ())]
        distance, module = min(((math.hypot(x - cx, y - cy), module) for cx, cy, module in near), default=(math.inf, None))
        if distance > reach:
            beyond += 1
            distance, module = min(((math.hypot(x - cx, y - cy), module) for cx, cy, module in
                                    (centre for group in buckets.values() for centre in group)), default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, module)
    farthest = f"worst {worst[0]:.2f} um at {worst[1]} from {worst[2]}" if modules else "no module"
    check.expect(modules and beyond == 0,
                 f"every one of {cells} standard cells within {reach:g} um of a spare module centre ({beyond} beyond, {farthest})")

    # Keep-outs: spare cells off the macro halos
    halo_boxes = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for _, x0, y0, x1, y1 in boxes]

    def meets_halo(x0, y0, x1, y1):
        return any(x0 < a1 - 1e-6 and a0 < x1 - 1e-6 and y0 < b1 - 1e-6 and b0 < y1 - 1e-6 for a0, b0, a1, b1 in halo_boxes)

    in_halo = sorted(name for name in spare_cells if meets_halo(components[name][1], components[name][2],
                                                                components[name][1] + sizes[components[name][0]][0],
                                                                components[name][2] + sizes[components[name][0]][1]))
    check.expect(not in_halo, f"no spare cell in a macro halo ({len(in_halo)} found{': ' + in_halo[0] if in_halo else ''})")

    # Room around each module to the core edge and to the nearest halo. The module grown by
    # the clearance must fit, so that no module sits in a channel narrower than itself.
    clearance = float(settings["spare_clearance"])
    rooms = {}
    for module, (x0, y0, x1, y1) in module_boxes.items():
        edge = min(x0 - margin, y0 - margin, side - margin - x1, side - margin - y1, max(half - margin - x1, half - margin - y1))
        gaps = [max(a0 - x1, x0 - a1, b0 - y1, y0 - b1) for a0, b0, a1, b1 in halo_boxes]
        rooms[module] = min([edge] + gaps)
    crowded = sorted((room, module) for module, room in rooms.items() if room < clearance - 1e-6)
    check.expect(not crowded, f"every spare module at least {clearance:g} um inside the L core and clear of the macro halos "
                              f"({len(crowded)} not{f', least {crowded[0][0]:.3f} um at {crowded[0][1]}' if crowded else ''})")

    # Ties: gate inputs on the module's own tie nets, gate outputs open, tie nets within the module
    connections = {net: [(instance.replace("\\", ""), pin) for instance, pin in pairs
                         if instance == "PIN" or instance.replace("\\", "") in components]
                   for net, pairs in nets.items()}
    used = set()
    if arguments.spares_used:
        with open(arguments.spares_used) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words:
                    if words[0] not in ("connect", "disconnect") or len(words) < 3:
                        sys.exit(f"FAIL unread line in {arguments.spares_used}: {line.strip()}")
                    used.add(words[1].replace("\\", ""))
        print(f"spares: {len(used)} instances named by {arguments.spares_used} are exempt from the tie rules")
    untied = []
    for module, names in sorted(modules.items()):
        ties = {"TIELO": f"{module}_tie_lo", "TIEHI": f"{module}_tie_hi"}
        for net in ties.values():
            if net not in connections:
                untied.append(f"{net} missing")
            elif any(instance not in names and instance not in used for instance, _ in connections[net]):
                untied.append(f"{net} reaches outside {module}")
        for name in sorted(names):
            master = components[name][0]
            if master.startswith("SDFH") or name in used:
                continue
            kind = master[:5]
            for pin, direction in lef_pins[master].items():
                net = pin_net.get((name, pin))
                if kind in ties:
                    wanted = ties[kind]
                elif direction == "OUTPUT":
                    wanted = None
                else:
                    wanted = ties["TIEHI"] if master in tied_high else ties["TIELO"]
                if net != wanted:
                    untied.append(f"{name}/{pin} on {net}")
    check.expect(not untied, f"every spare gate input on its module's tie net, every gate output open, tie nets within "
                             f"their module ({len(untied)} found{': ' + untied[0] if untied else ''})")

    # Spare flops: tied data, scan enable and an ungated clk_core, each in a clk_core chain
    chain_clock = {flop: clock for _, clock, _, members in chains for flop in members}
    spare_flops = sorted(name for name in spare_cells if components[name][0].startswith("SDFH"))
    misfed = []
    for flop in spare_flops:
        if flop in used:
            continue
        module = flop.rsplit("_", 2)[0]
        if pin_net.get((flop, "D")) != f"{module}_tie_lo":
            misfed.append(f"{flop}/D on {pin_net.get((flop, 'D'))}")
        if source(pin_net.get((flop, "SE"))) != (("PIN", "scan_en"), 0):
            misfed.append(f"{flop}/SE not from scan_en")
        if trace(pin_net.get((flop, "CLK")), through_gates=False) != "clk_core":
            misfed.append(f"{flop}/CLK not from clk_core through buffers and inverters")
    check.expect(not misfed, f"every spare flop with D on its tie-low net, SE from scan_en, CLK from clk_core through "
                             f"buffers and inverters ({len(misfed)} found{': ' + misfed[0] if misfed else ''})")
    unchained = [flop for flop in spare_flops if chain_clock.get(flop) != "clk_core"]
    check.expect(not unchained, f"every one of {len(spare_flops)} spare flops in a clk_core chain "
                                f"({len(unchained)} not{': ' + unchained[0] if unchained else ''})")

    print(f"check_floorplan: {'FAIL, ' + str(check.failures) + ' failed' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
