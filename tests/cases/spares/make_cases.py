#!/usr/bin/env python3
# Placed layouts for the spare module checks

import math
import os
import re
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SETTINGS = HERE.parents[2] / "flow/settings.tcl"
LEF_DIR = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_32x46.lef", "fakeregfile_128x64.lef")
MODULE = "spare_3_3"


def setting(name):
    match = re.search(rf"(?m)^set\s+{name}\s+(\S+)\s*$", SETTINGS.read_text())
    if not match:
        raise SystemExit(f"spare cases: no {name} in {SETTINGS}")
    return float(match.group(1))


def read_sizes():
    sizes = {}
    for name in LEFS:
        text = (LEF_DIR / name).read_text()
        for master, width, height in re.findall(r"(?ms)^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text):
            sizes[master] = (float(width), float(height))
    return sizes


class Layout:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.components = self.section("COMPONENTS")
        self.nets = self.section("NETS")
        self.connections = {name: self.connections_of(entry) for name, entry in self.nets.items()}
        self.pin_net = {pair: net for net, pairs in self.connections.items() for pair in pairs}
        self.changed = set()

    # Split a section into its entries by name, in file order
    def section(self, keyword):
        match = re.search(rf"\n{keyword} \d+ ;\n(.*?)\nEND {keyword}\n", self.text, re.S)
        if not match:
            raise SystemExit(f"spare cases: no {keyword} section")
        entries = {}
        for entry in re.split(r"(?m)^(?=\s*- )", match.group(1) + "\n"):
            if entry.strip():
                entries[re.match(r"\s*-\s+(\S+)", entry).group(1)] = entry
        return entries

    @staticmethod
    def connections_of(entry):
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        return re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head)

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def master(self, name):
        return re.match(r"\s*-\s+\S+\s+(\S+)", self.components[name]).group(1)

    def box(self, names, sizes):
        corners = []
        for name in names:
            x, y = self.place(name)
            width, height = sizes[self.master(name)]
            corners.append((x, y, x + width, y + height))
        return (min(box[0] for box in corners), min(box[1] for box in corners),
                max(box[2] for box in corners), max(box[3] for box in corners))

    def place(self, name):
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.components[name])
        return int(match.group(1)) / self.units, int(match.group(2)) / self.units

    def move(self, name, dx, dy):
        x, y = self.place(name)
        x = round((x + dx) * self.units)
        y = round((y + dy) * self.units)
        self.components[name] = re.sub(r"(\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+\s*\)", rf"\g<1> {x} {y} )",
                                       self.components[name], count=1)

    def connect(self, net, instance, pin):
        self.connections.setdefault(net, []).append((instance, pin))
        self.pin_net[(instance, pin)] = net
        self.changed.add(net)

    def disconnect(self, net, instance, pin):
        self.connections[net].remove((instance, pin))
        self.pin_net.pop((instance, pin), None)
        self.changed.add(net)

    def remove_net(self, net):
        for pair in self.connections.pop(net):
            if self.pin_net.get(pair) == net:
                del self.pin_net[pair]
        self.nets.pop(net, None)
        self.changed.discard(net)

    # Take a flop out of its chain: the loads of its QN move to the net of its SI
    def splice(self, flop):
        before = self.net_of(flop, "SI")
        after = self.net_of(flop, "QN")
        self.disconnect(before, flop, "SI")
        for instance, pin in self.connections[after]:
            if (instance, pin) != (flop, "QN"):
                self.connect(before, instance, pin)
        self.remove_net(after)

    # Remove components, their connections and the nets they leave empty
    def remove(self, names):
        names = set(names)
        for name in names:
            del self.components[name]
        for net, pairs in list(self.connections.items()):
            kept = [pair for pair in pairs if pair[0] not in names]
            if len(kept) != len(pairs):
                self.connections[net] = kept
                self.changed.add(net)
                if not kept:
                    self.remove_net(net)
        self.pin_net = {pair: net for pair, net in self.pin_net.items() if pair[0] not in names}

    def net_entry(self, net):
        if net in self.nets:
            rest = re.split(r"\s(?=\+\s)", self.nets[net].rstrip(), maxsplit=1)
            tail = rest[1] if len(rest) > 1 else ";"
        else:
            tail = "+ USE SIGNAL ;"
        pairs = "".join(f" ( {instance} {pin} )" for instance, pin in self.connections[net])
        return f"    - {net}{pairs} {tail}\n"

    def write(self, path):
        text = self.text
        components = "".join(self.components.values())
        nets = "".join(self.net_entry(net) if net in self.changed or net not in self.nets else self.nets[net]
                       for net in self.connections)
        text = re.sub(r"\nCOMPONENTS \d+ ;\n.*?\nEND COMPONENTS\n",
                      lambda _: f"\nCOMPONENTS {len(self.components)} ;\n{components.rstrip()}\nEND COMPONENTS\n", text, flags=re.S)
        text = re.sub(r"\nNETS \d+ ;\n.*?\nEND NETS\n",
                      lambda _: f"\nNETS {len(self.connections)} ;\n{nets.rstrip()}\nEND NETS\n", text, flags=re.S)
        Path(path).write_text(text)


