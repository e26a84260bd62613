#!/usr/bin/env python3
"""Approved cell list for ASAP7."""

import argparse
import collections
import gzip
import json
import os
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}

NAME = re.compile(
    r"^(?P<base>[A-Z0-9_]+?)"
    r"(?:x(?P<drive>\d*p?\d+)(?P<variant>[A-Za-z]*))?"
    r"_ASAP7_75t_(?P<tag>R|L|SL)$")

KINDS = (
    (r"(AND|NAND|OR|NOR)[2-5]|XOR2|XNOR2|FA|HA|MAJ|MAJI", "logic"),
    (r"(AO|AOI|OA|OAI)\d+", "and-or"),
    (r"[AO]\d([AO]\d)+I", "and-or"),
    (r"BUF|INV|CKINVDC", "buffer"),
    (r"HB\d", "delay"),
    (r"DFF[A-Z0-9]*|SDF[HL]", "flop"),
    (r"DHL|DLL", "latch"),
    (r"ICG", "clock gate"),
    (r"TIEHI|TIELO", "tie"),
    (r"FILLER", "filler"),
    (r"DECAP", "decap"),
    (r"TAPCELL|TAPCELL_WITH_FILLER", "tap"),
)
SEQUENTIAL = ("flop", "latch", "clock gate")
PHYSICAL = {"filler": "SPACER", "decap": "SPACER", "tap": "WELLTAP"}

RULE_DRIVE = "drive below x1"
RULE_GROUP = "and-or with a three-input group"
RULE_SLVT = "SLVT flop, latch or clock gate"
RULES = (RULE_DRIVE, RULE_GROUP, RULE_SLVT)
RULE_TEXT = {
    RULE_DRIVE: "the drive in the name (xp33, xp5, xp67 and so on) is under 1, fillers aside",
    RULE_GROUP: "a digit of an AO, AOI, OA or OAI name, or of an A2O1A1I-style name, is 3 or more",
    RULE_SLVT: "an SLVT cell whose Liberty holds an ff, a latch or an integrated clock gate",
}


class CellError(Exception):
    pass


