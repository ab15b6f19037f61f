#!/usr/bin/env python3
"""Draw a small overview PNG of a placed DEF: macros, cell density and pins by interface, and
optionally the cells that a later layout added to an earlier one or the cells of one name prefix."""

import argparse
import os
import re
import sys
from collections import Counter

from congestion_map import write_png

SCALE = 4  # pixels per micron
MARGIN = 4.5  # microns around the die, room for the pin ticks
TICK_OUT = 3.5
TICK_IN = 1.0
TICK_WIDTH = 0.9
BIN = 1.0  # microns per density bin

BACKGROUND = (255, 255, 255)
DIE = (214, 214, 214)
DIE_EDGE = (90, 90, 90)
ROWS = (247, 242, 230)
CELLS = (190, 150, 90)
MACRO = (38, 70, 140)
MACRO_PINS = (150, 185, 240)
ADDED = (230, 0, 120)
ADDED_EDGE = (20, 20, 20)
ADDED_SIZE = 2.0  # microns, the marker of an added cell
MARKED = (0, 200, 60)
SLVT = (200, 30, 30)
SLVT_SIZE = 0.6  # microns, the dot of an SLVT cell

# Pin groups by name prefix, first match wins
INTERFACES = [
    ("iss_", (235, 110, 20)),
    ("opd_", (205, 30, 60)),
    ("res_", (140, 40, 170)),
    ("l2_", (30, 150, 60)),
    ("apb_", (0, 150, 170)),
    ("scan_", (200, 160, 0)),
    ("test_", (200, 160, 0)),
    ("", (20, 20, 20)),  # clocks and resets
]

# Where an edge of a master lands for each placement orientation, after the
# mirror about the y axis that the F orientations apply first.
ROTATE = {
    "N": {"N": "N", "E": "E", "S": "S", "W": "W"},
    "W": {"N": "W", "W": "S", "S": "E", "E": "N"},
    "S": {"N": "S", "S": "N", "E": "W", "W": "E"},
    "E": {"N": "E", "E": "S", "S": "W", "W": "N"},
}
MIRROR = {"N": "N", "S": "S", "E": "W", "W": "E"}


def read_lef(paths):
    """Sites and masters by name: class, size and, for blocks, the edge holding most signal pins."""
    sites, masters = {}, {}
    for path in paths:
        name = current = pin_use = None
        edges = Counter()
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and name is None:
                    name = words[1]
                    current = {"class": "", "size": None, "edge": None}
                    (masters if words[0] == "MACRO" else sites)[name] = current
                    edges = Counter()
                elif name is None:
                    continue
                elif words[0] == "CLASS":
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin_use = "SIGNAL"
                elif words[0] == "USE" and pin_use is not None:
                    pin_use = words[1]
                elif words[0] == "RECT" and pin_use == "SIGNAL" and current["size"]:
                    width, height = current["size"]
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    edges.update(edge for edge, touches in
                                 (("W", x0 <= 0), ("E", x1 >= width), ("S", y0 <= 0), ("N", y1 >= height))
                                 if touches)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        if edges:
                            current["edge"] = edges.most_common(1)[0][0]
                        name = current = pin_use = None
                    elif pin_use is not None and words[1] != "PORT":
                        pin_use = None
    return sites, masters


