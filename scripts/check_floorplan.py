#!/usr/bin/env python3
"""Floorplan and scan check of a placed checkpoint_alias layout."""

import argparse
import gzip
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CLOCK_PORTS = ("clk_core", "pclk")
MAX_HALO = 2.0
MIN_ROW_CHANNEL = 14.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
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
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_32x46.lef", "fakeregfile_128x64.lef")]
    print(f"reading {arguments.settings}, {arguments.def_file} and {arguments.chains}")
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(lefs)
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

    print(f"check_floorplan: {'FAIL, ' + str(check.failures) + ' failed' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
