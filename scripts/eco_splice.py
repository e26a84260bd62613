#!/usr/bin/env python3
"""Splice the routed ECO nets into the patched layout."""

import argparse
import re
import sys


def net_entries(lines):
    """Return the NETS section's bounds and each net's first and last line."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"eco splice: unread line {index + 1} in NETS: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"eco splice: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        index += 1
    return start, end, entries


def via_section(lines):
    text = "\n".join(lines)
    start = text.find("\nVIAS ")
    end = text.find("\nEND VIAS")
    if start < 0 or end < 0:
        raise SystemExit("eco splice: a layout has no VIAS section")
    return text[start:end]


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip() and not line.startswith("#")]
    if not touched:
        raise SystemExit("eco splice: the patch touched no net")
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    # The routing session must not have made via definitions of its own
    if via_section(patched) != via_section(routed):
        raise SystemExit("eco splice: the routing session's VIAS differ from the patched layout's")
    _, _, patched_nets = net_entries(patched)
    _, _, routed_nets = net_entries(routed)
    print(f"eco splice: {len(patched_nets)} nets in the patched layout, {len(touched)} touched")

    # Take each touched net's entry from the routing session, with the same pins and a wire
    replacement = {}
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            raise SystemExit(f"eco splice: touched net {name} is missing from a layout")
        first, last = patched_nets[name]
        old = "\n".join(patched[first:last + 1])
        first, last = routed_nets[name]
        new = "\n".join(routed[first:last + 1])
        if connections(old) != connections(new):
            raise SystemExit(f"eco splice: net {name} has other pins in the routing session")
        if "+ ROUTED" not in new:
            raise SystemExit(f"eco splice: net {name} was not routed")
        replacement[patched_nets[name][0]] = (patched_nets[name][1], routed[first:last + 1])
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (\S+) \( [-\d*]+ [-\d*]+ \) \(", new)))
        print(f"eco splice: {name} wired on {' '.join(layers)}")

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, lines = replacement[index]
            out.extend(lines)
            index = last + 1
            continue
        out.append(patched[index])
        index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
