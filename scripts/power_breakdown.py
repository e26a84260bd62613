#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import unit_picture

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
MACRO_PINS = ("ren_in", "wen_in", "rclk", "wclk")
CLOCK_PINS = ("rclk", "wclk")
TOLERANCE_MW = 0.1

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP_MASTERS = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
GATE_MASTERS = re.compile(r"^ICG")
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf|macro_clock_|register_clock_delay)")
CLOCK_TREE_PARTS = {"clkbuf": "tree buffers", "macro_clock_": "macro clock buffers",
                    "register_clock_delay": "register delay buffers", None: "repeaters on clock nets"}
HOLD_NAMES = re.compile(r"^hold")
VOLTS = {"V": 1.0, "mV": 1e-3}
FARADS = {"pf": 1e-12, "ff": 1e-15}

CLASSES = [
    ("clock_pins", "Macro clock pins (rclk, wclk)"),
    ("macro_other", "Macro other pins and leakage"),
    ("assumed", "Assumed macro power"),
    ("flop", "Flops"),
    ("clock", "Clock tree"),
    ("gate", "Clock gates"),
    ("hold", "Hold buffers"),
    ("logic", "Combinational"),
    ("physical", "Taps and fill"),
]

# Give the reset synchronizers a unit of their own. The picture script's attribution steps
# read this list at call time, so it is replaced there.
unit_picture.UNITS = [entry for entry in unit_picture.UNITS if entry[0] != "apb"] + [
    ("apb", "APB registers", ("u_apb",), 0),
    ("reset", "Reset synchronizers", ("u_core_reset", "u_apb_reset"), 0),
]
UNIT_ROWS = [(key, label) for key, label, *_ in unit_picture.UNITS] + [
    ("spare", "Spare modules"),
    ("clock", "Clock tree"),
    ("other", "Other"),
    ("physical", "Taps and fill"),
]
UNIT_KEYS = {key for key, *_ in unit_picture.UNITS}
OTHER_PARTS = {"hold": "hold buffers", "scan": "scan buffers", "clock": "other cells on clock nets",
               "other": "cells with no neighbour in a unit", None: "cells named under no unit"}


def fail(message):
    sys.exit(f"power breakdown: FAIL, {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Read the per-instance power table
def read_instances(path):
    rows = []
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(header):
                    raise ValueError
                watts = [float(fields[column]) for column in index[2:]]
                if not all(math.isfinite(value) and value >= 0 for value in watts):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} does not parse: {chr(9).join(fields)[:120]!r}")
            rows.append((fields[index[0]], fields[index[1]], watts[-1]))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


# Read transition density and duty of every pin
def read_activity(path):
    activity = {}
    for number, line in enumerate(open(need(path)), start=1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line.strip())
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{path} line {number} does not parse: {line.strip()[:120]!r}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# Return the text inside the braces that open at the end of a pattern
def braced_block(text, pattern):
    match = re.search(pattern, text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[match.end():position]
    return None


# Read the energy per edge of a macro's clock pins, in joules
def read_macro_liberty(path):
    text = need(path).read_text()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"1(\w+)\"", text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not cell or not voltage or not capacitance or voltage.group(1) not in VOLTS \
            or capacitance.group(1).lower() not in FARADS:
        fail(f"{path} gives no cell, or no voltage and capacitance units that this script knows")
    joules = VOLTS[voltage.group(1)] * FARADS[capacitance.group(1).lower()]

    energies = {}
    for pin in CLOCK_PINS:
        block = braced_block(text, r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % pin)
        edges = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block or "")
            if not table:
                fail(f"{path}: pin {pin} of {cell.group(1)} has no {kind} table, so its energy per edge is unknown")
            values = {float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(1))}
            if len(values) != 1:
                fail(f"{path}: the {kind} of {cell.group(1)} pin {pin} varies with slew, which this script does not read")
            edges.append(values.pop())
        energies[pin] = joules * sum(edges) / 2
    return cell.group(1), energies


# Class a cell by its master, then by its name
def cell_class(inst, cell, macros, clock_cells):
    if unit_picture.PHYSICAL_MASTERS.match(cell):
        return "physical"
    if cell in macros:
        return "macro"
    if GATE_MASTERS.match(cell):
        return "gate"
    if FLOP_MASTERS.match(cell):
        return "flop"
    if HOLD_NAMES.match(inst):
        return "hold"
    if CLOCK_TREE_NAMES.match(inst) or inst in clock_cells:
        return "clock"
    return "logic"


# Print a simple reStructuredText table, columns aligned by "l" or "r"
def table(title, headers, rows, align):
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    for index, row in enumerate([headers] + rows):
        cells = [text.ljust(width) if side == "l" else text.rjust(width) for text, width, side in zip(row, widths, align)]
        lines.append("   " + "  ".join(cells).rstrip())
        if index == 0 or index == len(rows):
            lines.append(rule)
    print("\n".join(lines) + "\n")


