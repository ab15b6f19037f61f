#!/usr/bin/env python3
"""Patch that takes registers out of their synchronous reset: D becomes rst ? Q : D."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SUFFIX = re.compile(r"\$_\w+_$")
CHANGED = re.compile(r"^(\S+) (\S+)\t(\w+)\t")


def plain(name):
    return SUFFIX.sub("", name.strip().lstrip("\\"))


def read_registers(path):
    """D nets of the layout's flops by register name."""
    registers = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if not master.startswith(("SDF", "DFF")):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        registers[plain(name)] = pins.get("D")
    return registers


def read_changed(path):
    """Endpoints that differ between the two synthesized netlists, from the cone report."""
    changed = []
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("Whole cones in the new netlist")
    except ValueError:
        sys.exit(f"eco_hold_in_reset: no endpoint table in {path}")
    for line in lines[start + 2:]:
        match = CHANGED.match(line)
        if not match:
            break
        kind, name, change = match.groups()
        changed.append((kind, name, change))
    if not changed:
        sys.exit(f"eco_hold_in_reset: no changed endpoint in {path}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--cones", required=True, help="cone report of the synthesized netlists before and after")
    parser.add_argument("--reset", required=True, help="register whose output is the synchronous reset")
    parser.add_argument("--patch", required=True, help="file that receives the patch for the layout stage")
    args = parser.parse_args()

    registers = read_registers(args.layout)
    changed = read_changed(args.cones)
    others = [f"{kind} {name} ({change})" for kind, name, change in changed if kind != "register" or change != "changed"]
    if others:
        sys.exit("eco_hold_in_reset: endpoints that a hold in reset cannot make: " + ", ".join(others))
    if args.reset not in registers:
        sys.exit(f"eco_hold_in_reset: no register {args.reset} in the layout")

    # The reset register has only QN, which is low in reset. One buffer takes
    # it, so that the reset net itself gets a single new load. Per register:
    # held = NOR(QN of reset, QN) = rst & Q, and D' = AO21(QN of reset, D, held).
    lines = [
        "cell reset_buffer BUFx2_ASAP7_75t_R",
        f"pin reset_buffer A register {args.reset}",
        "pin reset_buffer Y new reset_n",
    ]
    for index, (_, name, _) in enumerate(changed):
        if registers.get(name) is None:
            sys.exit(f"eco_hold_in_reset: no register {name} with a D net in the layout")
        lines += [
            f"cell hold{index} NOR2x1_ASAP7_75t_R",
            f"pin hold{index} A new reset_n",
            f"pin hold{index} B register {name}",
            f"pin hold{index} Y new held{index}",
            f"cell select{index} AO21x1_ASAP7_75t_R",
            f"pin select{index} A1 new reset_n",
            f"pin select{index} A2 net {registers[name]}",
            f"pin select{index} B new held{index}",
            f"pin select{index} Y new data{index}",
        ]
    for index, (_, name, _) in enumerate(changed):
        lines.append(f"endpoint register {name} new data{index}")
    Path(args.patch).write_text("\n".join(lines) + "\n")
    print(f"eco_hold_in_reset: {len(changed)} registers held in reset, {2 * len(changed) + 1} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
