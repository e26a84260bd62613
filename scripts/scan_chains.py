#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from cell_models import read_models  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            _, index, clock, length = line.split()
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line.startswith("  ") and line.strip():
            if not chains:
                raise SystemExit(f"scan_chains: FAIL flop before the first chain line in {path}")
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip() and not line.startswith("#"):
            raise SystemExit(f"scan_chains: FAIL line not read in {path}: {line.strip()}")
    return chains


class Tracer:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            ports = dict(models.get(FLAVOUR.sub("_ASAP7_75t_R", master), []))
            for pin, bits in pins.items():
                if ports.get(pin) == "output" or (not ports and pin.endswith("_out")):
                    for bit in bits:
                        self.drivers[bit] = (name, pin)
        for port, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.drivers[bit] = ("PIN", bit)

    def source(self, net, limit=200):
        """Follow buffers and inverters back from a net; give the source and the inversions."""
        inversions = 0
        for _ in range(limit):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            name, pin = driver
            if name == "PIN":
                return ("PIN", pin), inversions
            master, pins = self.netlist.instances[name]
            if PASS_THROUGH.match(master) or INVERTING.match(master):
                inversions += 1 if INVERTING.match(master) else 0
                net = pins["A"][0]
                continue
            return (name, pin), inversions
        return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include with the expected lengths and inversions")
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist} and {arguments.chains}")
    netlist = gate_netlist.Netlist(arguments.netlist)
    tracer = Tracer(netlist, read_models(arguments.models))
    chains = read_chains(arguments.chains)
    broken = 0

    # Trace every chain from scan_out back to scan_in
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        inversions = 0
        gated = 0
        faults = []
        if chain["length"] != len(flops):
            faults.append(f"header says {chain['length']} flops, {len(flops)} listed")
        previous = ("PIN", f"scan_in[{index}]")
        for flop in flops:
            if flop not in netlist.instances:
                faults.append(f"{flop} not in the netlist")
                previous = None
                continue
            master, pins = netlist.instances[flop]
            output = "QN" if "QN" in pins else "Q"
            if "SI" not in pins or output not in pins:
                faults.append(f"{flop} ({master}) has no SI or no output")
            else:
                source, stage_inversions = tracer.source(pins["SI"][0])
                if source != previous:
                    faults.append(f"SI of {flop} comes from {source}, expected {previous}")
                inversions += stage_inversions
            inversions += 1 if output == "QN" else 0
            clock_source, _ = tracer.source(pins.get("CLK", [""])[0])
            if clock_source and clock_source[0] != "PIN" and netlist.instances[clock_source[0]][0].startswith("ICG"):
                gated += 1
            previous = (flop, output)
        if "scan_out" in netlist.ports:
            source, stage_inversions = tracer.source(f"scan_out[{index}]")
            inversions += stage_inversions
            if source != previous:
                faults.append(f"scan_out[{index}] comes from {source}, expected {previous}")
        else:
            faults.append("the netlist has no scan_out port")
        chain["inversions"] = inversions
        status = "broken" if faults else "linked"
        print(f"chain {index:2d} {chain['clock']:8s} {len(flops):4d} flops, {gated:4d} behind clock gates, "
              f"{inversions:4d} inversions ({'inverting' if inversions % 2 else 'true'}), {status}")
        for fault in faults[:3]:
            print(f"  FAIL {fault}")
        broken += 1 if faults else 0

    # Write the expectations of the shift testbench
    with open(arguments.out, "w") as handle:
        handle.write("// Expected scan chains, written by scripts/scan_chains.py\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(chain["length"]) for chain in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
                     + ", ".join(str(chain["inversions"] % 2) for chain in chains) + "};\n")
        handle.write("localparam bit CHAIN_ON_PCLK [CHAIN_COUNT] = '{"
                     + ", ".join("1" if chain["clock"] == "pclk" else "0" for chain in chains) + "};\n")
    print(f"scan_chains: expectations in {arguments.out}")
    if broken:
        print(f"scan_chains: FAIL, {broken} chains broken in the netlist")
        return 1
    print(f"scan_chains: PASS, {len(chains)} chains linked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
