#!/usr/bin/env python3
"""Write the IR analysis feed points of vireo_fprf from a placed DEF."""

import argparse
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_ORIGIN = 25.0
PAD_SIZE = 16.0
POINT_STEP = 2.0
LAYER = "M9"
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"power_sources: {message}")


def read_def(path):
    text = path.read_text()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        fail(f"{path}: no DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    outline = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path}: no SPECIALNETS section")
    straps = {rail: [] for rail in RAILS}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        straps[name.group(1)].extend(read_wires(statement, scale))
    return outline, straps


def read_wires(statement, scale):
    """Rectangles (x0, y0, x1, y1) in um of the statement's wires on LAYER."""
    rectangles = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
            layer = tokens[index + 1]
            width = float(tokens[index + 2]) / scale
            index += 3
            points = []
            while index < len(tokens) and tokens[index] != "NEW":
                if tokens[index] == "+":
                    if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    break
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    previous = points[-1] if points else (0.0, 0.0)
                    x = previous[0] if values[0] == "*" else float(values[0]) / scale
                    y = previous[1] if values[1] == "*" else float(values[1]) / scale
                    points.append((x, y))
                    index = close + 1
                else:
                    index += 1
            if layer == LAYER:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    half = width / 2
                    rectangles.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        elif word == "RECT" and index + 1 < len(tokens) and tokens[index + 1] == LAYER:
            numbers = [float(token) / scale for token in tokens[index + 2:index + 10] if token not in ("(", ")")][:4]
            rectangles.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            index += 2
        else:
            index += 1
    return rectangles


def bump_sites(outline):
    """Checkerboard sites whose centre lies on the die: (rail, x, y)."""
    left, bottom, right, top = outline
    sites = []
    row = 0
    while bottom + BUMP_ORIGIN + row * BUMP_PITCH < top:
        column = 0
        while left + BUMP_ORIGIN + column * BUMP_PITCH < right:
            rail = RAILS[(row + column) % 2]
            sites.append((rail, left + BUMP_ORIGIN + column * BUMP_PITCH, bottom + BUMP_ORIGIN + row * BUMP_PITCH))
            column += 1
        row += 1
    return sites


def steps(low, high):
    values = []
    value = low
    while value < high - 1e-9:
        values.append(value)
        value += POINT_STEP
    values.append(high)
    return values


def feed_points(x, y, rectangles):
    """Points on the centre line of each strap under the pad around (x, y)."""
    half = PAD_SIZE / 2
    points = []
    for x0, y0, x1, y1 in rectangles:
        if x1 - x0 <= y1 - y0:
            centre = (x0 + x1) / 2
            low, high = max(y0, y - half), min(y1, y + half)
            if abs(centre - x) <= half and low <= high:
                points.extend((centre, value) for value in steps(low, high))
        else:
            centre = (y0 + y1) / 2
            low, high = max(x0, x - half), min(x1, x + half)
            if abs(centre - y) <= half and low <= high:
                points.extend((value, centre) for value in steps(low, high))
    return sorted(set((round(px, 3), round(py, 3)) for px, py in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    outline, straps = read_def(args.def_file)
    for rail in RAILS:
        if not straps[rail]:
            fail(f"{args.def_file}: {rail} has no {LAYER} wires")

    sites = bump_sites(outline)
    counts = {rail: sum(1 for site in sites if site[0] == rail) for rail in RAILS}
    if min(counts.values()) == 0:
        fail(f"die {outline} holds no site for one rail: {counts}")

    sources = {rail: [] for rail in RAILS}
    for rail, x, y in sites:
        points = feed_points(x, y, straps[rail])
        if not points:
            fail(f"no {rail} {LAYER} strap under the pad at ({x}, {y}) um")
        sources[rail].extend(points)

    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    lines = [
        f"# Generated by signoff/power_sources.py from {args.def_file.name}, die {width:g} by {height:g} um",
        f"# Bump sites: VDD {counts['VDD']}, VSS {counts['VSS']}",
        "[power]",
    ]
    for rail in RAILS:
        entries = ", ".join(f'["{LAYER}", {px:g}, {py:g}]' for px, py in sources[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"power_sources: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points")


if __name__ == "__main__":
    main()
