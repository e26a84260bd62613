#!/usr/bin/env python3
"""Cell usage against the approved list."""

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

MACROS = {"fakeregfile_32x46": 8, "fakeregfile_128x64": 4}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_LIMIT_PCT = 28.0


def def_masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = collections.Counter()
    inside = False
    with opener(path, "rt") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
    raise SystemExit(f"cell_usage: FAIL no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--approved", required=True)
    arguments = parser.parse_args()

    # Count every instance by master
    path = arguments.netlist or arguments.def_file
    print(f"cell_usage: counting the instances of {path}")
    if arguments.netlist:
        netlist = gate_netlist.Netlist(path)
        masters = collections.Counter(master for master, _ in netlist.instances.values())
    else:
        masters = def_masters(path)
    approved = {line.strip() for line in open(arguments.approved) if line.strip()}
    print(f"cell_usage: {len(approved)} approved cells in {arguments.approved}")

    # Sort the masters into list cells, macros and cells outside the list
    total = sum(masters.values())
    outside = {master: count for master, count in masters.items() if master not in approved and master not in MACROS}
    macros = {master: masters.get(master, 0) for master in MACROS}
    physical = sum(count for master, count in masters.items() if PHYSICAL.match(master))
    flavours = collections.Counter()
    for master, count in masters.items():
        match = FLAVOUR.search(master)
        flavours[match.group(1) if match else "macro" if master in MACROS else "other"] += count

    print()
    print(f"{'master':32s} {'instances':>9s}  list")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        state = "macro" if master in MACROS else "approved" if master in approved else "OUTSIDE"
        print(f"{master:32s} {count:9d}  {state}")
    print()
    print(f"{'group':32s} {'instances':>9s}")
    print(f"{'all':32s} {total:9d}")
    print(f"{'physical only (tap, filler, decap)':32s} {physical:9d}")
    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("macro", "macros")):
        print(f"{name:32s} {flavours[flavour]:9d}")
    print()

    failures = 0
    if flavours["other"]:
        print(f"FAIL {flavours['other']} instances of no known flavour")
        failures += 1
    if outside:
        print(f"FAIL {sum(outside.values())} instances outside the approved list: "
              + ", ".join(f"{master} ({count})" for master, count in sorted(outside.items())))
        failures += 1
    else:
        print("pass 0 instances outside the approved list, clock-tree, hold, tie, tap and filler cells included")
    for master, expected in MACROS.items():
        if macros[master] != expected:
            print(f"FAIL {macros[master]} instances of {master}, {expected} expected")
            failures += 1
    print(f"pass {sum(macros.values())} macros, which the list does not cover, "
          + ", ".join(f"{master} ({count})" for master, count in macros.items()))

    # SLVT share, of all instances and with physical-only cells aside
    logical = total - physical
    slvt_logical = flavours["SL"] - sum(count for master, count in masters.items()
                                        if PHYSICAL.match(master) and master.endswith("_SL"))
    for name, share in (("of all instances", 100.0 * flavours["SL"] / total),
                        ("with physical-only cells aside", 100.0 * slvt_logical / logical)):
        good = share <= SLVT_LIMIT_PCT
        print(f"{'pass' if good else 'FAIL'} SLVT share {name} {share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%")
        failures += 0 if good else 1

    print(f"cell_usage: {'PASS' if not failures else 'FAIL, ' + str(failures) + ' failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
