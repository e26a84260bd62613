#!/usr/bin/env python3
"""Cell usage against the approved list."""

import argparse
import collections
import gzip
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import approved_cells  # noqa: E402
import gate_netlist  # noqa: E402

MACROS = {"fakeregfile_32x46": 8, "fakeregfile_128x64": 4}
MACRO_CLOCK_PINS = ("rclk", "wclk")
SLVT_LIMIT_PCT = 28.0
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
PHYSICAL_CLASSES = ("tap", "filler", "decap")

# Instance names given by the tree builder and by the flow's clock-tree script
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|macro_clock_root$|macro_clock_buffer_\d|register_clock_delay_\d)")
# Instance names given by the hold repair
HOLD_NAME = re.compile(r"^hold\d+$")

# Classes in the order in which their rules are applied
CLASS_RULES = (
    ("macros", "master is an SRAM macro: " + ", ".join(MACROS)),
    ("tap", "master TAPCELL*, the taps and end caps of the rows"),
    ("filler", "master FILLER*"),
    ("decap", "master DECAP*"),
    ("tie", "master TIEHI* or TIELO*"),
    ("flops", "master DFF* or SDF*"),
    ("latches", "master DHL* or DLL*"),
    ("clock gates", "master ICG*"),
    ("clock tree", "BUF*, INV* or CKINVDC* with a pin on a clock net"),
    ("hold buffers", "buffer or delay cell named hold<N> by the hold repair"),
    ("logic", "every other kit cell, with the data buffers of synthesis, port buffering and repair"),
)
# Classes in the order of the report
CLASSES = ["logic", "flops", "latches", "clock gates", "clock tree", "hold buffers", "tie", "macros",
           "tap", "filler", "decap"]
CLOCK_NET_RULE = ("A clock net is marked USE CLOCK in the DEF, holds a clock pin (CLK of a flop, "
                  "latch or clock gate, GCLK, or a macro's rclk or wclk), or is traced back from "
                  "one through buffers and inverters.")


class UsageError(Exception):
    pass


def read_def(path, with_nets):
    """Return {instance: master} and, when asked, {net: (use, [(instance, pin)])}."""
    opener = gzip.open if path.endswith(".gz") else open
    components = {}
    nets = {}
    section = None
    statement = None
    net = None
    connecting = False
    declared = {}
    with opener(path, "rt") as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                    statement = ""
                elif with_nets and line.startswith("NETS "):
                    section = "nets"
                if section:
                    declared[section] = int(line.split()[1])
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    if len(components) != declared["components"]:
                        raise UsageError(f"{path}: {len(components)} components read, "
                                         f"{declared['components']} declared")
                    if not with_nets:
                        return components, nets
                    continue
                statement += line
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    if len(words) < 3 or words[0] != "-":
                        raise UsageError(f"{path}: unreadable component: {statement.strip()[:100]}")
                    components[words[1]] = words[2]
                    statement = ""
                continue

            # Nets: connections come before the first '+', routing after it
            if line.startswith("END NETS"):
                if len(nets) != declared["nets"]:
                    raise UsageError(f"{path}: {len(nets)} nets read, {declared['nets']} declared")
                return components, nets
            text = line.strip()
            if net is None:
                if not text.startswith("- "):
                    raise UsageError(f"{path}: unreadable net: {text[:100]}")
                words = text.split(None, 2)
                name = words[1]
                net = nets[name] = ["SIGNAL", []]
                text = words[2] if len(words) > 2 else ""
                connecting = True
            if connecting:
                head, plus, _ = text.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance not in ("PIN", "*"):
                        net[1].append((instance, pin))
                connecting = not plus
            if "+ USE " in text:
                net[0] = re.search(r"\+ USE (\w+)", text).group(1)
            if text.endswith(";"):
                net = None
    if section is None:
        raise UsageError(f"no {'NETS' if components else 'COMPONENTS'} section in {path}")
    raise UsageError(f"{path} ends inside its {section} section")


