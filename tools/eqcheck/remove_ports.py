#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared once as an output of {args.top}")

    new_header = f"module {args.top}({', '.join(names)});"
    args.output.write_text(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
