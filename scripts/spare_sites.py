#!/usr/bin/env python3
"""Choose the spare cluster sites of the grade from its trial placement without spares."""

import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lefs

CLUSTER_WIDTH = 4.32
CLUSTER_ROWS = 7
PITCH = 30.0
# A site stays within this distance of its grid cell's centre, in x and in
# y, where the cell has room for one.
SEARCH = 7.5
WEST_REACH = 15.0
APB_REACH = 10.0
SPACING = 0.54
X_STEP_SITES = 10
WEST_LOGIC = re.compile(r"^u_(link|pending)\.")
APB_REGISTER = re.compile(r"^u_apb\.")
FILL = re.compile(r"^(FILLER|DECAP)")
GENERATOR = "scripts/spare_sites.py"


def plain(name):
    return name.replace("\\", "")


def read_rows(path):
    """Row segments as (x, y, sites, step) in um, and the database units."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE)]
    return rows, units


class Floor:
    """Occupancy of the trial placement on the site grid, and the spare stage's keep-outs."""

    def __init__(self, design, rows, sizes):
        self.step = rows[0][3]
        self.height = min(sizes[c["master"]][1] for c in design["components"].values()
                          if c["master"].startswith("TAPCELL"))
        self.x0 = min(x for x, _, _, _ in rows)
        self.y0 = min(y for _, y, _, _ in rows)
        self.x1 = max(x + count * step for x, _, count, step in rows)
        self.y1 = max(y for _, y, _, _ in rows) + self.height
        self.columns = round((self.x1 - self.x0) / self.step)
        self.row_count = round((self.y1 - self.y0) / self.height)
        self.segments = [[] for _ in range(self.row_count)]
        for x, y, count, _ in rows:
            first = round((x - self.x0) / self.step)
            self.segments[self.row(y)].append((first, first + count))

        # Busy sites per row, as prefix sums
        busy = [[0] * self.columns for _ in range(self.row_count)]
        self.macros = []
        for component in design["components"].values():
            if component["x"] is None or FILL.match(component["master"]):
                continue
            width, height = sizes[component["master"]]
            if component["master"].startswith("fakeregfile"):
                halo = component["halo"] or [0, 0, 0, 0]
                self.macros.append((component, (component["x"], component["y"],
                                                component["x"] + width, component["y"] + height), halo))
                continue
            row = self.row(component["y"])
            first = max(0, round((component["x"] - self.x0) / self.step))
            last = min(self.columns, round((component["x"] + width - self.x0) / self.step))
            for rows_up in range(round(height / self.height)):
                if 0 <= row + rows_up < self.row_count:
                    for column in range(first, last):
                        busy[row + rows_up][column] = 1
        self.prefix = []
        for line in busy:
            total = [0]
            for value in line:
                total.append(total[-1] + value)
            self.prefix.append(total)

        # Macros with their halos, and the pin channel between each read
        # port's two copies over the whole height of the macro block
        self.blocked = [(bx0 - halo[0], by0 - halo[1], bx1 + halo[2], by1 + halo[3])
                        for _, (bx0, by0, bx1, by1), halo in self.macros]
        by_name = {component_name: box for component_name, box in self.named_macros(design)}
        bottom = min(box[1] for _, box, _ in self.macros)
        top = max(box[3] for _, box, _ in self.macros)
        self.channels = []
        for copy in range(6):
            west = by_name.get(f"u_rf_b0_c{copy}")
            east = by_name.get(f"u_rf_b1_c{copy}")
            if west is None or east is None:
                raise ValueError(f"no macro pair for read port {copy}")
            self.channels.append((west[2], bottom, east[0], top))
        self.blocked.extend(self.channels)

        halo = max(max(h) for _, _, h in self.macros)
        self.west_edge = min(box[0] for _, box, _ in self.macros) - halo
        self.east_edge = max(box[2] for _, box, _ in self.macros) + halo
        levels = sorted({(box[1], box[3]) for _, box, _ in self.macros})
        self.bands = []
        low = self.y0
        for bottom_y, top_y in levels:
            self.bands.append((low, bottom_y - halo))
            low = top_y + halo
        self.bands.append((low, self.y1))

    def named_macros(self, design):
        for name, component in design["components"].items():
            if component["master"].startswith("fakeregfile"):
                for macro, box, _ in self.macros:
                    if macro is component:
                        yield name, box

    def row(self, y):
        return round((y - self.y0) / self.height)

    def windows(self):
        """Every window of the cluster's size that lies on whole rows and clear of the keep-outs,
        as (x, y, busy share)."""
        width = round(CLUSTER_WIDTH / self.step)
        found = []
        for row in range(self.row_count - CLUSTER_ROWS + 1):
            for first in range(0, self.columns - width + 1, X_STEP_SITES):
                last = first + width
                if not all(any(start <= first and last <= end for start, end in self.segments[row + up])
                           for up in range(CLUSTER_ROWS)):
                    continue
                x = self.x0 + first * self.step
                y = self.y0 + row * self.height
                box = (x, y, x + CLUSTER_WIDTH, y + CLUSTER_ROWS * self.height)
                if any(overlap(box, keep_out) for keep_out in self.blocked):
                    continue
                busy = sum(self.prefix[row + up][last] - self.prefix[row + up][first] for up in range(CLUSTER_ROWS))
                found.append((round(x, 3), round(y, 3), busy / (width * CLUSTER_ROWS)))
        return found


