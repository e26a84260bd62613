#!/usr/bin/env python3
# Small runs for the power breakdown

import json
import sys
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCK_RATE = 2.0e9
ENERGY_PJ = 1.345

# One line per instance: name, cell, internal, switching and leakage in mW
INSTANCES = [
    ("u_alias.u_way_0.u_macro", "fakeregfile_32x46", 2 * ENERGY_PJ * CLOCK_RATE / 1e9 + 0.01, 0.02, 0.13),
    ("u_store.u_data_lo.u_macro", "fakeregfile_128x64", 2 * ENERGY_PJ * CLOCK_RATE / 1e9 + 0.01, 0.02, 0.13),
    ("u_regfile.bypass_match[0][0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.0012, 0.0002, 0.00001),
    ("u_regfile.g_reg[0].u_working_gate.u_cell", "ICGx3_ASAP7_75t_L", 0.0005, 0.0001, 0.00001),
    ("clkbuf_leaf_0_clk_core", "BUFx12f_ASAP7_75t_L", 0.0100, 0.0300, 0.00002),
    ("hold12", "BUFx2_ASAP7_75t_R", 0.0001, 0.0001, 0.00001),
    ("_12345_", "OA222x2_ASAP7_75t_R", 0.0002, 0.0001, 0.00001),
    ("FILLER_0_10", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]
MACRO_PINS = {"ren_in": (3.0e8, 0.66), "wen_in": (2.0e8, 0.28), "rclk": (CLOCK_RATE, 0.5), "wclk": (CLOCK_RATE, 0.5)}
ASSUMED_MW = {"fakeregfile_32x46": 1.5, "fakeregfile_128x64": 3.0}

CLOCK_PIN = """        pin({pin}) {{
            direction : input;
            clock : true;
            internal_power() {{
                rise_power(energy) {{ index_1 ("0.009, 0.227"); values ("{energy}, {energy}"); }}
                fall_power(energy) {{ index_1 ("0.009, 0.227"); values ("{energy}, {energy}"); }}
            }}
        }}
"""
BARE_PIN = """        pin({pin}) {{
            direction : input;
            clock : true;
        }}
"""


# Write a macro Liberty with energy on both clock pins, or on one of them
def liberty(cell, bare_pin=None):
    pins = "".join((BARE_PIN if pin == bare_pin else CLOCK_PIN).format(pin=pin, energy=ENERGY_PJ) for pin in ("rclk", "wclk"))
    return (f"library({cell}) {{\n    voltage_unit : \"1V\";\n    capacitive_load_unit (1,pf);\n"
            f"    cell({cell}) {{\n{pins}    }}\n}}\n")


# Build the files of a run that adds up
def good_run():
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, *milliwatts in INSTANCES:
        watts = [value / 1e3 for value in milliwatts]
        rows.append("\t".join([name, cell] + [f"{value:.6g}" for value in watts + [sum(watts)]]))
    activity = [f'set "::so::activity(clk_core)" {{{CLOCK_RATE:g} 0.5}}']
    for name, cell, *_ in INSTANCES[:2]:
        activity += [f'set "::so::activity({name}.{pin})" {{{rate:g} {duty:g}}}' for pin, (rate, duty) in MACRO_PINS.items()]
    activity.append('set "::so::activity(u_regfile.bypass_match\\[0\\]\\[0\\]$_DFF_P_.CLK)" {2e+09 0.5}')
    power_mw = sum(sum(milliwatts) for _name, _cell, *milliwatts in INSTANCES) + sum(ASSUMED_MW.values())
    macro_mw = sum(sum(milliwatts) for _name, _cell, *milliwatts in INSTANCES[:2]) + sum(ASSUMED_MW.values())
    report = {"figures": {"power_mw": round(power_mw, 6), "macro_power_mw": round(macro_mw, 6)}}
    return {
        "power/instances.tsv": "\n".join(rows) + "\n",
        "activity/activity.tcl": "\n".join(activity) + "\n",
        "power/macro0.lib": liberty("fakeregfile_32x46"),
        "power/macro1.lib": liberty("fakeregfile_128x64"),
        "report.json": json.dumps(report, indent=1) + "\n",
    }


# Faults, one for each case
def drop_lines(text, word):
    return "".join(line for line in text.splitlines(True) if word not in line)


def without_column(files):
    files["power/instances.tsv"] = "\n".join("\t".join(line.split("\t")[:4] + line.split("\t")[5:])
                                             for line in files["power/instances.tsv"].splitlines()) + "\n"


def bad_row(files):
    lines = files["power/instances.tsv"].splitlines()
    fields = lines[6].split("\t")
    lines[6] = "\t".join(fields[:2] + ["n/a"] + fields[3:])
    files["power/instances.tsv"] = "\n".join(lines) + "\n"


def missing_macro(files):
    files["activity/activity.tcl"] = drop_lines(files["activity/activity.tcl"], "u_store.u_data_lo.u_macro")


def bad_activity_line(files):
    files["activity/activity.tcl"] += 'set "::so::activity(u_regfile.ready)" {0.5}\n'


def no_clock_energy(files):
    files["power/macro1.lib"] = liberty("fakeregfile_128x64", bare_pin="wclk")


def not_adding_up(files):
    report = json.loads(files["report.json"])
    report["figures"]["power_mw"] += 0.5
    files["report.json"] = json.dumps(report, indent=1) + "\n"


CASES = {
    "good": lambda files: None,
    "missing_file": lambda files: files.pop("report.json"),
    "missing_column": without_column,
    "bad_row": bad_row,
    "missing_macro": missing_macro,
    "bad_activity_line": bad_activity_line,
    "no_clock_energy": no_clock_energy,
    "not_adding_up": not_adding_up,
}


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else HERE
    out.mkdir(parents=True, exist_ok=True)

    # Write the limits that every case shares
    limits = "[power]\n" + "".join(f"macro_mw.{cell} = {value}\n" for cell, value in ASSUMED_MW.items())
    (out / "limits.toml").write_text(limits)

    # Write each case as a run folder
    for name, change in CASES.items():
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        files = good_run()
        change(files)
        for path, text in files.items():
            (folder / path).parent.mkdir(parents=True, exist_ok=True)
            (folder / path).write_text(text)
        print(f"power cases: wrote {folder}")


if __name__ == "__main__":
    main()
