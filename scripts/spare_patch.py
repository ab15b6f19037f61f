#!/usr/bin/env python3
"""Rewrite a layout patch onto the functions of a layout's spare cells, splitting cells that no spare matches."""

import argparse
import itertools
import re
import sys
from collections import Counter
from pathlib import Path

from eco_cones import function_of, read_directions, read_functions

LOW = "low"
# Two-gate splits are searched up to this many spare inputs in all.
MAX_SPLIT_INPUTS = 8


def read_spares(def_path):
    """Masters of the spare cells in a DEF, tie cells aside, with their counts."""
    counts = Counter()
    in_components = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)", line)
            if match and not match.group(2).startswith("TIELO"):
                counts[match.group(2)] += 1
    return counts


def read_patch(path):
    """Records of the patch, and each cell's master and pins in order of appearance."""
    records = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    cells = {}
    for record in records:
        if record[0] == "cell":
            cells[record[1]] = {"master": record[2], "pins": {}}
        elif record[0] == "pin":
            cells[record[1]]["pins"][record[2]] = (record[3], record[4])
    return records, cells


class Gates:
    """Logic functions of the spare gates, evaluated on truth tables."""

    def __init__(self, functions, directions, spares):
        self.functions = functions
        self.kinds = {}
        for master, count in spares.items():
            function = function_of(master)
            if master.startswith(("SDF", "DFF")):
                continue
            pins = directions[master]
            inputs = sorted(pin for pin, way in pins.items() if way == "INPUT")
            outputs = sorted(pin for pin, way in pins.items() if way == "OUTPUT")
            if len(outputs) != 1:
                sys.exit(f"spare_patch: {master} has outputs {outputs}")
            entry = self.kinds.setdefault(function, {"master": master, "inputs": inputs, "output": outputs[0],
                                                     "count": 0})
            entry["count"] += count

    def value(self, function, assignment, mask):
        output = self.kinds[function]["output"]
        return self.functions[(function, output)](assignment) & mask

    def order(self):
        """Spare functions, fewest inputs first and the most plentiful first among equals."""
        return sorted(self.kinds, key=lambda f: (len(self.kinds[f]["inputs"]), -self.kinds[f]["count"], f))

    def assignments(self, function, sources, tables, mask):
        """Every way to drive a spare's inputs from the sources or the tie, with the table it computes.
        Ways that leave more inputs on the tie come first."""
        inputs = self.kinds[function]["inputs"]
        found = []
        for choice in itertools.product(sources + [LOW], repeat=len(inputs)):
            values = {pin: (0 if source == LOW else tables[source]) for pin, source in zip(inputs, choice)}
            found.append((-choice.count(LOW), dict(zip(inputs, choice)), self.value(function, values, mask)))
        found.sort(key=lambda item: item[0])
        return [(choice, table) for _, choice, table in found]


def realize(cell, functions, directions, gates):
    """One or two spare gates that compute a patch cell's function, as (function, {pin: source}) steps;
    the source of a second gate may be the first gate's output, named 'inner'."""
    master = cell["master"]
    function = function_of(master)
    outputs = [pin for pin, way in directions[master].items() if way == "OUTPUT"]
    inputs = sorted(pin for pin in cell["pins"] if pin not in outputs)
    if function in gates.kinds:
        return [(function, {pin: pin for pin in inputs})]

    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    tables = {}
    for index, pin in enumerate(inputs):
        tables[pin] = sum(1 << row for row in range(rows) if row >> index & 1)
    target = functions[(function, outputs[0])](tables) & mask

    for kind in gates.order():
        for choice, table in gates.assignments(kind, inputs, tables, mask):
            if table == target:
                return [(kind, choice)]

    pairs = sorted(itertools.product(gates.order(), repeat=2),
                   key=lambda pair: len(gates.kinds[pair[0]]["inputs"]) + len(gates.kinds[pair[1]]["inputs"]))
    for first, second in pairs:
        if len(gates.kinds[first]["inputs"]) + len(gates.kinds[second]["inputs"]) > MAX_SPLIT_INPUTS:
            break
        seen = set()
        for first_choice, inner in gates.assignments(first, inputs, tables, mask):
            if inner in seen or inner in (0, mask) or inner in tables.values():
                continue
            seen.add(inner)
            for second_choice, table in gates.assignments(second, inputs + ["inner"], {**tables, "inner": inner}, mask):
                if table == target and "inner" in second_choice.values():
                    return [(first, first_choice), (second, second_choice)]
    sys.exit(f"spare_patch: no one or two spare gates compute {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--spares", required=True, help="DEF of the layout whose spare cells take the patch")
    parser.add_argument("patch", help="patch of the layout")
    parser.add_argument("output", help="patch rewritten onto the spares' functions")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    spares = read_spares(args.spares)
    if not spares:
        sys.exit(f"spare_patch: {args.spares} holds no spare cell")
    gates = Gates(functions, directions, spares)
    records, cells = read_patch(args.patch)

    lines = []
    rows = []
    needed = Counter()
    for record in records:
        if record[0] == "pin":
            continue
        if record[0] != "cell":
            lines.append(" ".join(record))
            if record[0] == "register":
                needed["SDFH"] += 1
            continue
        name = record[1]
        cell = cells[name]
        steps = realize(cell, functions, directions, gates)
        output_pin = next(pin for pin, way in directions[cell["master"]].items() if way == "OUTPUT")
        described = []
        for index, (kind, choice) in enumerate(steps):
            spare = gates.kinds[kind]
            part = name if len(steps) == 1 else f"{name}_{index}"
            needed[kind] += 1
            lines.append(f"cell {part} {spare['master']}")
            for pin in spare["inputs"]:
                source = choice[pin]
                if source == LOW:
                    lines.append(f"pin {part} {pin} low -")
                elif source == "inner":
                    lines.append(f"pin {part} {pin} new {name}_inner")
                else:
                    lines.append(f"pin {part} {pin} {' '.join(cell['pins'][source])}")
            if index == len(steps) - 1:
                lines.append(f"pin {part} {spare['output']} {' '.join(cell['pins'][output_pin])}")
            else:
                lines.append(f"pin {part} {spare['output']} new {name}_inner")
            pins = ", ".join(f"{pin}={'low' if source == LOW else source}" for pin, source in choice.items())
            described.append(f"{kind}({pins})")
        how = "same function" if len(steps) == 1 and steps[0][0] == function_of(cell["master"]) else " into ".join(described)
        rows.append((name, function_of(cell["master"]), how))

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("cell\tfunction\tspare gates")
    for row in rows:
        print("\t".join(row))
    print("spares needed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(needed.items())))
    available = Counter({kind: entry["count"] for kind, entry in gates.kinds.items()})
    short = [kind for kind in needed if kind != "SDFH" and needed[kind] > available[kind]]
    if short:
        print(f"spare_patch: FAIL, too few spares of {', '.join(short)} in the layout")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
