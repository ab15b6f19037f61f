#!/usr/bin/env python3
"""Copy a netlist with each spare flop that holds a register of a metal fix renamed after that register."""

import argparse
import re
import sys
from pathlib import Path

# Line of the fix's report: register:NAME (flop/CLOCK) near (X, Y) takes SPARE at (X, Y), D um
TAKEN = re.compile(r"^register:(\S+) \(flop/\w+\) near \([^)]*\) takes (spare_\S+) at ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of the metal fix")
    parser.add_argument("netlist", help="netlist of the metal fix")
    parser.add_argument("output", help="netlist copy with the registers' names")
    args = parser.parse_args()

    names = {}
    for line in Path(args.report).read_text().splitlines():
        match = TAKEN.match(line)
        if match:
            names[match.group(2)] = match.group(1)
    if not names:
        sys.exit(f"rename_spare_registers: no register on a spare in {args.report}")

    # Synthesis names a register after its RTL bit with this suffix, as an
    # escaped identifier.
    text = Path(args.netlist).read_text()
    for spare, register in sorted(names.items()):
        pattern = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s+\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register}$_DFF_P_ {match.group(2)}", text)
        if count != 1:
            sys.exit(f"rename_spare_registers: {spare} found {count} times in {args.netlist}")
        print(f"{spare} -> {register}")
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
