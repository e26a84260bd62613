#!/usr/bin/env python3
"""Layout targets that the sign-off command does not measure."""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_sizes, read_settings  # noqa: E402

TOP_SIGNAL_LAYER = 7
IDEAL_CLOCK_SINKS = 64
CLOCK_PORTS = ("clk_core", "pclk")
REPORT_CORNERS = ("typical", "slow")
PHYSICAL_FILL = re.compile(r"^(FILLER|DECAP)")
ROUTE_WORDS = {"RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "NEW", "ROUTED", "FIXED", "COVER", "USE"}


def read_via_layers(paths, def_text):
    """Metal layers of every via that the LEFs and the DEF define."""
    layers = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*VIA\s+(\S+)", line)
            if match and not line.strip().startswith("VIARULE"):
                name = match.group(1)
                layers[name] = set()
            match = re.match(r"\s*LAYER\s+(M\d+)\s*;", line)
            if match and name:
                layers[name].add(int(match.group(1)[1:]))
            if re.match(r"\s*END\s+(\S+)", line) and name and line.split()[1] == name:
                name = None
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", def_text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                layers[match.group(1)] = {int(metal) for metal in re.findall(r"\bM(\d+)\b", entry)}
    return layers


def read_clock_table(path, def_file):
    """Rows of the port clock report by clock and corner, or a reason why there are none."""
    if not path or not os.path.exists(path):
        return {(clock, corner): f"no clock report {path or ''}".strip()
                for clock in CLOCK_PORTS for corner in REPORT_CORNERS}
    print(f"check_targets: reading {path}")
    lines = open(path).read().splitlines()
    if len(lines) < 3 or lines[0] != f"def {def_file}" or not lines[1].startswith("parasitics "):
        reason = f"the clock report {path} is not of {def_file}"
        return {(clock, corner): reason for clock in CLOCK_PORTS for corner in REPORT_CORNERS}
    print(f"check_targets: clock arrivals with parasitics from {lines[1].split(maxsplit=1)[1]}")
    header = lines[2].split()
    rows = {}
    for line in lines[3:]:
        fields = line.split()
        if len(fields) != len(header):
            raise SystemExit(f"check_targets: FAIL unparsed line in {path}: {line}")
        row = dict(zip(header, fields))
        try:
            for key in header:
                if key.endswith("_ps"):
                    row[key] = float(row[key])
                elif key.endswith("flops"):
                    row[key] = int(row[key])
        except ValueError:
            raise SystemExit(f"check_targets: FAIL unparsed line in {path}: {line}")
        rows[(row["clock"], row["corner"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--clock-table", help="port clock report that scripts/port_clock_report.tcl wrote for this DEF")
    # Port registers lie within 5% of the period or 30 ps of the mean arrival, whichever is wider, on ASAP7
    parser.add_argument("--port-skew-share", type=float, default=0.05)
    parser.add_argument("--port-skew-floor-ps", type=float, default=30.0)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    technology = os.path.join(platform, "asap7_tech_1x_201209.lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_32x46.lef", "fakeregfile_128x64.lef")]
    print(f"check_targets: reading {arguments.def_file}")
    opener = gzip.open if arguments.def_file.endswith(".gz") else open
    text = opener(arguments.def_file, "rt").read()
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(lefs)
    failures = 0

    def expect(condition, message):
        nonlocal failures
        print(("pass " if condition else "FAIL ") + message)
        failures += 0 if condition else 1

    # Utilization of the L core with cells, taps and macros
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    side = max(die)
    margin = float(settings["core_margin"])
    core_area = (side - 2 * margin) ** 2 - (side / 2) ** 2
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
        if master not in sizes:
            raise SystemExit(f"check_targets: FAIL no LEF size for {master}")
        width, height = sizes[master]
        kind = ("macros" if master.startswith("fakeregfile") else "taps" if master.startswith("TAPCELL")
                else "fill" if PHYSICAL_FILL.match(master) else "cells")
        area[kind] += width * height
    used = area["cells"] + area["taps"] + area["macros"]
    print(f"utilization of the L core ({core_area:.0f} um2, side {side:.2f} um): {100 * used / core_area:.1f}% "
          f"(cells {area['cells']:.0f}, taps {area['taps']:.0f}, macros {area['macros']:.0f} um2; "
          f"fill and decap {area['fill']:.0f} um2 not counted)")

    # Signal routing layers, wires and vias
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    routed = re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)\b([^\n]*)", nets)
    if not routed:
        expect(False, "signal routing on M1 to M7: the DEF holds no signal routes (not routed)")
    else:
        vias = read_via_layers([technology], text)
        wire_top = max(int(layer) for layer, _ in routed)
        via_names = {name for _, rest in routed for name in re.findall(r"\)\s+([A-Za-z_]\S*)", rest)} - ROUTE_WORDS
        unknown = sorted(name for name in via_names if name not in vias)
        via_top = max((max(vias[name]) for name in via_names if vias.get(name)), default=0)
        expect(not unknown, f"every via of the signal routes is defined ({len(unknown)} not: {unknown[:3]})")
        expect(wire_top <= TOP_SIGNAL_LAYER and via_top <= TOP_SIGNAL_LAYER,
               f"signal routing on M1 to M7: top wire on M{wire_top}, top via reaches M{via_top}, "
               f"{len(routed)} route segments")

    # Skew and insertion delay at the port registers, from the clock report of this DEF
    rows = read_clock_table(arguments.clock_table, arguments.def_file)
    for clock in CLOCK_PORTS:
        match = re.search(r"^\s*-\s+" + clock + r"\b(.*?);", nets, re.S | re.M)
        sinks = len(re.findall(r"\(\s+\S+\s+CLK\s+\)", match.group(1))) if match else 0
        if sinks > IDEAL_CLOCK_SINKS or not match:
            expect(False, f"skew and insertion delay at the port registers of {clock}: needs a routed database "
                          f"(the net drives {sinks} clock pins directly, so no tree is built)")
            continue
        for corner in REPORT_CORNERS:
            row = rows.get((clock, corner))
            if isinstance(row, str) or row is None:
                expect(False, f"skew and insertion delay at the port registers of {clock}, {corner}: "
                              f"{row or 'no row in the clock report'}")
                continue
            limit = max(arguments.port_skew_share * row["period_ps"], arguments.port_skew_floor_ps)
            expect(row["port_spread_ps"] <= limit,
                   f"port registers of {clock} at {corner}: {row['port_flops']} of {row['flops']} flops, "
                   f"arrival {row['port_min_ps']:.1f} to {row['port_max_ps']:.1f} ps, farthest "
                   f"{row['port_spread_ps']:.1f} ps from the mean of {row['mean_ps']:.1f} ps "
                   f"({row['farthest_flop']}), limit {limit:.1f} ps; all flops {row['min_ps']:.1f} to "
                   f"{row['max_ps']:.1f} ps, skew {row['skew_ps']:.1f} ps")

    print(f"check_targets: {'PASS' if not failures else 'FAIL, ' + str(failures) + ' failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
