#!/usr/bin/env python3
"""Flavour wrappers for the kit's cell models."""

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")


def read_models(paths):
    models = {}
    for path in paths:
        for match in HEADER.finditer(open(path, errors="replace").read()):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(match.group(3)):
                for name in names.split(","):
                    directions[name.strip()] = direction
            models[match.group(1)] = [(port, directions.get(port)) for port in ports]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT cell models")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the masters of the netlist and the models on hand
    netlist = gate_netlist.Netlist(arguments.netlist)
    masters = collections.Counter(master for master, _ in netlist.instances.values())
    models = read_models(arguments.models)
    macros = set(read_models(arguments.macro_models))
    print(f"cell_models: {len(masters)} masters in {arguments.netlist}, {len(models)} kit models")

    # Write a wrapper of the RVT model for every LVT and SLVT master
    lines = ["// Flavour wrappers, written by scripts/cell_models.py", ""]
    missing = []
    wrapped = 0
    for master in sorted(masters):
        if master in models or master in macros:
            continue
        match = FLAVOUR.match(master)
        base = match.group(1) + "R" if match else None
        if base not in models:
            missing.append(master)
            continue
        ports = models[base]
        if any(direction is None for _, direction in ports):
            missing.append(master)
            continue
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} base_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        wrapped += 1
    if missing:
        print(f"cell_models: FAIL no model for {len(missing)} masters: {' '.join(missing)}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {wrapped} flavour wrappers in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
