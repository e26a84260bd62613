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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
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

    # Skew and insertion delay at the port registers need the tree and its parasitics
    for clock in CLOCK_PORTS:
        match = re.search(r"^\s*-\s+" + clock + r"\b(.*?);", nets, re.S | re.M)
        sinks = len(re.findall(r"\(\s+\S+\s+CLK\s+\)", match.group(1))) if match else 0
        if sinks > IDEAL_CLOCK_SINKS or not match:
            expect(False, f"skew and insertion delay at the port registers of {clock}: needs a routed database "
                          f"(the net drives {sinks} clock pins directly, so no tree is built)")
        else:
            expect(False, f"skew and insertion delay at the port registers of {clock}: a tree is present, "
                          "and this script does not time it yet")

    print(f"check_targets: {'PASS' if not failures else 'FAIL, ' + str(failures) + ' failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
