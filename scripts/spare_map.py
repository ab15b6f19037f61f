#!/usr/bin/env python3
"""Map the cells that an ECO layout added onto the nearest free spare cells of another layout."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

from check_floorplan import clock_source, read_def, read_lefs

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDF|DFF)")
# Clock and scan pins, and nets with more pins than this (resets, enables),
# say nothing of where a cell's logic lies.
MAX_NET_PINS = 40
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}
MAX_DEPTH = 3
SPAN_BINS = [2, 5, 10, 20, 40, 80, 160]
LAYER_SHARE = 0.9
REACH_LIMITS = (15.0, 30.0)
# Logic that ECO 1 changed on release 1.0, by name
WEST_LOGIC = re.compile(r"^(u_link\.|u_pending\.|u_table_gate\.|clear_)")


def family(master):
    """Function and drive of a kit cell, AO221x1_ASAP7_75t_R giving ('AO221', 'x1')."""
    stem = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.fullmatch(r"(.*?)(x\d+(?:p\d+)?|xp\d+)", stem)
    return (match.group(1), match.group(2)) if match else (stem, "")


def plain(name):
    return name.replace("\\", "")


def centre(design, sizes, name):
    component = design["components"][name]
    width, height = sizes[component["master"]]
    return component["x"] + width / 2, component["y"] + height / 2


def anchored(name, design):
    """A register, macro or clock gate, which keeps its name from one synthesis to the next."""
    if name not in design["components"] or FILL.match(design["components"][name]["master"]):
        return False
    return "$_" in name or name.startswith("u_")


def neighbourhood(cell, eco, grade, sizes, instance_nets, new_cells):
    """Points in the grade layout of the named registers, macros and ports next to an ECO cell, found
    through unnamed logic up to MAX_DEPTH cells away, nearest level first."""
    seen = {cell}
    frontier = [cell]
    for _ in range(MAX_DEPTH):
        anchors = set()
        following = []
        for current in frontier:
            nets = {net for pin, net in instance_nets[current] if pin not in SKIPPED_PINS}
            for net in nets:
                members = eco["net_pins"].get(net, [])
                if len(members) > MAX_NET_PINS:
                    continue
                for owner, pin in members:
                    if owner == "PIN":
                        if not pin.startswith("scan_") and pin in grade["pins"] and grade["pins"][pin]["x"] is not None:
                            anchors.add(("PIN", pin))
                        continue
                    if pin in SKIPPED_PINS:
                        continue
                    if owner in seen:
                        continue
                    seen.add(owner)
                    if anchored(owner, grade) and owner != cell:
                        anchors.add((owner, None))
                    elif owner in new_cells or not anchored(owner, eco):
                        following.append(owner)
        if anchors:
            points = []
            for owner, pin in sorted(anchors):
                if owner == "PIN":
                    points.append((grade["pins"][pin]["x"], grade["pins"][pin]["y"]))
                else:
                    points.append(centre(grade, sizes, owner))
            return points, sorted(plain(pin or owner) for owner, pin in anchors)
        frontier = following
    return [], []


def read_routes(path):
    """Highest metal layer of each routed net."""
    top = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
            layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)\b", stripped)]
            if layers and current is not None:
                top[current] = max(top.get(current, 0), *layers)
    return top


def layer_table(design, sizes, tops):
    """Metal layer that LAYER_SHARE of the routed nets of each span reach, by span bin."""
    by_bin = defaultdict(list)
    for net, top in tops.items():
        points = [centre(design, sizes, owner) if owner != "PIN" else
                  (design["pins"][pin]["x"], design["pins"][pin]["y"])
                  for owner, pin in design["net_pins"].get(net, [])
                  if (owner == "PIN" and design["pins"].get(pin, {}).get("x") is not None)
                  or owner in design["components"]]
        if len(points) < 2:
            continue
        span = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        index = next((index for index, edge in enumerate(SPAN_BINS) if span < edge), len(SPAN_BINS))
        by_bin[index].append(top)
    table = {}
    for index, layers in by_bin.items():
        layers.sort()
        table[index] = (layers[min(len(layers) - 1, int(LAYER_SHARE * len(layers)))], len(layers))
    return table


def layers_for(distance, table):
    index = next((index for index, edge in enumerate(SPAN_BINS) if distance < edge), len(SPAN_BINS))
    while index not in table and index > 0:
        index -= 1
    return table[index][0]


def module_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else "top level"


def distance_report(path, title):
    """Distance from every placed standard cell to the nearest cluster that holds every gate function."""
    try:
        sizes, outputs = read_lefs()
        layout = read_def(path)
    except (OSError, KeyError, AttributeError, ValueError, TypeError) as error:
        print(f"spare_map: FAIL, could not read the layout: {type(error).__name__}: {error}")
        return 1

    # Clusters by the name part after spare_
    members = defaultdict(list)
    for name, component in layout["components"].items():
        if name.startswith("spare_") and component["x"] is not None:
            members[name.split("_")[1]].append(name)
    if not members:
        print(f"spare_map: FAIL, {path} holds no spare cell")
        return 1
    clusters = {}
    for cluster, names in sorted(members.items()):
        points = [centre(layout, sizes, name) for name in names]
        gates = {family(layout["components"][name]["master"])[0] for name in names
                 if not FLOP.match(layout["components"][name]["master"])
                 and not layout["components"][name]["master"].startswith("TIELO")}
        flops = [name for name in names if FLOP.match(layout["components"][name]["master"])]
        clocks = sorted({clock_source(layout, outputs, name) or "none" for name in flops})
        area = sum(sizes[layout["components"][name]["master"]][0] * sizes[layout["components"][name]["master"]][1]
                   for name in names)
        clusters[cluster] = {
            "centre": (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)),
            "gates": gates, "cells": len(names), "flops": len(flops), "clocks": clocks, "area": area,
        }
    every = set().union(*(entry["gates"] for entry in clusters.values()))
    full = {cluster: entry for cluster, entry in clusters.items() if entry["gates"] == every}
    if not full:
        print(f"spare_map: FAIL, no cluster in {path} holds every gate function ({', '.join(sorted(every))})")
        return 1

    # Placed standard cells
    distances = []
    for name, component in layout["components"].items():
        master = component["master"]
        if (component["x"] is None or name.startswith("spare_") or FILL.match(master)
                or master.startswith("fakeregfile")):
            continue
        point = centre(layout, sizes, name)
        nearest = min((abs(point[0] - entry["centre"][0]) + abs(point[1] - entry["centre"][1]), cluster)
                      for cluster, entry in full.items())
        distances.append((nearest[0], plain(name), nearest[1], point))
    if not distances:
        print(f"spare_map: FAIL, {path} holds no placed standard cell")
        return 1
    distances.sort()
    values = [item[0] for item in distances]

    print(title)
    print("=" * len(title))
    print()
    print(f"Spare clusters of ``{path}``. A cluster's place is the mean of its cells' centres. Distances are "
          f"Manhattan, from a cell's centre to the place of the nearest cluster that holds every gate "
          f"function of the spares ({', '.join(sorted(every))}).")
    print()
    header = ["cluster", "clock", "x (um)", "y (um)", "cells", "flops", "area (um2)", "every gate"]
    rows = [[cluster, "/".join(entry["clocks"]) or "none", f"{entry['centre'][0]:.2f}", f"{entry['centre'][1]:.2f}",
             str(entry["cells"]), str(entry["flops"]), f"{entry['area']:.2f}", "yes" if cluster in full else "no"]
            for cluster, entry in clusters.items()]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"Clusters: {len(clusters)}, {sum(e['cells'] for e in clusters.values())} cells, "
          f"{sum(e['area'] for e in clusters.values()):.1f} um2; {len(full)} hold every gate function.")
    print()

    # Distances
    largest = distances[-1]
    print(f"Placed standard cells: {len(values)}, distance median {statistics.median(values):.1f} um, "
          f"90th percentile {values[int(0.9 * (len(values) - 1))]:.1f} um, largest {largest[0]:.1f} um "
          f"(``{largest[1]}`` at {largest[3][0]:.1f}, {largest[3][1]:.1f} um, nearest cluster {largest[2]}).")
    for limit in REACH_LIMITS:
        beyond = [item for item in distances if item[0] > limit]
        print()
        print(f"Beyond {limit:g} um: {len(beyond)} cells ({100 * len(beyond) / len(values):.1f}%)"
              + ("." if not beyond else ", by module:"))
        if beyond:
            by_module = defaultdict(list)
            for item in beyond:
                by_module[module_of(item[1])].append(item)
            print()
            for module, items in sorted(by_module.items(), key=lambda entry: (-len(entry[1]), entry[0])):
                far = max(items)
                print(f"* {module}: {len(items)} cells, farthest {far[0]:.1f} um (``{far[1]}`` at "
                      f"{far[3][0]:.1f}, {far[3][1]:.1f} um)")

    # Logic of ECO 1
    print()
    print("Logic that ECO 1 changed, by name (every cell of ``u_link`` and ``u_pending``, the table gate and "
          "the clear synchronizer flops):")
    print()
    named = [item for item in distances if WEST_LOGIC.match(item[1])]
    if not named:
        print(f"spare_map: FAIL, {path} holds none of that logic")
        return 1
    by_module = defaultdict(list)
    for item in named:
        by_module[module_of(item[1]) if item[1].startswith("u_") else "clear synchronizer"].append(item)
    for module, items in sorted(by_module.items()):
        far = max(items)
        print(f"* {module}: {len(items)} cells, {sum(1 for item in items if item[0] > REACH_LIMITS[0])} beyond "
              f"{REACH_LIMITS[0]:g} um, farthest {far[0]:.1f} um (``{far[1]}`` at {far[3][0]:.1f}, "
              f"{far[3][1]:.1f} um, cluster {far[2]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout with the spare cells (placed or final)")
    parser.add_argument("--eco", help="DEF of the ECO layout")
    parser.add_argument("--base", help="DEF of the layout that the ECO started from, routed")
    parser.add_argument("--distances", action="store_true",
                        help="report every placed cell's distance to the nearest full cluster instead")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()
    if args.distances:
        return distance_report(args.layout, args.title or "Distance to the spare cells")
    if not args.eco or not args.base:
        parser.error("--eco and --base are needed unless --distances is given")
    args.title = args.title or "ECO cells on the spare cells"

    try:
        sizes, outputs = read_lefs()
        eco = read_def(args.eco)
        base = read_def(args.base)
        grade = read_def(args.layout)
        tops = read_routes(args.base)
    except (OSError, KeyError, AttributeError, ValueError, TypeError) as error:
        print(f"spare_map: FAIL, could not read the layouts: {type(error).__name__}: {error}")
        return 1
    if not tops:
        print(f"spare_map: FAIL, {args.base} holds no routed nets")
        return 1
    table = layer_table(base, sizes, tops)
    instance_nets = defaultdict(list)
    for (owner, pin), net in eco["pin_net"].items():
        instance_nets[owner].append((pin, net))

    # ECO cells: new against the base, fill and taps aside
    new_cells = sorted(name for name, component in eco["components"].items()
                       if name not in base["components"] and not FILL.match(component["master"]))
    if not new_cells:
        print(f"spare_map: FAIL, {args.eco} adds no cell to {args.base}")
        return 1

    # Free spares: outputs on no net or on a net of their own
    spares = {}
    for name, component in grade["components"].items():
        if not name.startswith("spare_") or component["master"].startswith("TIELO"):
            continue
        used = False
        for pin in outputs.get(component["master"], ()):
            net = grade["pin_net"].get((name, pin))
            if net is not None and len(grade["net_pins"][net]) > 1:
                used = True
        if not used:
            clock = clock_source(grade, outputs, name) if FLOP.match(component["master"]) else None
            spares[name] = (component["master"], clock, centre(grade, sizes, name))
    if not spares:
        print(f"spare_map: FAIL, {args.layout} holds no free spare cell")
        return 1

    # Candidates of the same function, and for flops of the same clock
    wanted = {}
    pairs = []
    for cell in new_cells:
        master = eco["components"][cell]["master"]
        clock = clock_source(eco, outputs, cell) if FLOP.match(master) else None
        points, anchors = neighbourhood(cell, eco, grade, sizes, instance_nets, set(new_cells))
        if points:
            point = (statistics.median(x for x, _ in points), statistics.median(y for _, y in points))
        else:
            point = None
        wanted[cell] = (master, clock, point, anchors)
        if point is None:
            continue
        for spare, (spare_master, spare_clock, (x, y)) in spares.items():
            if family(spare_master)[0] != family(master)[0] or spare_clock != clock:
                continue
            distance = abs(x - point[0]) + abs(y - point[1])
            pairs.append((family(spare_master)[1] != family(master)[1], distance, cell, spare))

    # Nearest pairs first, each cell and spare taken once
    taken = {}
    used = set()
    for _, distance, cell, spare in sorted(pairs):
        if cell in taken or spare in used:
            continue
        taken[cell] = (spare, distance)
        used.add(spare)

    # Table
    rows = []
    for cell in new_cells:
        master, clock, point, anchors = wanted[cell]
        shown = ", ".join(anchors[:3]) + (f" and {len(anchors) - 3} more" if len(anchors) > 3 else "")
        if cell in taken:
            spare, distance = taken[cell]
            spare_master, _, (x, y) = spares[spare]
            top = max(2, layers_for(distance, table))
            rows.append([f"``{plain(cell)}``", family(master)[0] + family(master)[1], clock or "",
                         shown or "none", f"{point[0]:.1f}, {point[1]:.1f}", f"``{spare}``",
                         f"{x:.1f}, {y:.1f}", f"{distance:.1f}", f"M2 to M{top}"])
        else:
            rows.append([f"``{plain(cell)}``", family(master)[0] + family(master)[1], clock or "",
                         shown or "none", f"{point[0]:.1f}, {point[1]:.1f}" if point else "none",
                         "none", "", "", ""])
    header = ["ECO cell", "cell", "clock", "neighbours by name", "near (um)", "spare", "spare at (um)",
              "distance (um)", "rewiring"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"The cells that ``{args.eco}`` adds to ``{args.base}``, each on the nearest free spare of the same "
          f"function (and clock, for flops) in ``{args.layout}``. A cell's place is the median of the registers, "
          f"macros and ports next to it there, found by name through at most {MAX_DEPTH} cells of unnamed logic. "
          f"The rewiring runs from V1 and M2 up to the layer that {LAYER_SHARE:.0%} of the base layout's routed "
          f"nets of that span reach.")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()

    # Summary
    mapped = [taken[cell][1] for cell in new_cells if cell in taken]
    missing = [plain(cell) for cell in new_cells if cell not in taken]
    clusters = Counter(taken[cell][0].split("_")[1] for cell in new_cells if cell in taken)
    free = Counter(name.split("_")[1] for name in spares)
    print(f"{len(mapped)} of {len(new_cells)} cells mapped"
          + (f", distance median {statistics.median(mapped):.1f} um, largest {max(mapped):.1f} um" if mapped else "")
          + ". Spares taken by cluster: "
          + ", ".join(f"{cluster} {clusters[cluster]} of {free[cluster]}" for cluster in sorted(free)) + ".")
    spans = ", ".join(f"under {SPAN_BINS[index]} um M{top} ({count} nets)" if index < len(SPAN_BINS)
                      else f"{SPAN_BINS[-1]} um and over M{top} ({count} nets)"
                      for index, (top, count) in sorted(table.items()))
    print()
    print(f"Layers that {LAYER_SHARE:.0%} of the base layout's nets reach, by span: {spans}.")
    if missing:
        print()
        print(f"spare_map: FAIL, no free spare for {len(missing)} cells: {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