def master_kind(master):
    """Return (kind, flavour tag) from the kit's naming, or None for a master that no rule reads."""
    if master in MACROS:
        return "macro", "macro"
    match = approved_cells.NAME.match(master)
    if not match:
        return None
    kinds = [kind for pattern, kind in approved_cells.KINDS if re.fullmatch(pattern, match.group("base"))]
    if len(kinds) != 1:
        return None
    return kinds[0], match.group("tag")


def clock_nets(nets, kinds):
    """Nets of the clock networks, traced back from the clock pins through buffers and inverters."""
    found = {name for name, (use, _) in nets.items() if use == "CLOCK"}
    pins_of = collections.defaultdict(dict)
    for name, (_, connections) in nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = name
            kind = kinds.get(instance)
            if (kind in ("flop", "latch", "clock gate") and pin in ("CLK", "GCLK")) or \
                    (kind == "macro" and pin in MACRO_CLOCK_PINS):
                found.add(name)
    queue = list(found)
    while queue:
        for instance, pin in nets[queue.pop()][1]:
            if kinds.get(instance) == "buffer" and pin == "Y":
                source = pins_of[instance].get("A")
                if source and source not in found:
                    found.add(source)
                    queue.append(source)
    return found, pins_of


def classify(instance, kind, on_clock_net):
    if kind is None:
        return "unclassified"
    if kind == "macro":
        return "macros"
    simple = {"tap": "tap", "filler": "filler", "decap": "decap", "tie": "tie", "flop": "flops",
              "latch": "latches", "clock gate": "clock gates"}
    if kind in simple:
        return simple[kind]
    if kind == "buffer" and on_clock_net:
        return "clock tree"
    if kind in ("buffer", "delay") and HOLD_NAME.match(instance):
        return "hold buffers"
    return "logic"


def read_rules(path, approved_count):
    """Rule counts that the list's own script recorded beside the list."""
    try:
        with open(path) as handle:
            record = json.load(handle)
        flavours = record["flavours"]
        groups = [record["installed"], record["kept"]]
        for rule in record["rules"]:
            if not (isinstance(rule["rule"], str) and isinstance(rule["text"], str)):
                raise UsageError(f"{path}: a rule without its name or text")
            groups += [rule["removed"], rule["matched"]]
        if not flavours or not record["rules"] or not isinstance(record["corner"], str):
            raise UsageError(f"{path} records no flavour, no rule or no corner")
        if any(not isinstance(group.get(flavour), int) for group in groups for flavour in flavours):
            raise UsageError(f"{path} lacks a count of some flavour")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise UsageError(f"cannot read the rule counts in {path}: {error}")
    kept = sum(record["kept"].values())
    if kept != approved_count:
        raise UsageError(f"{path} records {kept} kept cells, but the list holds {approved_count}")
    return record


def prose(text):
    return textwrap.wrap(text, 88, subsequent_indent="  ")


def table(rows, widths, aligns):
    lines = []
    for row in rows:
        cells = []
        for value, width, align in zip(row, widths, aligns):
            text = str(value)
            cells.append(text.ljust(width) if align == "<" else text.rjust(width))
        lines.append("  ".join(cells).rstrip())
    return lines


