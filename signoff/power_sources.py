#!/usr/bin/env python3
"""Write the IR analysis feed points of vireo_fprf from a placed DEF."""

import argparse
import math
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
BUMP_OFFSET = (25.0, 25.0)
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


def bump_sites(outline, offset, rails, whole_pads):
    """Checkerboard sites whose pad overlaps the die: (rail, x, y, pad clipped to the die)."""
    left, bottom, right, top = outline
    half = PAD_SIZE / 2
    first_column = math.ceil((-half - offset[0]) / BUMP_PITCH)
    first_row = math.ceil((-half - offset[1]) / BUMP_PITCH)
    sites = []
    row = first_row
    while bottom + offset[1] + row * BUMP_PITCH - half < top:
        y = bottom + offset[1] + row * BUMP_PITCH
        column = first_column
        while left + offset[0] + column * BUMP_PITCH - half < right:
            x = left + offset[0] + column * BUMP_PITCH
            pad = (max(x - half, left), max(y - half, bottom), min(x + half, right), min(y + half, top))
            whole = pad == (x - half, y - half, x + half, y + half)
            if pad[0] < pad[2] and pad[1] < pad[3] and (whole or not whole_pads):
                sites.append((rails[(row + column) % 2], x, y, pad))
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


def feed_points(pad, rectangles):
    """Points on the centre line of each strap under the pad."""
    pad_left, pad_bottom, pad_right, pad_top = pad
    points = []
    for x0, y0, x1, y1 in rectangles:
        if x1 - x0 <= y1 - y0:
            centre = (x0 + x1) / 2
            low, high = max(y0, pad_bottom), min(y1, pad_top)
            if pad_left <= centre <= pad_right and low <= high:
                points.extend((centre, value) for value in steps(low, high))
        else:
            centre = (y0 + y1) / 2
            low, high = max(x0, pad_left), min(x1, pad_right)
            if pad_bottom <= centre <= pad_top and low <= high:
                points.extend((value, centre) for value in steps(low, high))
    return sorted(set((round(px, 3), round(py, 3)) for px, py in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--offset", type=float, nargs=2, default=BUMP_OFFSET, metavar=("X", "Y"),
                        help="bump grid origin from the die's lower-left corner, um")
    parser.add_argument("--swap-rails", action="store_true", help="VSS on the even sites, VDD on the odd ones")
    parser.add_argument("--whole-pads", action="store_true", help="leave out the sites whose pad is partly off the die")
    args = parser.parse_args()

    outline, straps = read_def(args.def_file)
    for rail in RAILS:
        if not straps[rail]:
            fail(f"{args.def_file}: {rail} has no {LAYER} wires")

    # A pad that hangs over the die edge feeds only the straps under its
    # on-die part. A site with no strap of its rail there feeds nothing and
    # is left out, but every rail must keep at least one site.
    rails = RAILS[::-1] if args.swap_rails else RAILS
    sources = {rail: [] for rail in RAILS}
    counts = {rail: 0 for rail in RAILS}
    partial = {rail: 0 for rail in RAILS}
    skipped = []
    for rail, x, y, pad in bump_sites(outline, args.offset, rails, args.whole_pads):
        points = feed_points(pad, straps[rail])
        if not points:
            skipped.append(f"{rail} ({x:g}, {y:g})")
            continue
        counts[rail] += 1
        if pad[2] - pad[0] < PAD_SIZE or pad[3] - pad[1] < PAD_SIZE:
            partial[rail] += 1
        sources[rail].extend(points)
    for rail in RAILS:
        if not sources[rail]:
            fail(f"die {outline} with the grid at {args.offset[0]:g}, {args.offset[1]:g} um has no {rail} site over a {rail} strap")

    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    lines = [
        f"# Generated by signoff/power_sources.py from {args.def_file.name}, die {width:g} by {height:g} um",
        f"# Bump sites: VDD {counts['VDD']}, VSS {counts['VSS']}",
    ]
    if tuple(args.offset) != BUMP_OFFSET or args.swap_rails or args.whole_pads:
        lines.append(f"# Grid origin: {args.offset[0]:g}, {args.offset[1]:g} um, VDD on {'odd' if args.swap_rails else 'even'} sites"
                     + (", whole pads only" if args.whole_pads else ""))
    if any(partial.values()):
        lines.append(f"# Pads partly on the die: VDD {partial['VDD']}, VSS {partial['VSS']}")
    if skipped:
        lines.append(f"# Sites without a strap of their rail: {', '.join(skipped)}")
    lines.append("[power]")
    for rail in RAILS:
        entries = ", ".join(f'["{LAYER}", {px:g}, {py:g}]' for px, py in sources[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"power_sources: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points"
          + (f", {len(skipped)} sites without a strap" if skipped else ""))


if __name__ == "__main__":
    main()
