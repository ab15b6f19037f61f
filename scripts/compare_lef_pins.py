#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts of one block: names, order, direction, use and port shapes."""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    pins = {}
    order = []
    size = None
    current = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if current is None:
            if words[0] == "SIZE":
                size = line
            elif words[0] == "PIN" and len(words) == 2:
                current = words[1]
                if current in pins:
                    raise LefError(f"{path}:{number}: pin {current} given twice")
                pins[current] = {"DIRECTION": None, "USE": None, "shapes": []}
                order.append(current)
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current:
            current = None
            layer = None
        elif words[0] in ("DIRECTION", "USE"):
            pins[current][words[0]] = " ".join(words[1:])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: unparsed line: {line}")
            pins[current]["shapes"].append((layer, *(round(float(value), 4) for value in words[1:])))
        elif words[0] in ("PORT", "END", "SHAPE"):
            continue
        else:
            raise LefError(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        raise LefError(f"{path}: pin {current} has no END")
    if not pins:
        raise LefError(f"{path}: no pins")
    return size, order, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    try:
        reference = read_pins(arguments.reference)
        candidate = read_pins(arguments.candidate)
    except LefError as error:
        print(f"FAIL lef pins: {error}")
        return 1

    failures = []
    if reference[0] != candidate[0]:
        failures.append(f"size {candidate[0]} against {reference[0]}")
    if reference[1] != candidate[1]:
        missing = [name for name in reference[1] if name not in candidate[2]]
        extra = [name for name in candidate[1] if name not in reference[2]]
        failures.append(f"pin order differs (missing {missing[:5]}, extra {extra[:5]})")
    for name in reference[1]:
        if name not in candidate[2]:
            continue
        for key in ("DIRECTION", "USE"):
            if reference[2][name][key] != candidate[2][name][key]:
                failures.append(f"pin {name} {key.lower()} {candidate[2][name][key]} against {reference[2][name][key]}")
        if sorted(reference[2][name]["shapes"]) != sorted(candidate[2][name]["shapes"]):
            failures.append(f"pin {name} shapes differ")
    for failure in failures[:20]:
        print(f"FAIL lef pins: {failure}")
    if failures:
        return 1
    print(f"PASS lef pins: {len(reference[1])} pins equal in name, order, direction, use and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