# Read the run's power table, activity, report and macro views, and the assumed macro power
def read_run(run, limits):
    print(f"power breakdown: reading {run}")
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    figures = json.loads(need(run / "report.json").read_text()).get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if figure not in figures:
            fail(f"{run / 'report.json'} has no figure {figure}")
    with open(need(limits), "rb") as handle:
        assumed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not assumed_mw:
        fail(f"{limits} has no macro_mw under [power]")
    macros = dict(read_macro_liberty(path) for path in sorted((run / "power").glob("macro*.lib")))
    for cell in sorted(set(assumed_mw) - set(macros)):
        fail(f"{cell} has assumed power in {limits} but no Liberty in {run / 'power'}")
    if activity.get("clk_core", (0, 0))[0] <= 0:
        fail(f"{run / 'activity' / 'activity.tcl'} has no activity for the clk_core port")
    print(f"power breakdown: {len(instances)} instances, {len(activity)} pins with activity, "
          f"{len(macros)} macro Liberty files")
    return instances, activity, figures, assumed_mw, macros


# Give every cell a unit label, and find the repeaters on clock nets
def attribute_units(cells, macros, def_file):
    if not def_file:
        components = {inst: (cell, 0.0, 0.0, "N") for inst, cell in cells.items()}
        return unit_picture.attribute_by_name(components, {}, set(), set()), set()

    print(f"power breakdown: reading {def_file}")
    _die, components, _pins, nets, clock_nets, _wires = unit_picture.read_def(need(Path(def_file)), False)
    differ = set(components) ^ set(cells)
    if differ:
        fail(f"the DEF and instances.tsv differ in {len(differ)} instances, such as {sorted(differ)[0]}")
    clock_pins = {(cell, pin) for cell in macros for pin in CLOCK_PINS}
    labels = unit_picture.attribute_by_name(components, nets, clock_nets, clock_pins)
    named = sum(1 for label in labels.values() if label in UNIT_KEYS)
    rounds = unit_picture.attribute_by_neighbours(components, nets, clock_nets, labels)
    repeaters = set()
    for net in clock_nets:
        for inst, _pin in nets[net]:
            if inst in components and unit_picture.REPEATER_MASTERS.match(components[inst][0]):
                repeaters.add(inst)
    extra = sum(1 for inst in repeaters if not CLOCK_TREE_NAMES.match(inst))
    print(f"power breakdown: {len(clock_nets)} clock nets, {extra} repeaters on them outside the named tree, "
          f"{named} cells named under a unit, neighbours followed over {rounds} rounds")
    return labels, repeaters


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by class, unit and macro.")
    parser.add_argument("--run", required=True, help="sign-off run folder, such as build/signoff/checkpoint_alias")
    parser.add_argument("--limits", required=True, help="the configuration's limits file, for the assumed macro power")
    parser.add_argument("--def", dest="def_file", help="final DEF, to give unnamed cells the unit of their neighbours")
    args = parser.parse_args()
    run = Path(args.run)
    instances, activity, figures, assumed_mw, macros = read_run(run, Path(args.limits))
    clock_rate = activity["clk_core"][0]

    # Check every macro's pins and assumed power
    cells = {inst: cell for inst, cell, _watts in instances}
    macro_instances = sorted(inst for inst, cell in cells.items() if cell in macros)
    if not macro_instances:
        fail(f"no instance of {', '.join(sorted(macros))} in instances.tsv")
    missing = [f"{inst}.{pin}" for inst in macro_instances for pin in MACRO_PINS if f"{inst}.{pin}" not in activity]
    if missing:
        fail(f"no activity for macro pin {', '.join(missing)}")
    for inst in macro_instances:
        if cells[inst] not in assumed_mw:
            fail(f"macro {inst} ({cells[inst]}) has no macro_mw in {args.limits}")
    labels, clock_cells = attribute_units(cells, macros, args.def_file)

    # Sum by class and by unit
    by_class = defaultdict(float)
    class_count = defaultdict(int)
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    tree_parts = defaultdict(float)
    other_parts = defaultdict(int)
    spare_flops = [0, 0.0]
    for inst, cell, watts in instances:
        kind = cell_class(inst, cell, macros, clock_cells)
        by_class[kind] += 1e3 * watts
        class_count[kind] += 1
        if kind == "clock":
            part = CLOCK_TREE_NAMES.match(inst)
            tree_parts[CLOCK_TREE_PARTS[part.group(1) if part else None]] += 1e3 * watts
        label = labels.get(inst)
        unit = label if label in UNIT_KEYS or label == "spare" else kind if kind in ("clock", "physical") else "other"
        if label == "spare" and kind == "flop":
            spare_flops[0] += 1
            spare_flops[1] += 1e3 * watts
        if unit == "other":
            other_parts[OTHER_PARTS[label]] += 1
        by_unit[unit][0] += 1
        if kind == "macro":
            by_unit[unit][1] += 1e3 * watts + assumed_mw[cell]
        else:
            by_unit[unit][2] += 1e3 * watts

    # Split the macros' Liberty power at their clock pins
    pin_power = {}
    for inst in macro_instances:
        for pin in CLOCK_PINS:
            pin_power[inst, pin] = 1e3 * macros[cells[inst]][pin] * activity[f"{inst}.{pin}"][0]
    by_class["clock_pins"] = sum(pin_power.values())
    by_class["macro_other"] = by_class.pop("macro") - by_class["clock_pins"]
    by_class["assumed"] = sum(assumed_mw[cells[inst]] for inst in macro_instances)
    if by_class["macro_other"] < 0:
        fail(f"the clock pins' {by_class['clock_pins']:.3f} mW exceed the macros' own power in instances.tsv")
    toggles = sum(activity[f"{inst}.{pin}"][0] for inst in macro_instances for pin in CLOCK_PINS)
    energies = sorted({f"{1e12 * macros[cells[inst]][pin]:g}" for inst in macro_instances for pin in CLOCK_PINS})

    # Print the class table
    counts = {"clock_pins": f"{len(pin_power)} pins", "macro_other": f"{len(macro_instances)} macros",
              "assumed": f"{len(macro_instances)} macros"}
    notes = {
        "clock_pins": f"{toggles / 1e9:.2f} G transitions/s in all, {', '.join(energies)} pJ per edge",
        "macro_other": "Liberty power less the clock pins",
        "assumed": ", ".join(f"{value:g} mW per {cell}" for cell, value in sorted(assumed_mw.items())),
        "clock": ", ".join(f"{value:.2f} {part}" for part, value in tree_parts.items()),
    }
    total = sum(by_class.values())
    heading = f"{run.name}, clk_core {clock_rate / 2e6:.1f} MHz in the activity"
    rows = [[label, counts.get(key, f"{class_count[key]} cells"), f"{by_class[key]:.2f}",
             f"{100 * by_class[key] / total:.1f}", notes.get(key, "")] for key, label in CLASSES]
    rows.append(["Total", f"{len(instances)} cells", f"{total:.2f}", "100.0", ""])
    table(f"Power by class, {heading}", ["Class", "Count", "mW", "%", "Note"], rows, "lrrrl")

    # Print the unit table
    other_label = "Other" if args.def_file else "Unnamed logic"
    rows = []
    for key, label in UNIT_ROWS:
        count, macro_mw, logic_mw = by_unit[key]
        rows.append([other_label if key == "other" else label, str(count), f"{macro_mw:.2f}", f"{logic_mw:.2f}",
                     f"{macro_mw + logic_mw:.2f}"])
    rows.append(["Total", str(len(instances)), f"{sum(row[1] for row in by_unit.values()):.2f}",
                 f"{sum(row[2] for row in by_unit.values()):.2f}", f"{total:.2f}"])
    method = "by name and netlist neighbours" if args.def_file else "by name only"
    table(f"Power by unit ({method}), {heading}", ["Unit", "Cells", "Macros mW", "Logic mW", "Total mW"], rows, "lrrrr")
    print(f"power breakdown: {other_label} holds " + ", ".join(f"{count} {part}" for part, count in other_parts.items()))
    if by_unit["spare"][0]:
        print(f"power breakdown: spare modules {by_unit['spare'][2]:.3f} mW in {by_unit['spare'][0]} cells, "
              f"of which {spare_flops[1]:.3f} mW in {spare_flops[0]} flops on the clk_core tree")

    # Print the enables and clock rates of every macro
    rows = []
    for inst in macro_instances:
        rows.append([inst, cells[inst], f"{activity[inst + '.ren_in'][1]:.3f}", f"{activity[inst + '.wen_in'][1]:.3f}",
                     f"{activity[inst + '.rclk'][0] / clock_rate:.3f}", f"{activity[inst + '.wclk'][0] / clock_rate:.3f}",
                     f"{pin_power[inst, 'rclk'] + pin_power[inst, 'wclk']:.2f}"])
    table(f"Macro enables and clock pins, {heading}",
          ["Macro", "Cell", "ren_in high", "wen_in high", "rclk / clk_core", "wclk / clk_core", "Clock pins mW"],
          rows, "llrrrrr")

    # Check the sums against the run's report
    failures = 0
    macro_mw = by_class["clock_pins"] + by_class["macro_other"] + by_class["assumed"]
    for label, ours, figure in (("classes", total, "power_mw"), ("macros", macro_mw, "macro_power_mw")):
        difference = ours - figures[figure]
        verdict = "within" if abs(difference) <= TOLERANCE_MW else "beyond"
        failures += verdict == "beyond"
        print(f"power breakdown: {label} add up to {ours:.3f} mW, report.json {figure} is {figures[figure]:.3f} mW, "
              f"difference {difference:+.3f} mW, {verdict} {TOLERANCE_MW} mW")
    if failures:
        fail("the breakdown does not add up to the run's report")
    print(f"power breakdown: PASS, {total:.2f} mW, of which {macro_mw:.2f} mW in {len(macro_instances)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
