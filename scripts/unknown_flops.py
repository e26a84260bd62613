#!/usr/bin/env python3
"""Unknown flops of a gate-level four-state run."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from scan_chains import Tracer  # noqa: E402
from cell_models import read_models  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)")
REGISTER = re.compile(r"^(.*?)(\[\d+\])*(\$\S*)?$")


def read_vcd(path, scope, wanted, marker):
    """Values of the wanted nets of one scope when the marker net first rises, and at the end."""
    codes = {}
    depth = []
    values = {}
    at_marker = None
    marker_code = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                depth.append(line.split()[2])
            elif line.startswith("$upscope"):
                depth.pop()
            elif line.startswith("$var") and ".".join(depth) == scope:
                fields = line.split()
                name = fields[4]
                if int(fields[2]) == 1 and name in wanted:
                    codes.setdefault(fields[3], []).append(name)
                if name == marker:
                    marker_code = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        for line in handle:
            if line[0] in "01xzXZ":
                code = line[1:].strip()
                if code == marker_code and line[0] == "1" and at_marker is None:
                    at_marker = dict(values)
                if code in codes:
                    for name in codes[code]:
                        values[name] = line[0].lower()
    return at_marker, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="x_after_reset_tb.dut")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--log", help="log of the run, whose UNKNOWN lines are traced to flops")
    parser.add_argument("--depth", type=int, default=2, help="flop stages to trace back from an unknown output")
    arguments = parser.parse_args()

    # Find the output net of every flop
    netlist = gate_netlist.Netlist(arguments.netlist)
    tracer = Tracer(netlist, read_models(arguments.models))
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        if FLOP.match(master):
            pin = "QN" if "QN" in pins else "Q"
            outputs[name] = pins[pin][0]
    print(f"unknown_flops: {len(outputs)} flops in {arguments.netlist}, reading {arguments.vcd}")
    at_ready, values = read_vcd(arguments.vcd, arguments.scope, set(outputs.values()), "fe_ready")
    if at_ready is None:
        print("unknown_flops: FAIL fe_ready never rises in the dump")
        return 1
    missing = [name for name, net in outputs.items() if net not in values]
    if missing:
        print(f"unknown_flops: FAIL {len(missing)} flop outputs not in the dump, first {missing[0]}")
        return 1

    # Group the unknown flops by register, when fe_ready rises and at the end
    totals = collections.Counter(REGISTER.match(name).group(1) for name in outputs)
    for moment, snapshot in (("when fe_ready rises", at_ready), ("at the end", values)):
        unknown = {name for name, net in outputs.items() if snapshot.get(net, "x") in "xz"}
        registers = collections.Counter(REGISTER.match(name).group(1) for name in unknown)
        print(f"unknown_flops: {len(unknown)} of {len(outputs)} flops unknown {moment}, in {len(registers)} registers")
        for register, count in sorted(registers.items()):
            print(f"  {register:50s} {count:5d} of {totals[register]:5d} bits unknown")

    # Trace each unknown output bit back to unknown flops
    if arguments.log:
        bits = [line.split()[1] for line in open(arguments.log) if line.startswith("UNKNOWN ")]
        for bit in bits:
            start, _ = tracer.source(bit)
            frontier = [start[0]] if start and start[0] != "PIN" else []
            seen = set()
            driver = frontier[0] if frontier else start
            state = "unknown at the end" if driver in unknown else "known at the end"
            print(f"output {bit}: driven by {driver}, {state}")
            for level in range(arguments.depth):
                found = []
                next_frontier = []
                for instance in frontier:
                    for flop in cone(netlist, tracer, instance):
                        if flop not in seen:
                            seen.add(flop)
                            next_frontier.append(flop)
                            if flop in unknown:
                                found.append(flop)
                groups = collections.Counter(REGISTER.match(flop).group(1) for flop in found)
                print(f"  {level + 1} flop stages back: {len(found)} unknown flops "
                      + ", ".join(f"{register} ({count})" for register, count in groups.most_common(8)))
                frontier = next_frontier
    return 0


def cone(netlist, tracer, instance):
    """Flops that feed the D pin of a flop, or the inputs of any other cell."""
    master, pins = netlist.instances[instance]
    start = [pins["D"][0]] if FLOP.match(master) and "D" in pins else [
        bit for pin, bits in pins.items() if tracer.drivers.get(bits[0], (None,))[0] != instance for bit in bits]
    flops = set()
    seen = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = tracer.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        name = driver[0]
        driver_master, driver_pins = netlist.instances[name]
        if FLOP.match(driver_master):
            flops.add(name)
            continue
        for pin, bits in driver_pins.items():
            if pin != driver[1]:
                stack.extend(bits)
    return flops


if __name__ == "__main__":
    sys.exit(main())
