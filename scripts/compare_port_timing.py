#!/usr/bin/env python3
"""Compare the port timing that a mode's own constraints give with that of its standalone copy."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")
# A report line holds clock edges, rise and fall marks, early:late pairs and
# '---' where a side has no path.
REPORT = re.compile(r"^(?:\(\S+ [\^v]\) (?:[rf] (?:\S+):(?:\S+) ?)+ ?)*$|^worst slack (?:max|min) \S+$")


class DumpError(Exception):
    pass


def read_dump(path):
    entries = {}
    if not path.is_file():
        raise DumpError(f"{path}: missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise DumpError(f"{path}:{number}: unparsed line: {line}")
        port, kind, text = fields
        text = " ".join(text.split())
        if not REPORT.match(text):
            raise DumpError(f"{path}:{number}: unparsed report: {text}")
        if (port, kind) in entries:
            raise DumpError(f"{path}:{number}: {port} {kind} appears twice")
        entries[(port, kind)] = text
    if not entries:
        raise DumpError(f"{path}: empty")
    if not {("design", "worst_max"), ("design", "worst_min"), ("design", "worst_max_crpr")} <= set(entries):
        raise DumpError(f"{path}: no worst slack")
    return entries


def compare(original, standalone, tolerance, keys):
    problems = []
    largest = (0.0, "")
    compared = 0
    for key in keys:
        name = " ".join(key)
        if key not in original or key not in standalone:
            side = "standalone" if key not in standalone else "original"
            problems.append(f"{name}: missing in the {side} constraints")
            continue
        first, second = original[key], standalone[key]
        if NUMBER.sub("#", first) != NUMBER.sub("#", second):
            problems.append(f"{name}: '{first}' against '{second}'")
            continue
        for a, b in zip(NUMBER.findall(first), NUMBER.findall(second)):
            difference = abs(float(a) - float(b))
            largest = max(largest, (difference, name))
            compared += 1
            if difference > tolerance:
                problems.append(f"{name}: '{first}' against '{second}'")
                break
    return problems, largest, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--label", required=True, help="mode and corner")
    parser.add_argument("original", type=Path)
    parser.add_argument("standalone", type=Path)
    args = parser.parse_args()
    try:
        original = read_dump(args.original)
        standalone = read_dump(args.standalone)
    except DumpError as error:
        print(f"FAIL {args.label}: {error}")
        sys.exit(1)
    keys = sorted(set(original) | set(standalone))
    credited = [key for key in keys if key[1].endswith("_crpr")]
    problems, largest, compared = compare(original, standalone, args.tolerance,
                                          [key for key in keys if key not in credited])
    _ignored, credit_largest, credit_compared = compare(original, standalone, float("inf"), credited)
    ports = len({port for port, _kind in original if port != "design"})
    if compared == 0 or credit_compared == 0:
        problems.append("no figure compared")
    if problems:
        print(f"FAIL {args.label}: {len(problems)} differences over {args.tolerance:g} ps, first {problems[0]}")
        for problem in problems[1:6]:
            print(f"  {problem}")
        sys.exit(1)
    print(f"PASS {args.label}: {ports} ports, {compared} arrival, required, slack and worst-slack figures, "
          f"largest difference {largest[0]:.3f} ps ({largest[1]}); slacks with reconvergence credit differ by up "
          f"to {credit_largest[0]:.3f} ps ({credit_largest[1]})")


if __name__ == "__main__":
    main()