def overlap(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def centre(window, floor):
    return window[0] + CLUSTER_WIDTH / 2, window[1] + CLUSTER_ROWS * floor.height / 2


def box_of(window, floor):
    return (window[0], window[1], window[0] + CLUSTER_WIDTH, window[1] + CLUSTER_ROWS * floor.height)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Chooser:
    def __init__(self, floor, windows):
        self.floor = floor
        self.windows = windows
        self.taken = []

    def free(self, window):
        box = box_of(window, self.floor)
        return not any(overlap(box, box_of(other, self.floor), SPACING) for other, _, _ in self.taken)

    def least_dense(self, candidates, point):
        """Least busy window, then nearest to the point, then lowest and westmost."""
        return min(candidates, key=lambda w: (round(w[2], 3), round(distance(centre(w, self.floor), point), 3),
                                              w[1], w[0]))

    def in_cell(self, cell, search=True):
        x0, y0, x1, y1 = cell
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        inside = []
        near = []
        for window in self.windows:
            x, y = centre(window, self.floor)
            if x0 <= x < x1 and y0 <= y < y1 and self.free(window):
                inside.append(window)
                if abs(x - middle[0]) <= SEARCH and abs(y - middle[1]) <= SEARCH:
                    near.append(window)
        return (near if search and near else inside), middle

    def take(self, window, region, note):
        self.taken.append((window, region, note))


def split(low, high, pitch):
    count = max(1, math.ceil((high - low) / pitch - 1e-6))
    size = (high - low) / count
    return [(low + index * size, low + (index + 1) * size) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def", help="DEF of the trial placement without spares")
    parser.add_argument("output", help="Tcl file of cluster sites for the spare stage")
    args = parser.parse_args()

    try:
        sizes, _ = read_lefs()
        design = read_def(args.placed_def)
        rows, _ = read_rows(args.placed_def)
        floor = Floor(design, rows, sizes)
    except (OSError, KeyError, AttributeError, ValueError, TypeError, IndexError) as error:
        print(f"spare_sites: FAIL, could not read {args.placed_def}: {type(error).__name__}: {error}")
        return 1
    if any(name.startswith("spare_") for name in design["components"]):
        print(f"spare_sites: FAIL, {args.placed_def} already holds spare cells")
        return 1
    windows = floor.windows()
    chooser = Chooser(floor, windows)

    def cell_centre(name):
        component = design["components"][name]
        width, height = sizes[component["master"]]
        return component["x"] + width / 2, component["y"] + height / 2

    # West column
    # The link and pending logic on the west edge is covered first, lowest
    # cell first: of the windows within reach of it, the least busy one
    # that lies level with it or above.
    west_logic = sorted((cell_centre(name), plain(name)) for name, component in design["components"].items()
                        if WEST_LOGIC.match(plain(name)) and component["x"] is not None
                        and cell_centre(name)[0] < floor.west_edge)
    if not west_logic:
        print("spare_sites: FAIL, no link or pending logic on the west edge of the trial placement")
        return 1
    west_windows = [w for w in windows if centre(w, floor)[0] < floor.west_edge]
    pending = sorted(west_logic, key=lambda item: (item[0][1], item[0][0]))
    while pending:
        point, name = pending[0]
        reach = [w for w in west_windows if distance(centre(w, floor), point) <= WEST_REACH and chooser.free(w)]
        upward = [w for w in reach if centre(w, floor)[1] >= point[1]] or reach
        if not upward:
            print(f"spare_sites: FAIL, no free site within {WEST_REACH:g} um of {name} at "
                  f"({point[0]:.2f}, {point[1]:.2f})")
            return 1
        window = chooser.least_dense(upward, point)
        chooser.take(window, "west column", f"west-edge logic from {name}")
        pending = [item for item in pending if distance(centre(window, floor), item[0]) > WEST_REACH]

    # The rest of the west column on the grid
    for low, high in split(floor.y0, floor.y1, PITCH):
        cell = (floor.x0, low, floor.west_edge, high)
        if any(cell[1] <= centre(w, floor)[1] < cell[3] for w, region, _ in chooser.taken if region == "west column"):
            continue
        candidates, middle = chooser.in_cell(cell)
        if candidates:
            chooser.take(chooser.least_dense(candidates, middle), "west column", "grid")

    # East column, and the bands between and around the macro rows
    cells = [((floor.east_edge, low, floor.x1, high), "east column") for low, high in split(floor.y0, floor.y1, PITCH)]
    band_names = (["south band"] + [f"band above macro row {index}" for index in range(len(floor.bands) - 2)]
                  + ["north band"])
    for (low, high), band in zip(floor.bands, band_names):
        for left, right in split(floor.west_edge, floor.east_edge, PITCH):
            cells.append(((left, low, right, high), band))
    for cell, region in cells:
        candidates, middle = chooser.in_cell(cell)
        if not candidates:
            print(f"spare_sites: no free site in the {region} cell "
                  f"({cell[0]:.2f}, {cell[1]:.2f}) to ({cell[2]:.2f}, {cell[3]:.2f}), none taken")
            continue
        chooser.take(chooser.least_dense(candidates, middle), region, "grid")

    # pclk beside the APB registers
    apb = [cell_centre(name) for name, component in design["components"].items()
           if APB_REGISTER.match(plain(name)) and component["x"] is not None
           and re.match(r"^(SDF|DFF)", component["master"])]
    if not apb:
        print("spare_sites: FAIL, no APB register in the trial placement")
        return 1
    apb_point = (sorted(x for x, _ in apb)[len(apb) // 2], sorted(y for _, y in apb)[len(apb) // 2])
    near_apb = [w for w in windows if distance(centre(w, floor), apb_point) <= APB_REACH and chooser.free(w)]
    if not near_apb:
        print(f"spare_sites: FAIL, no free site within {APB_REACH:g} um of the APB registers")
        return 1
    apb_window = chooser.least_dense(near_apb, apb_point)

    # Names by place, south to north and west to east
    clk_sites = sorted(chooser.taken, key=lambda item: (item[0][1], item[0][0]))
    lines = [f"# Generated by {GENERATOR} from the trial placement of make sg900-spare-trial "
             "(make sg900-spare-sites regenerates it)",
             f"# Trial {Path(args.placed_def).name}: {len(windows)} free windows of "
             f"{CLUSTER_WIDTH} um by {CLUSTER_ROWS} rows, grid pitch {PITCH:g} um",
             "",
             f"set cluster_width {CLUSTER_WIDTH}",
             f"set cluster_rows {CLUSTER_ROWS}",
             "",
             "# name clock x y (lower-left corner in um); region, trial occupancy, reason",
             "set clusters {"]
    report = []
    for index, (window, region, note) in enumerate(clk_sites):
        name = f"g{index:02d}"
        lines.append(f"    {name}  clk  {window[0]:6.2f} {window[1]:6.2f}")
        report.append(f"{name}  clk   {window[0]:6.2f} {window[1]:6.2f}  {100 * window[2]:4.1f}%  {region}, {note}")
    lines.append(f"    apb  pclk {apb_window[0]:6.2f} {apb_window[1]:6.2f}")
    report.append(f"apb  pclk  {apb_window[0]:6.2f} {apb_window[1]:6.2f}  {100 * apb_window[2]:4.1f}%  "
                  f"beside the APB registers at ({apb_point[0]:.2f}, {apb_point[1]:.2f})")
    lines.append("}")
    lines.append("")
    lines.extend(f"#   {line}" for line in report)
    Path(args.output).write_text("\n".join(lines) + "\n")

    # Reach of the west-edge logic
    centres = [centre(window, floor) for window, _, _ in clk_sites]
    worst = max((min(distance(point, site) for site in centres), name) for point, name in west_logic)
    for line in report:
        print(f"spare_sites: {line}")
    print(f"spare_sites: {len(clk_sites)} clk sites and 1 pclk site written to {args.output}; "
          f"{len(west_logic)} cells of west-edge link and pending logic, farthest {worst[0]:.1f} um "
          f"from a clk site ({worst[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