def fail(message):
    print(f"approved_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def liberty_cells(path):
    """Map each cell of a Liberty file to its sequential kind or None."""
    text = read_text(path)
    cells = {}
    header = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
    starts = [(match.start(), match.end(), match.group(1)) for match in header.finditer(text)]
    if not starts:
        raise CellError(f"{path}: no cell group found")
    for index, (_, body_start, name) in enumerate(starts):
        last = index + 1 == len(starts)
        body = text[body_start:len(text) if last else starts[index + 1][0]]
        balance = 1 + body.count("{") - body.count("}")
        if balance != (-1 if last else 0):
            raise CellError(f"{path}: braces of cell {name} do not balance")
        if "clock_gating_integrated_cell" in body:
            kind = "clock gate"
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            kind = "flop"
        elif re.search(r"^\s*latch\s*\(", body, re.M):
            kind = "latch"
        else:
            kind = None
        if name in cells:
            raise CellError(f"{path}: cell {name} appears twice")
        cells[name] = kind
    return cells


def lef_macros(path):
    """Map each macro of a LEF file to its CLASS line."""
    macros = {}
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
                macros[current] = None
            elif current and words and words[0] == "CLASS" and macros[current] is None:
                macros[current] = " ".join(word for word in words[1:] if word != ";")
            elif current and words[:2] == ["END", current]:
                current = None
    if not macros:
        raise CellError(f"{path}: no MACRO found")
    return macros


def find_one(folder, pattern, what):
    matches = sorted(name for name in os.listdir(folder) if re.fullmatch(pattern, name))
    if len(matches) != 1:
        found = ", ".join(matches) if matches else "none"
        raise CellError(f"{what}: expected exactly one file matching {pattern} in {folder}, found {found}")
    return os.path.join(folder, matches[0])


def drive_value(text):
    return float(text.replace("p", "."))


# Each digit of an AND-OR or OR-AND name counts the inputs of one group, so AO332
# has groups of 3, 3 and 2 inputs and A2O1A1I groups of 2, 1 and 1. A cell with a
# digit of 3 or more has a three-input group.
def and_or_groups(base):
    match = re.fullmatch(r"(?:AO|AOI|OA|OAI)(\d+)", base)
    if match:
        return [int(digit) for digit in match.group(1)]
    match = re.fullmatch(r"((?:[AO]\d)+)I", base)
    if match:
        return [int(digit) for digit in re.findall(r"\d", match.group(1))]
    raise CellError(f"cannot read the groups of {base}")


def classify(name, flavour, sequential_kind, lef_class):
    """Return (kind, rules) for one cell, rules in the order of RULES; a kept cell has none."""
    match = NAME.match(name)
    if not match:
        raise CellError(f"{name}: name does not follow the kit's pattern")
    if match.group("tag") != FLAVOURS[flavour]:
        raise CellError(f"{name}: found in the {flavour} views")
    base = match.group("base")
    kinds = [kind for pattern, kind in KINDS if re.fullmatch(pattern, base)]
    if len(kinds) != 1:
        raise CellError(f"{name}: cannot classify family {base}")
    kind = kinds[0]

    # Check the name against the views
    if kind in SEQUENTIAL or sequential_kind:
        if sequential_kind != kind:
            raise CellError(f"{name}: named as {kind} but its Liberty shows {sequential_kind or 'no state'}")
    if kind in PHYSICAL:
        if lef_class is None or PHYSICAL[kind] not in lef_class:
            raise CellError(f"{name}: {kind} cell with LEF class {lef_class}")
    elif lef_class is None:
        raise CellError(f"{name}: no LEF macro")

    # Test every rule, so that overlaps can be counted; the first one removes the cell
    drive = match.group("drive")
    if drive is None and kind not in ("filler", "tap"):
        raise CellError(f"{name}: no drive strength in the name")
    rules = []
    if drive is not None and kind != "filler" and drive_value(drive) < 1.0:
        rules.append(RULE_DRIVE)
    if kind == "and-or" and max(and_or_groups(base)) >= 3:
        rules.append(RULE_GROUP)
    if flavour == "SLVT" and kind in SEQUENTIAL:
        rules.append(RULE_SLVT)
    return kind, rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser.add_argument("--lib-dir", default=os.path.join(platform, "lib", "NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    kept = []
    removed = collections.defaultdict(list)
    libraries = []
    counts = collections.Counter()
    matched = collections.Counter()
    try:
        for flavour in args.flavours:
            if flavour not in FLAVOURS:
                raise CellError(f"unknown flavour {flavour}")
            tag = FLAVOURS[flavour]
            print(f"approved_cells: reading {flavour} at {args.corner}")

            # Read the Liberty of each family and the flavour's LEF
            sequential = {}
            for family in FAMILIES:
                path = find_one(args.lib_dir, rf"asap7sc7p5t_{family}_{flavour}_{args.corner}_nldm_\d+\.lib(\.gz)?",
                                f"{flavour} {family} Liberty")
                libraries.append(path)
                for name, kind in liberty_cells(path).items():
                    if name in sequential:
                        raise CellError(f"{name}: in two {flavour} Liberty files")
                    sequential[name] = kind
            lef_path = find_one(args.lef_dir, rf"asap7sc7p5t_28_{tag}_1x_\d+a?\.lef", f"{flavour} LEF")
            macros = lef_macros(lef_path)

            # Classify every cell of either view
            for name in sorted(set(sequential) | set(macros)):
                kind, rules = classify(name, flavour, sequential.get(name), macros.get(name))
                if name not in sequential and kind not in PHYSICAL:
                    raise CellError(f"{name}: {kind} cell without Liberty")
                rule = rules[0] if rules else None
                counts[(flavour, rule or "kept")] += 1
                for each in rules:
                    matched[(flavour, each)] += 1
                if rule:
                    removed[rule].append(name)
                else:
                    kept.append(name)
    except (CellError, OSError) as error:
        fail(error)

    os.makedirs(args.out, exist_ok=True)
    dont_use = sorted(name for names in removed.values() for name in names)
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(kept)))
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in dont_use))
    with open(os.path.join(args.out, "liberty.txt"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in libraries))

    # Write the summary by rule and flavour
    columns = ["kept", *RULES]
    lines = ["flavour\t" + "\t".join(columns)]
    for flavour in args.flavours:
        lines.append(flavour + "\t" + "\t".join(str(counts[(flavour, column)]) for column in columns))
    lines.append("total\t" + "\t".join(str(sum(counts[(flavour, column)] for flavour in args.flavours))
                                      for column in columns))
    lines.append("")
    for rule in RULES:
        lines.append(f"{rule}: {RULE_TEXT[rule]}")
    lines.append("")
    for rule in columns[1:]:
        lines.append(f"{rule}: " + " ".join(sorted(removed[rule])))
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary.split("\n\n")[0])

    # Record the counts of each rule for the cell-usage report. A cell that several
    # rules match is removed by the first in RULES, and matched counts it under each.
    record = {
        "corner": args.corner,
        "flavours": list(args.flavours),
        "installed": {flavour: sum(counts[(flavour, column)] for column in columns) for flavour in args.flavours},
        "kept": {flavour: counts[(flavour, "kept")] for flavour in args.flavours},
        "rules": [{"rule": rule, "text": RULE_TEXT[rule],
                   "removed": {flavour: counts[(flavour, rule)] for flavour in args.flavours},
                   "matched": {flavour: matched[(flavour, rule)] for flavour in args.flavours}}
                  for rule in RULES],
    }
    with open(os.path.join(args.out, "rules.json"), "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    print(f"approved_cells: {len(kept)} kept, {len(dont_use)} removed, written to {args.out}")


if __name__ == "__main__":
    main()