class Chains:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines()

    def drop(self, flops):
        flops = set(flops)
        kept = [line for line in self.lines if line.strip().replace("\\", "") not in flops or not line.startswith("  ")]
        self.lines = []
        for line in kept:
            if line.startswith("chain "):
                header = len(self.lines)
                members = 0
            elif line.startswith("  "):
                members += 1
            self.lines.append(line)
            if line.startswith(("chain ", "  ")):
                self.lines[header] = " ".join(self.lines[header].split()[:3] + [str(members)])

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def spare_names(layout, module=None):
    prefix = f"{module}_" if module else "spare_"
    return [name for name in layout.components if name.startswith(prefix) and re.match(r"spare_\d+_\d+_", name)]


def spare_flops(layout, module=None):
    return [name for name in spare_names(layout, module) if "_sdfh_" in name]


# Faults, one for each case
def no_spares(layout, chains):
    flops = spare_flops(layout)
    for flop in flops:
        layout.splice(flop)
    layout.remove(spare_names(layout))
    for net in [net for net in layout.connections if re.match(r"spare_\d+_\d+_tie_(lo|hi)$", net)]:
        layout.remove_net(net)
    chains.drop(flops)
    return f"removed {len(flops)} spare flops from their chains and every spare cell and tie net"


def module_removed(layout, chains):
    flops = spare_flops(layout, MODULE)
    for flop in flops:
        layout.splice(flop)
    layout.remove(spare_names(layout, MODULE))
    for net in (f"{MODULE}_tie_lo", f"{MODULE}_tie_hi"):
        if net in layout.connections:
            layout.remove_net(net)
    chains.drop(flops)
    return f"removed {MODULE}"


# Find the output net of the standard cell nearest a spare cell
def nearest_functional_net(layout, spare):
    x, y = layout.place(spare)
    drivers = {(instance, pin): net for net, pairs in layout.connections.items()
               for instance, pin in pairs if pin == "Y" and not instance.startswith("spare_")}
    best = min(drivers, key=lambda pair: math.dist((x, y), layout.place(pair[0])) if pair[0] in layout.components else math.inf)
    return drivers[best]


def input_off_tie(layout, chains):
    gate = f"{MODULE}_nand_0"
    net = nearest_functional_net(layout, gate)
    layout.disconnect(f"{MODULE}_tie_lo", gate, "A")
    layout.connect(net, gate, "A")
    return f"moved {gate}/A from {MODULE}_tie_lo to {net}"


def output_on_net(layout, chains):
    gate = f"{MODULE}_inv_0"
    layout.connect(f"{gate}_out", gate, "Y")
    return f"connected {gate}/Y to a new net {gate}_out"


# Move the module nearest the side of a macro by whole sites and row pairs, so that
# its edge lies about halfway into the halo
def module_in_halo(layout, chains):
    halo = setting("macro_halo")
    site = setting("site_width")
    row = setting("row_height")
    sizes = read_sizes()
    macros = {name: layout.box([name], sizes) for name in layout.components if layout.master(name).startswith("fakeregfile")}
    modules = sorted({re.match(r"(spare_\d+_\d+)_", name).group(1) for name in spare_names(layout)})
    best = None
    for module in modules:
        x0, y0, x1, y1 = layout.box(spare_names(layout, module), sizes)
        for macro, (a0, b0, a1, b1) in macros.items():
            gaps = [a0 - x1, x0 - a1, b0 - y1, y0 - b1]
            side = max(range(4), key=lambda index: gaps[index])
            beside = all(gap < 0 for index, gap in enumerate(gaps) if index // 2 != side // 2)
            if beside and (best is None or gaps[side] < best[0]):
                best = (gaps[side], side, module, macro)
    if best is None:
        raise SystemExit("spare cases: no module beside a macro")
    gap, side, module, macro = best
    step = gap + halo / 2
    dx, dy = [(step, 0.0), (-step, 0.0), (0.0, step), (0.0, -step)][side]
    dx = site * round(dx / site)
    dy = 2 * row * round(dy / (2 * row))
    for name in spare_names(layout, module):
        layout.move(name, dx, dy)
    return f"moved {module} by {dx:.3f} {dy:.3f} um into the halo of {macro}"


def flop_unchained(layout, chains):
    flop = f"{MODULE}_sdfh_1"
    chains.drop([flop])
    return f"dropped {flop} from the chains file"


CASES = {
    "no_spares": no_spares,
    "module_removed": module_removed,
    "input_off_tie": input_off_tie,
    "output_on_net": output_on_net,
    "module_in_halo": module_in_halo,
    "flop_unchained": flop_unchained,
}


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: make_cases.py OUT_DIR GOOD_DEF GOOD_CHAINS")
    out, good_def, good_chains = Path(sys.argv[1]), Path(sys.argv[2]).resolve(), Path(sys.argv[3]).resolve()
    for path in (good_def, good_chains):
        if not path.is_file():
            raise SystemExit(f"spare cases: no {path}")
    out.mkdir(parents=True, exist_ok=True)

    # Link the good case to the given layout
    folder = out / "good"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    (folder / "3_place.def").symlink_to(good_def)
    (folder / "chains.txt").symlink_to(good_chains)
    print(f"spare cases: wrote {folder}, linked to {good_def}")

    # Write each bad case from a fresh copy
    for name, change in CASES.items():
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir()
        layout = Layout(good_def)
        chains = Chains(good_chains)
        action = change(layout, chains)
        layout.write(folder / "3_place.def")
        chains.write(folder / "chains.txt")
        print(f"spare cases: wrote {folder}, {action}")


if __name__ == "__main__":
    main()
