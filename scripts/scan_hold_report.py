#!/usr/bin/env python3
"""Scan links and hold buffers of a placed or routed DEF."""

import argparse
import re
import sys

CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV)")
GATE = re.compile(r"^ICG")


def read_def(path):
    """Return the units, component masters and locations, and the nets' pins."""
    masters = {}
    locations = {}
    nets = {}
    units = None
    section = None
    entry = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    units = int(match.group(1))
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", text):
                section = text.split()[0]
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            entry = entry + " " + text if entry else text
            if not entry.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                if not match:
                    sys.exit(f"scan_hold_report: unparsed component: {entry[:120]}")
                name = match.group(1).replace("\\", "")
                masters[name] = match.group(2)
                locations[name] = (int(match.group(3)), int(match.group(4)))
            else:
                match = re.match(r"- (\S+)", entry)
                if not match:
                    sys.exit(f"scan_hold_report: unparsed net: {entry[:120]}")
                head = entry.split("+", 1)[0]
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                nets[match.group(1)] = pins
            entry = ""
    if units is None or not masters or not nets:
        sys.exit(f"scan_hold_report: {path} holds no units, components or nets")
    return units, masters, locations, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    units, masters, locations, nets = read_def(args.def_file)
    print(f"scan_hold_report: {len(masters)} components and {len(nets)} nets in {args.def_file}")

    # Index each pin's net and each net's driver
    net_of = {}
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin in ("clk_core", "pclk"):
                    driver_of[net] = ("PIN", pin)
                continue
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver_of[net] = (inst, pin)

    # Find the clock gate behind each flop through tree buffers and inverters
    def gate_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver_of:
                sys.exit(f"scan_hold_report: clock of {inst} has no driver")
            source, pin = driver_of[net]
            if source == "PIN":
                return "root"
            master = masters[source]
            if GATE.match(master):
                return source
            if not CLOCK_PASS.match(master):
                sys.exit(f"scan_hold_report: clock of {inst} passes {source} ({master})")
            net = net_of.get((source, "A"))
        sys.exit(f"scan_hold_report: clock of {inst} is deeper than 64 stages")

    # Read the chains
    chains = []
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                chains.append([])
                continue
            name = line.strip().replace("\\", "")
            if name not in masters:
                sys.exit(f"scan_hold_report: chain flop {name} is not in the DEF")
            chains[-1].append(name)
    if not chains:
        sys.exit(f"scan_hold_report: no chains in {args.chains}")

    # Count links that change clock gate and the distance between neighbours
    links = 0
    crossings = 0
    length = 0
    for chain in chains:
        gates = [gate_of(flop) for flop in chain]
        for index in range(1, len(chain)):
            links += 1
            if gates[index] != gates[index - 1]:
                crossings += 1
            (x0, y0), (x1, y1) = locations[chain[index - 1]], locations[chain[index]]
            length += abs(x1 - x0) + abs(y1 - y0)

    # Count hold buffers and those whose chain of hold buffers ends on a scan input
    hold = [name for name in masters if name.startswith("hold")]
    on_scan = 0
    for name in hold:
        net = net_of.get((name, "Y"))
        seen = 0
        while net is not None and seen < 64:
            loads = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != (name, "Y") and pin != "Y"]
            if any(pin == "SI" for _, pin in loads):
                on_scan += 1
                break
            followers = [inst for inst, pin in loads if inst.startswith("hold") and pin == "A"]
            if len(followers) != 1 or len(loads) != 1:
                break
            name = followers[0]
            net = net_of.get((name, "Y"))
            seen += 1

    print(f"scan links: {links}, of them between clock gates: {crossings}")
    print(f"scan wire between neighbours: {length / units / 1000:.1f} mm")
    print(f"hold buffers: {len(hold)}, of them ending on a scan input: {on_scan}")


if __name__ == "__main__":
    main()