def report_text(source, approved_path, approved, instances, classes, tree_named, rules, verdicts, failed):
    tags = [tag for tag, _ in FLAVOURS] + ["macro"]
    grid = collections.Counter()
    for instance, (master, kind, tag) in instances.items():
        grid[(classes[instance], tag)] += 1
    physical = {instance for instance in instances if classes[instance] in PHYSICAL_CLASSES}
    counted = collections.Counter(instances[instance][2] for instance in instances if instance not in physical)
    apart = collections.Counter(instances[instance][2] for instance in physical)
    every = counted + apart

    lines = [f"Cell usage of {source}",
             f"approved list {approved_path} ({len(approved)} cells), report by scripts/cell_usage.py",
             f"result: {'FAIL' if failed else 'PASS'}", ""]
    lines += [line for verdict in verdicts for line in prose(verdict)]

    # Instances by class and threshold voltage
    lines += ["", "Instances by class and threshold voltage"]
    rows = [["class", "RVT", "LVT", "SLVT", "macro", "total"]]
    class_total = collections.Counter(classes.values())
    for name in CLASSES + (["unclassified"] if class_total["unclassified"] else []):
        rows.append([name, *[grid[(name, tag)] for tag in tags], class_total[name]])
    rows.append(["counted (physical aside)", *[counted[tag] for tag in tags], sum(counted.values())])
    rows.append(["physical only", *[apart[tag] for tag in tags], sum(apart.values())])
    rows.append(["all instances", *[every[tag] for tag in tags], sum(every.values())])
    lines += table(rows, [24, 7, 7, 7, 6, 7], "<>>>>>")

    # Class rules
    lines += ["", "Class rules, applied in this order"]
    lines += table([[name, rule] for name, rule in CLASS_RULES], [13, 0], "<<")
    lines += prose(CLOCK_NET_RULE)
    lines += prose(f"Clock-tree cells named by the tree builder or the flow's clock-tree script: {tree_named}.")
    lines += prose("Physical-only cells are the tap, filler and decap classes.")

    # Removal rules of the list
    flavours = rules["flavours"]
    installed = sum(rules["installed"].values())
    lines += ["", f"Approved list from the installed {', '.join(flavours)} views at {rules['corner']}"]
    rows = [["cells removed by each rule", *flavours, "total", "matched"]]
    for rule in rules["rules"]:
        rows.append([rule["rule"], *[rule["removed"][flavour] for flavour in flavours],
                     sum(rule["removed"].values()), sum(rule["matched"].values())])
    rows.append(["kept in the list", *[rules["kept"][flavour] for flavour in flavours],
                 sum(rules["kept"].values()), ""])
    rows.append(["installed", *[rules["installed"][flavour] for flavour in flavours], installed, ""])
    lines += table(rows, [32] + [5] * len(flavours) + [6, 7], "<" + ">" * (len(flavours) + 2))
    lines += prose("A cell that several rules match is removed by the first of them, and the matched "
                   "column counts it under each.")
    lines += [line for rule in rules["rules"] for line in prose(f"{rule['rule']}: {rule['text']}")]

    # Masters
    lines += ["", "Instances by master"]
    masters = collections.Counter(master for master, _, _ in instances.values())
    master_class = {}
    for instance, (master, _, _) in instances.items():
        master_class.setdefault(master, set()).add(classes[instance])
    rows = [["master", "instances", "list", "class"]]
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        state = "macro" if master in MACROS else "approved" if master in approved else "OUTSIDE"
        rows.append([master, count, state, ", ".join(sorted(master_class[master]))])
    lines += table(rows, [32, 9, 8, 0], "<><<")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--report", help="write the hand-off report here; needs --def")
    parser.add_argument("--rules", help="rule counts of the list, rules.json beside --approved by default")
    arguments = parser.parse_args()
    if arguments.report and not arguments.def_file:
        parser.error("--report needs --def, since the clock-tree class is read from the nets")

    # Drop an earlier report, so that a run that stops early leaves none behind
    if arguments.report and os.path.exists(arguments.report):
        os.remove(arguments.report)

    # Count every instance by master
    path = arguments.netlist or arguments.def_file
    print(f"cell_usage: counting the instances of {path}")
    try:
        if arguments.netlist:
            netlist = gate_netlist.Netlist(path)
            components = {instance: master for instance, (master, _) in netlist.instances.items()}
            nets = {}
        else:
            components, nets = read_def(path, bool(arguments.report))
        approved = {line.strip() for line in open(arguments.approved) if line.strip()}
        rules = None
        if arguments.report:
            rules_path = arguments.rules or os.path.join(os.path.dirname(arguments.approved), "rules.json")
            rules = read_rules(rules_path, len(approved))
    except (UsageError, OSError, gate_netlist.NetlistError) as error:
        print(f"cell_usage: FAIL {error}")
        return 1
    print(f"cell_usage: {len(components)} instances, {len(approved)} approved cells in {arguments.approved}")
    masters = collections.Counter(components.values())

    # Read the kind and flavour of every master
    kind_of = {master: master_kind(master) for master in masters}
    unknown = {master: masters[master] for master, kind in kind_of.items() if kind is None}
    instances = {instance: (master, *(kind_of[master] or (None, None))) for instance, master in components.items()}

    # Sort the masters into list cells, macros and cells outside the list
    total = sum(masters.values())
    outside = {master: count for master, count in masters.items() if master not in approved and master not in MACROS}
    macros = {master: masters.get(master, 0) for master in MACROS}
    physical_kinds = ("tap", "filler", "decap")
    physical = sum(1 for _, kind, _ in instances.values() if kind in physical_kinds)
    flavours = collections.Counter(tag for _, _, tag in instances.values())

    print()
    print(f"{'master':32s} {'instances':>9s}  list")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        state = "macro" if master in MACROS else "approved" if master in approved else "OUTSIDE"
        print(f"{master:32s} {count:9d}  {state}")
    print()
    print(f"{'group':32s} {'instances':>9s}")
    print(f"{'all':32s} {total:9d}")
    print(f"{'physical only (tap, filler, decap)':32s} {physical:9d}")
    for flavour, name in (*FLAVOURS, ("macro", "macros")):
        print(f"{name:32s} {flavours[flavour]:9d}")
    print()

    verdicts = []
    if unknown:
        verdicts.append(f"FAIL {sum(unknown.values())} instances of masters that no class rule reads: "
                        + ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())))
    if outside:
        verdicts.append(f"FAIL {sum(outside.values())} instances outside the approved list: "
                        + ", ".join(f"{master} ({count})" for master, count in sorted(outside.items())))
    else:
        verdicts.append("pass 0 instances outside the approved list, clock-tree, hold, tie, tap and filler cells "
                        "included")
    for master, expected in MACROS.items():
        if macros[master] != expected:
            verdicts.append(f"FAIL {macros[master]} instances of {master}, {expected} expected")
    verdicts.append(f"pass {sum(macros.values())} macros, which the list does not cover, "
                    + ", ".join(f"{master} ({count})" for master, count in macros.items()))

    # SLVT share, of all instances and with physical-only cells aside
    logical = total - physical
    slvt_logical = sum(1 for _, kind, tag in instances.values() if tag == "SL" and kind not in physical_kinds)
    for name, slvt, base in (("with physical-only cells aside", slvt_logical, logical),
                             ("of all instances", flavours["SL"], total)):
        share = 100.0 * slvt / base if base else 100.0
        good = base > 0 and share <= SLVT_LIMIT_PCT
        verdicts.append(f"{'pass' if good else 'FAIL'} SLVT share {name} {share:.1f}% ({slvt} of {base}), "
                        f"at most {SLVT_LIMIT_PCT:.0f}%")
    for verdict in verdicts:
        print(verdict)
    failures = sum(1 for verdict in verdicts if verdict.startswith("FAIL"))

    # Write the report, with every instance in a class
    if arguments.report:
        kinds = {instance: kind for instance, (_, kind, _) in instances.items()}
        clocks, pins_of = clock_nets(nets, kinds)
        classes = {instance: classify(instance, kind, any(net in clocks for net in pins_of[instance].values()))
                   for instance, kind in kinds.items()}
        named = [instance for instance in instances if TREE_NAME.match(instance)]
        stray = [instance for instance in named if classes[instance] != "clock tree"]
        unnamed = sum(1 for instance, name in classes.items() if name == "clock tree" and not TREE_NAME.match(instance))
        tree_named = f"{len(named)}, of which {len(stray)} are off the clock nets, and {unnamed} clock-tree " \
            "cells have other names"
        if stray:
            verdicts.append(f"FAIL {len(stray)} cells named by the clock-tree builder are not on a clock net, "
                            f"such as {stray[0]}")
            print(verdicts[-1])
            failures += 1
        text = report_text(path, arguments.approved, approved, instances, classes, tree_named, rules, verdicts,
                           failures > 0)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
        print(f"cell_usage: report written to {arguments.report}")

    print(f"cell_usage: {'PASS' if not failures else 'FAIL, ' + str(failures) + ' failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
