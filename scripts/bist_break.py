#!/usr/bin/env python3
"""Write a copy of a netlist in which the registers of one RTL name never leave zero, for the BIST self-test."""

import argparse
import re
import sys
from pathlib import Path

from scan_break import reconnect


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True,
                        help="RTL name of the register, every bit of it (u_bist.run_fail_bits)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Synthesis appends the register's kind to its RTL name ($_DFF_P_, $_DFFE_PP_ and so on), and the kind
    # can change between netlists, so the name up to the kind selects the bits
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^\s*(\S+)\s+(\\" + re.escape(args.register) + r"(?:\[\d+\])?\$\S*)\s*\(", re.M)
    registers = pattern.findall(text)
    if not registers:
        raise SystemExit(f"bist_break: no register named {args.register}")

    for cell, instance in registers:
        text = reconnect(text, cell, instance, "D", "1'b0")
    Path(args.out).write_text(text)
    print(f"{args.register}: D tied low in {len(registers)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