def statements(handle):
    """The ';'-terminated statements of a DEF section, joined onto one line each."""
    text = []
    for line in handle:
        if line.startswith("END "):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = die = None
    rows, components, pins = [], [], []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[9]),
                             int(words[11]) / units))
            elif line.startswith("COMPONENTS "):
                for text in statements(handle):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        components.append((match.group(2), int(match.group(3)) / units,
                                           int(match.group(4)) / units, match.group(5), match.group(1)))
            elif line.startswith("PINS "):
                for text in statements(handle):
                    name = re.match(r"- (\S+)", text)
                    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", text)
                    if not name or not place or re.search(r"\+ USE (POWER|GROUND)", text):
                        continue
                    pins.append((name.group(1), int(place.group(1)) / units, int(place.group(2)) / units))
            elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                for _ in statements(handle):
                    pass
    if units is None or die is None:
        sys.exit(f"layout_picture: no units or die area in {path}")
    return die, rows, components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with every master the DEF places")
    parser.add_argument("--added-since", metavar="DEF", help="mark the cells that are not in this earlier DEF")
    parser.add_argument("--mark-prefix", metavar="PREFIX", help="mark the cells whose names start with PREFIX")
    parser.add_argument("--mark-slvt", action="store_true", help="dot every SLVT logic cell")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    sites, masters = read_lef(args.lef)
    die, rows, components, pins = read_def(args.def_file)
    missing = sorted({master for master, *_ in components if master not in masters}
                     | {site for site, *_ in rows if site not in sites})
    if missing:
        sys.exit(f"layout_picture: masters or sites not in the LEF files: {' '.join(missing[:5])}")

    left, bottom = die[0] - MARGIN, die[1] - MARGIN
    width = round((die[2] - die[0] + 2 * MARGIN) * SCALE)
    height = round((die[3] - die[1] + 2 * MARGIN) * SCALE)
    pixels = bytearray(bytes(BACKGROUND) * width * height)

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, round((x0 - left) * SCALE))
        column1 = min(width, max(column0 + 1, round((x1 - left) * SCALE)))
        line0 = max(0, round((y0 - bottom) * SCALE))
        line1 = min(height, max(line0 + 1, round((y1 - bottom) * SCALE)))
        run = bytes(colour) * (column1 - column0)
        for line in range(line0, line1):
            start = 3 * ((height - 1 - line) * width + column0)
            pixels[start:start + len(run)] = run

    # Die and rows
    outline = 0.5
    fill(die[0] - outline, die[1] - outline, die[2] + outline, die[3] + outline, DIE_EDGE)
    fill(*die, DIE)
    row_boxes = []
    for site, x, y, count_x, count_y, step_x in rows:
        row_boxes.append((x, y, x + count_x * step_x, y + count_y * sites[site]["size"][1]))
    for box in row_boxes:
        fill(*box, ROWS)

    # Logic cell density
    columns = int((die[2] - die[0]) / BIN) + 1
    lines = int((die[3] - die[1]) / BIN) + 1
    area = [0.0] * (columns * lines)
    macros = []
    cell_count = 0
    for master_name, x, y, orient, _ in components:
        master = masters[master_name]
        size_x, size_y = master["size"]
        if orient.lstrip("F") in ("W", "E"):
            size_x, size_y = size_y, size_x
        if master["class"].startswith("BLOCK"):
            edge_name = master["edge"]
            if edge_name:
                edge_name = ROTATE[orient.lstrip("F")][MIRROR[edge_name] if orient.startswith("F") else edge_name]
            macros.append((x, y, x + size_x, y + size_y, edge_name))
            continue
        if master["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"):
            continue
        cell_count += 1
        for column in range(int((x - die[0]) / BIN), int((x + size_x - die[0]) / BIN) + 1):
            overlap_x = min(x + size_x, die[0] + (column + 1) * BIN) - max(x, die[0] + column * BIN)
            for line in range(int((y - die[1]) / BIN), int((y + size_y - die[1]) / BIN) + 1):
                overlap_y = min(y + size_y, die[1] + (line + 1) * BIN) - max(y, die[1] + line * BIN)
                if overlap_x > 0 and overlap_y > 0 and column < columns and line < lines:
                    area[line * columns + column] += overlap_x * overlap_y
    if not macros and not cell_count:
        sys.exit(f"layout_picture: no placed macros or cells in {args.def_file}")

    # A 3 x 3 bin average keeps single cells from speckling the shade.
    for x0, y0, x1, y1 in row_boxes:
        for line in range(int((y0 - die[1]) / BIN), min(lines, int((y1 - die[1]) / BIN) + 1)):
            for column in range(int((x0 - die[0]) / BIN), min(columns, int((x1 - die[0]) / BIN) + 1)):
                total = count = 0
                for near_line in range(max(0, line - 1), min(lines, line + 2)):
                    for near_column in range(max(0, column - 1), min(columns, column + 2)):
                        total += area[near_line * columns + near_column]
                        count += 1
                shade = min(1.0, total / (count * BIN * BIN))
                colour = tuple(round(low + (high - low) * shade) for low, high in zip(ROWS, CELLS))
                bin_x = die[0] + column * BIN
                bin_y = die[1] + line * BIN
                fill(max(x0, bin_x), max(y0, bin_y), min(x1, bin_x + BIN), min(y1, bin_y + BIN), colour)

    # Macros, with a stripe on the pin edge
    stripe = 1.0
    for x0, y0, x1, y1, edge_name in macros:
        fill(x0, y0, x1, y1, MACRO)
        stripes = {"W": (x0, y0, x0 + stripe, y1), "E": (x1 - stripe, y0, x1, y1),
                   "S": (x0, y0, x1, y0 + stripe), "N": (x0, y1 - stripe, x1, y1)}
        if edge_name:
            fill(*stripes[edge_name], MACRO_PINS)

    def mark(centres, colour):
        half = ADDED_SIZE / 2
        for x, y in centres:
            fill(x - half - 0.25, y - half - 0.25, x + half + 0.25, y + half + 0.25, ADDED_EDGE)
        for x, y in centres:
            fill(x - half, y - half, x + half, y + half, colour)

    def centre(master_name, x, y):
        size_x, size_y = masters[master_name]["size"]
        return x + size_x / 2, y + size_y / 2

    # Cells added since the earlier layout, fill and taps aside
    added = []
    if args.added_since:
        earlier = {component[4] for component in read_def(args.added_since)[2]}
        for master_name, x, y, orient, name in components:
            if name in earlier or masters[master_name]["class"] in ("CORE SPACER", "CORE WELLTAP"):
                continue
            added.append(centre(master_name, x, y))
        if not added:
            sys.exit(f"layout_picture: no cell of {args.def_file} is new against {args.added_since}")
        mark(added, ADDED)

    # SLVT logic cells, under the other marks
    slvt = []
    if args.mark_slvt:
        slvt = [centre(master_name, x, y) for master_name, x, y, orient, name in components
                if master_name.endswith("_ASAP7_75t_SL") and masters[master_name]["class"] == "CORE"]
        half = SLVT_SIZE / 2
        for x, y in slvt:
            fill(x - half, y - half, x + half, y + half, SLVT)

    # Cells of one name prefix
    marked = []
    if args.mark_prefix:
        marked = [centre(master_name, x, y) for master_name, x, y, orient, name in components
                  if name.startswith(args.mark_prefix)]
        if not marked:
            sys.exit(f"layout_picture: no placed cell of {args.def_file} is named {args.mark_prefix}*")
        mark(marked, MARKED)

    # Pins as ticks across the die edge
    groups = Counter()
    for name, x, y in pins:
        prefix, colour = next(item for item in INTERFACES if name.startswith(item[0]))
        groups[prefix or "clock/reset"] += 1
        side = min((x - die[0], "W"), (die[2] - x, "E"), (y - die[1], "S"), (die[3] - y, "N"))[1]
        half = TICK_WIDTH / 2
        if side == "W":
            fill(die[0] - TICK_OUT, y - half, die[0] + TICK_IN, y + half, colour)
        elif side == "E":
            fill(die[2] - TICK_IN, y - half, die[2] + TICK_OUT, y + half, colour)
        elif side == "S":
            fill(x - half, die[1] - TICK_OUT, x + half, die[1] + TICK_IN, colour)
        else:
            fill(x - half, die[3] - TICK_IN, x + half, die[3] + TICK_OUT, colour)

    write_png(args.png, width, height, pixels,
              comment=f"Generated by scripts/layout_picture.py from {os.path.basename(args.def_file)}")
    summary = ", ".join(f"{count} {prefix.rstrip('_')}" for prefix, count in sorted(groups.items()))
    notes = f", {len(added)} added cells marked" if args.added_since else ""
    notes += f", {len(marked)} cells {args.mark_prefix}* marked" if args.mark_prefix else ""
    notes += f", {len(slvt)} SLVT cells dotted" if args.mark_slvt else ""
    print(f"layout_picture: {args.png}, {width} x {height} px, {len(macros)} macros, {cell_count} cells,"
          f" pins {summary}{notes}")


if __name__ == "__main__":
    main()
