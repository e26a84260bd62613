#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import re
import sys


def fail(message):
    print(f"remove_ports: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the top module's header and body
    header = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        fail(f"module {args.top} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} has no endmodule")
    body = text[header.end():end]

    # Drop the ports from the header
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            fail(f"port {port} is not in the header of {args.top}")
    kept = [port for port in ports if port not in args.port]
    new_header = f"module {args.top}({', '.join(kept)});"

    # Turn their declarations into wires
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"expected one output declaration of {port}, found {count}")
        print(f"remove_ports: {port} is now an inner wire")

    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
