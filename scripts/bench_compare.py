#!/usr/bin/env python3
# Bench stimulus comparison

import argparse
import re
import sys
from pathlib import Path

CASE_LINE = re.compile(r"^\[\d+\] case ")
FIGURE_LINE = re.compile(r"^FIGURE ")


def read_runs(folder):
    runs = {}
    for log in sorted(Path(folder).glob("run.*.log")):
        lines = log.read_text(errors="replace").splitlines()
        runs[log.name] = {
            "case": [line for line in lines if CASE_LINE.match(line)],
            "figure": [line for line in lines if FIGURE_LINE.match(line)],
            "passed": "BENCH PASS" in lines and "BENCH FAIL" not in lines
            and not any(line.startswith("%Error") for line in lines),
        }
    return runs


def first_difference(reference, candidate):
    for index, (old, new) in enumerate(zip(reference, candidate)):
        if old != new:
            return f"line {index + 1}: '{old}' against '{new}'"
    return f"{len(reference)} lines against {len(candidate)}"


def main():
    parser = argparse.ArgumentParser(description="Compare the case and FIGURE lines of two sets of bench run logs.")
    parser.add_argument("reference", help="folder of the reference bench's run logs")
    parser.add_argument("candidate", help="folder of the changed bench's run logs")
    args = parser.parse_args()

    reference = read_runs(args.reference)
    candidate = read_runs(args.candidate)
    failures = 0

    # Both sets must hold the same runs
    if not reference or not candidate:
        print(f"bench-compare: no run logs in {args.reference if not reference else args.candidate}")
        return 1
    for name in sorted(set(reference) ^ set(candidate)):
        print(f"bench-compare: {name} is in only one of the two sets")
        failures += 1

    # Compare each run's case and FIGURE lines
    for name in sorted(set(reference) & set(candidate)):
        old = reference[name]
        new = candidate[name]
        for label, ok in (("reference", old["passed"]), ("changed", new["passed"])):
            if not ok:
                print(f"bench-compare: {name}: the {label} bench did not end in BENCH PASS")
                failures += 1
        if not old["case"]:
            print(f"bench-compare: {name}: no case lines in the reference log")
            failures += 1
        for kind in ("case", "figure"):
            if old[kind] == new[kind]:
                print(f"bench-compare: {name}: {len(old[kind])} {kind} lines equal")
            else:
                print(f"bench-compare: {name}: {kind} lines differ, {first_difference(old[kind], new[kind])}")
                failures += 1

    runs = len(set(reference) & set(candidate))
    if failures:
        print(f"bench-compare: FAIL, {failures} differences over {runs} runs")
        return 1
    print(f"bench-compare: PASS, {runs} runs with equal case and FIGURE lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
