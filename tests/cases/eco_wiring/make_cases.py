#!/usr/bin/env python3
# ECO wiring cases from a routed base DEF

import os
import re
import sys
import types
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "scripts"))
import check_eco_wiring as wiring  # noqa: E402

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = [KIT_LEF / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
NEW_NET = "eco_rehearsal_net"
M2_PITCH = 36
M3_PITCH = 36
SITE_WIDTH = 54
# Half the M1 shape of VIA12 in doubled units, as the technology LEF draws it
ENCLOSURE = (18, 22)
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")
VERTICAL_M3 = re.compile(r"^(\s+NEW M3 \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \))$")
HORIZONTAL_M2 = re.compile(r"^(\s+NEW M2 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \))$")
VIA12 = re.compile(r"^\s+NEW M1 \( (-?\d+) (-?\d+) \) VIA12( ;)?$")
VIA23 = re.compile(r"^\s+NEW M2 \( -?\d+ -?\d+ \) VIA23$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit(f"eco wiring cases: FAIL {message}")


def section(lines, name):
    start = next((n for n, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((n for n in range(start or 0, len(lines)) if lines[n] == f"END {name}"), None)
    if start is None or end is None:
        fail(f"no {name} section in the base DEF")
    return start, end


# Split the NETS section into (first line, last line) of each net
def net_spans(lines, start, end):
    spans = []
    first = None
    for number in range(start + 1, end):
        if lines[number].startswith("    - "):
            first = number
        if lines[number].endswith(";"):
            spans.append((first, number))
    return spans


# Find the input pin under a VIA12 and another spot on that pin that holds the whole enclosure
def pin_under(design, macros, connections, x, y):
    for connection in connections:
        if connection[1] in OUTPUT_PINS:
            continue
        shapes = wiring.pin_shapes(design, [connection], macros, "M1", set())
        if not wiring.covered(enclosure(x, y), shapes):
            continue
        for step in (36, -36, 54, -54, 72, -72):
            if wiring.covered(enclosure(x, y + step), shapes):
                return connection, y + step
    return None, None


def enclosure(x, y):
    return (2 * x - ENCLOSURE[0], 2 * y - ENCLOSURE[1], 2 * x + ENCLOSURE[0], 2 * y + ENCLOSURE[1])


def choose_touched(lines, spans, design, macros):
    for first, last in spans:
        header = lines[first]
        if not header.endswith("+ USE SIGNAL") or "( PIN " in header:
            continue
        connections = CONNECTION.findall(header)
        if len(connections) < 3:
            continue
        body = range(first + 1, last + 1)
        segment = next((n for n in body if n < last and VERTICAL_M3.match(lines[n])), None)
        vias = [n for n in body if VIA12.match(lines[n])]
        if segment is None or len(vias) < 2:
            continue
        for via in vias:
            x, y = (int(value) for value in VIA12.match(lines[via]).groups()[:2])
            connection, moved_y = pin_under(design, macros, connections, x, y)
            if connection is not None:
                return first, last, segment, via, connection, (x, moved_y), vias
    fail("no signal net with an M3 segment and VIA12s on cell pins")


def choose_untouched(lines, spans, taken, pattern):
    for first, last in spans:
        if first == taken:
            continue
        for number in range(first + 1, last):
            if pattern.match(lines[number]):
                return number
    fail(f"no untouched net line like {pattern.pattern}")


def write_case(folder, base_def, lines, edits, touched):
    folder.mkdir(parents=True, exist_ok=True)
    link = folder / "base.def"
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(base_def)
    (folder / "touched.txt").write_text("# nets whose connections the patch changed\n" + "".join(f"{name}\n" for name in touched))
    with open(folder / "eco.def", "w") as handle:
        position = 0
        for number in sorted(edits):
            handle.write("\n".join(lines[position:number]) + ("\n" if number > position else ""))
            for line in edits[number]:
                handle.write(line + "\n")
            position = number + 1
        handle.write("\n".join(lines[position:]))
    print(f"eco wiring cases: wrote {folder}", flush=True)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_cases.py OUT_DIR BASE_DEF")
    out = Path(sys.argv[1])
    base_def = Path(sys.argv[2]).resolve()
    if not base_def.is_file():
        fail(f"no base DEF {base_def}")

    # Read the base and the cells
    with open(base_def) as handle:
        lines = handle.read().split("\n")
    macros = wiring.read_cells([str(path) for path in CELL_LEFS], 1000)
    component_start, component_end = section(lines, "COMPONENTS")
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    components = {}
    for line in lines[component_start + 1:component_end]:
        fields = line.split()
        components[fields[1]] = " ".join(fields[2:-1])
    design = types.SimpleNamespace(path=str(base_def), components=components)
    spans = net_spans(lines, nets_start, nets_end)

    # Pick the touched net and the pin that it hands to the new net
    first, last, segment, via, connection, (x, y), vias = choose_touched(lines, spans, design, macros)
    touched_name = lines[first].split()[1]
    print(f"eco wiring cases: touched net {touched_name}, pin {connection[0]} {connection[1]} moves to {NEW_NET}")

    # Build the good ECO: one M3 segment one track over, one pin handed to a new net whose via lands elsewhere on it
    good = {}
    good[first] = [lines[first].replace(f"( {connection[0]} {connection[1]} ) ", "", 1)]
    match = VERTICAL_M3.match(lines[segment])
    good[segment] = [f"{match.group(1)}{int(match.group(2)) + M3_PITCH}{match.group(3)}"]
    good[via] = []
    if via == last:
        previous = max(number for number in range(first, last) if number not in good or good[number])
        good[previous] = [(good.get(previous) or [lines[previous]])[0] + " ;"]
    count = int(lines[nets_start].split()[1])
    good[nets_start] = [f"NETS {count + 1} ;"]
    good[nets_end] = [
        f"    - {NEW_NET} ( {connection[0]} {connection[1]} ) + USE SIGNAL",
        f"      + ROUTED M1 ( {x} {y} ) VIA12",
        f"      NEW M2 ( {x} {y} ) ( {x + 5 * M2_PITCH} * ) ;",
        lines[nets_end],
    ]
    touched = [touched_name, NEW_NET]

    # Faults, one for each broken case
    def wire_moved(edits):
        number = choose_untouched(lines, spans, first, HORIZONTAL_M2)
        match = HORIZONTAL_M2.match(lines[number])
        edits[number] = [f"{match.group(1)}{int(match.group(2)) + M2_PITCH}{match.group(3)}"]
        return touched

    def via_removed(edits):
        edits[choose_untouched(lines, spans, first, VIA23)] = []
        return touched

    def filler_moved(edits):
        number = next((n for n in range(component_start, component_end) if lines[n].startswith("    - FILLER_")), None)
        if number is None:
            fail("no filler in the base DEF")
        match = POINT.search(lines[number])
        edits[number] = [lines[number][:match.start()] + f"( {int(match.group(1)) + SITE_WIDTH} {match.group(2)} )"
                         + lines[number][match.end():]]
        return touched

    def special_changed(edits):
        number = next((n for n in range(special_start, special_end) if "+ SHAPE FOLLOWPIN" in lines[n]
                       and len(POINT.findall(lines[n])) == 2), None)
        if number is None:
            fail("no follow-pin rail in the special nets")
        points = list(POINT.finditer(lines[number]))
        end = points[1]
        edits[number] = [lines[number][:end.start()] + f"( {int(end.group(1)) - SITE_WIDTH} {end.group(2)} )"
                         + lines[number][end.end():]]
        return touched

    def unlisted_net(edits):
        return [touched_name]

    def m1_added(edits):
        kept = next(number for number in vias if number != via)
        kept_x, kept_y = VIA12.match(lines[kept]).groups()[:2]
        routed = (edits.get(first + 1) or [lines[first + 1]])[0]
        if routed.endswith(";"):
            fail(f"net {touched_name} ends on its first wiring line")
        edits[first + 1] = [routed, f"      NEW M1 ( {kept_x} {kept_y} ) ( * {int(kept_y) + 108} )"]
        return touched

    cases = {
        "good": lambda edits: touched,
        "untouched_wire_moved": wire_moved,
        "untouched_via_removed": via_removed,
        "filler_moved": filler_moved,
        "special_net_changed": special_changed,
        "unlisted_new_net": unlisted_net,
        "m1_segment_added": m1_added,
    }
    for name, fault in cases.items():
        edits = dict(good)
        case_touched = fault(edits)
        write_case(out / name, base_def, lines, edits, case_touched)


if __name__ == "__main__":
    main()
