#!/usr/bin/env python3
"""What an ECO changed between two DEFs of one design, with its stage's timing lines."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    """Components {name: (master, place)} and net routing {name: [segments]}."""
    components = {}
    routes = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                match = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                components[words[1]] = (words[2], match.groups()[1:] if match else None)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";"):
                    routes[current] = segments(" ".join(text))
    return components, routes


def segments(text):
    """Routing of a net as a sorted list of its wire and via pieces."""
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    body = text[start + len("+ ROUTED"):].rstrip(" ;")
    body = re.split(r"\s\+\s(?!ROUTED)", body)[0]
    return sorted(piece.strip() for piece in re.split(r"\bNEW\b", body) if piece.strip())


def layers_of(pieces):
    layers = set()
    for piece in pieces:
        words = piece.split()
        layers.add(words[0])
        for via in re.findall(r"\bVIA(\d)(\d)\w*", piece):
            layers.add(f"V{via[0]}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the ECO stage's log, for its timing lines")
    parser.add_argument("--name", default="eco1", help="the ECO's name at the start of its log lines")
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF after the ECO")
    args = parser.parse_args()

    start_cells, start_routes = read_def(args.start)
    final_cells, final_routes = read_def(args.final)
    if not start_cells or not final_cells:
        sys.exit("eco_layout_report: a DEF without components")

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])

    rerouted = []
    layers = set()
    for name in sorted(set(start_routes) | set(final_routes)):
        before = start_routes.get(name)
        after = final_routes.get(name)
        if before == after:
            continue
        rerouted.append(name)
        old, new = set(before or []), set(after or [])
        layers |= layers_of(old ^ new)

    def split(names, cells):
        fill = [name for name in names if FILL.match(cells[name][0])]
        return len(names) - len(fill), len(fill)

    print(f"ECO layout report: {args.final} against {args.start}")
    print()
    print("Cells")
    print(f"  added    {len(added):6d}  ({split(added, final_cells)[0]} logic, {split(added, final_cells)[1]} fill)")
    print(f"  removed  {len(removed):6d}  ({split(removed, start_cells)[0]} logic, {split(removed, start_cells)[1]} fill)")
    print(f"  resized  {len(resized):6d}")
    print(f"  moved    {len(moved):6d}")
    for label, names, cells in (("added", added, final_cells), ("removed", removed, start_cells),
                                ("resized", resized, final_cells), ("moved", moved, final_cells)):
        logic = [f"{name} ({cells[name][0]})" for name in names if not FILL.match(cells[name][0])]
        if logic:
            print(f"  {label} logic: " + ", ".join(logic))
    print()
    print("Nets")
    gone = [name for name in rerouted if name not in final_routes]
    new = [name for name in rerouted if name not in start_routes]
    print(f"  rerouted {len(rerouted):6d}  ({len(new)} new, {len(gone)} removed)")
    print(f"  layers touched: {' '.join(sorted(layers, key=lambda l: (l[1:], l[0]))) or 'none'}")
    print()
    print("Timing (setup at SS, hold at FF)")
    timing = [line.strip() for line in Path(args.log).read_text().splitlines()
              if re.match(rf"{args.name}: (before|patched|after) \w+ (setup|from)", line)]
    if not any(line.startswith(f"{args.name}: after") for line in timing):
        sys.exit("eco_layout_report: no timing after the ECO in the log")
    for line in timing:
        print("  " + line[len(f"{args.name}: "):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
