#!/usr/bin/env python3
"""Write a broken copy of a netlist for the scan flush self-test."""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import Netlist, trace_chain


def reconnect(text, cell, instance, pin, expression):
    """Text with one pin of one instance connected to expression instead of its net."""
    head = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(instance) + r"\s*\(", text, re.M)
    if head is None:
        raise SystemExit(f"scan_break: no instance {instance}")
    end = text.index(";", head.end())
    body = text[head.end():end]
    changed, count = re.subn(r"\." + pin + r"\s*\(((?:[^()]|\([^()]*\))*)\)", f".{pin}({expression})", body)
    if count != 1:
        raise SystemExit(f"scan_break: {instance} has {count} pins named {pin}")
    return text[:head.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="CHAIN",
                       help="leave the SI pin of the middle flop of CHAIN unconnected")
    fault.add_argument("--gate-test-enable-low", metavar="GATE",
                       help="tie the test enable (SE) of clock gate GATE low")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    text = netlist.text

    if args.cut_chain is not None:
        chain = trace_chain(netlist, args.cut_chain)
        if chain["fault"] or chain["length"] < 3:
            raise SystemExit(f"scan_break: chain {args.cut_chain} cannot be cut ({chain['fault']})")
        victim = chain["flops"][chain["length"] // 2]
        text = reconnect(text, netlist.cell(victim), victim, "SI", "")
        print(f"chain {args.cut_chain}: SI of {victim}, flop {chain['length'] // 2 + 1} of {chain['length']}, "
              "left open")
    else:
        gate = args.gate_test_enable_low
        if gate not in netlist.instances:
            gate = "\\" + gate
        if gate not in netlist.instances or not netlist.cell(gate).startswith("ICG"):
            raise SystemExit(f"scan_break: {gate} is not a clock gate of this netlist")
        text = reconnect(text, netlist.cell(gate), gate, "SE", "1'b0")
        print(f"clock gate {gate}: SE tied low")

    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
