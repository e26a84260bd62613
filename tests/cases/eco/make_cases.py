#!/usr/bin/env python3
"""Patches for the metal-only ECO stage: the rehearsal passes, each broken one stops."""

import os
import re
import sys


def clock_net_of(def_path, inst, pin):
    """Net on INST/PIN in the base's DEF, and the clock buffer that drives it."""
    text = open(def_path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    wanted = f"( {inst} {pin} )"
    for entry in section.split(";\n"):
        if wanted in entry:
            name = re.match(r"\s*-\s+(\S+)", entry).group(1)
            drivers = [cell for cell, cell_pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]) if cell_pin == "Y"]
            if len(drivers) != 1:
                raise SystemExit(f"eco cases: net {name} has {len(drivers)} buffer outputs")
            return name, drivers[0]
    raise SystemExit(f"eco cases: {inst}/{pin} is on no net of {def_path}")


def port_driver_of(def_path, prefix):
    """Buffer that drives the first output port whose name starts with PREFIX."""
    text = open(def_path).read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        head = entry.split("+", 1)[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if any(cell == "PIN" and pin.startswith(prefix) for cell, pin in terminals):
            drivers = [cell for cell, pin in terminals if cell != "PIN" and pin == "Y"]
            if len(drivers) == 1:
                return re.match(r"\s*-\s+(\S+)", entry).group(1), drivers[0]
    raise SystemExit(f"eco cases: no output port {prefix}* with one buffer in {def_path}")


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: make_cases.py OUT_DIR BASE_DEF CHECKSUMS CONFIG_NAME REHEARSAL_PATCH")
    out, base_def, checksums, config, rehearsal = sys.argv[1:]
    recorded = open(checksums).read()
    if not re.search(rf"^[0-9a-f]{{64}}\s+{re.escape(config)}$", recorded, re.M):
        raise SystemExit(f"eco cases: {checksums} records no base for {config}")
    module = "spare_0_0"
    flop_clock, leaf_buffer = clock_net_of(base_def, f"{module}_sdfh_1", "CLK")
    port_net, port_buffer = port_driver_of(base_def, "fwd_data")

    # Case name, patch, checksum file, and the line that the stage must print
    cases = {
        "good": (open(rehearsal).read(), recorded, "saved .*patched.def"),
        "base_changed": (open(rehearsal).read(),
                         re.sub(rf"^([0-9a-f])([0-9a-f]{{63}})(\s+{re.escape(config)})$",
                                lambda m: ("0" if m.group(1) != "0" else "1") + m.group(2) + m.group(3), recorded, flags=re.M),
                         "is not the released one"),
        "not_an_edit": (f"resize {module}_inv_0 INVx3_ASAP7_75t_L\n", recorded, "is not a connection edit"),
        "open_input": (f"disconnect {module}_inv_0 A\n", recorded, "is left open"),
        "no_clock_edge": (f"disconnect {module}_sdfh_0 CLK\n"
                          f"connect {module}_icg_0 GCLK eco_case_gated\n"
                          f"connect {module}_sdfh_0 CLK eco_case_gated\n", recorded, "has no rising clock edge"),
        "port_redriven": (f"disconnect {port_buffer} Y\n"
                          f"connect {module}_buf_0 Y {port_net}\n", recorded, "saved .*patched.def"),
        "leaf_gated_off": (f"disconnect {leaf_buffer} Y\n"
                           f"connect {module}_icg_0 GCLK {flop_clock}\n", recorded, "register pins unclocked"),
        "gate_held_on": (f"disconnect {module}_icg_0 CLK\n"
                         f"connect {module}_icg_0 CLK {flop_clock}\n"
                         f"disconnect {module}_icg_0 ENA\n"
                         f"connect {module}_icg_0 ENA {module}_tie_hi\n"
                         f"disconnect {module}_sdfh_0 CLK\n"
                         f"connect {module}_icg_0 GCLK eco_case_gated\n"
                         f"connect {module}_sdfh_0 CLK eco_case_gated\n", recorded, "clocked by clk_core"),
    }
    # A gate held on passes the clock in this timer, so its flop is timed and the patch goes on.
    # An output port is a load of its net, so a spare may drive it.
    passing = {"good", "gate_held_on", "port_redriven"}
    for name, (patch, sums, expected) in cases.items():
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "patch.eco"), "w") as handle:
            handle.write(patch)
        with open(os.path.join(folder, "base_layouts.sha256"), "w") as handle:
            handle.write(sums)
        with open(os.path.join(folder, "expected"), "w") as handle:
            handle.write(("pass" if name in passing else "fail") + "\n" + expected + "\n")
        print(f"eco cases: {name} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
