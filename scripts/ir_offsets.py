#!/usr/bin/env python3
"""Static IR drop of vireo_fprf per rail at each bump-grid offset, from the sign-off power and IR runs."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
LIMITS_FILE = Path("signoff/vireo_fprf.limits.toml")
DEFAULT_ORIGIN = "25, 25 um, VDD on even sites"
ORIGIN_TEXT = re.compile(r"([-\d.]+), ([-\d.]+) um, VDD on (even|odd) sites(, whole pads only)?")

DROP_TEXT = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
POINTS_NOTE = re.compile(r"(VDD|VSS) at the (\d+) points of power\.sources")


class InputError(Exception):
    pass


def header_value(lines, label):
    for line in lines:
        if line.startswith(f"# {label}: "):
            return line[len(label) + 4:]
    return None


def read_sources(folder):
    path = folder / "power.toml"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    lines = text.splitlines()

    sites = header_value(lines, "Bump sites")
    if sites is None:
        raise InputError(f"{path}: no 'Bump sites' line")
    site_counts = dict(re.findall(r"(VDD|VSS) (\d+)", sites))
    partial_counts = dict(re.findall(r"(VDD|VSS) (\d+)", header_value(lines, "Pads partly on the die") or ""))
    origin = ORIGIN_TEXT.fullmatch(header_value(lines, "Grid origin") or DEFAULT_ORIGIN)
    if not origin:
        raise InputError(f"{path}: unreadable 'Grid origin' line")

    points = tomllib.loads(text)["power"]["sources"]
    for rail in RAILS:
        if rail not in site_counts or not points.get(rail):
            raise InputError(f"{path}: no sites or feed points for {rail}")
    return {
        "origin": f"{origin.group(1)}, {origin.group(2)}",
        "vdd_on": origin.group(3),
        "pads": "whole" if origin.group(4) else "all",
        "sites": {rail: int(site_counts[rail]) for rail in RAILS},
        "partial": {rail: int(partial_counts.get(rail, 0)) for rail in RAILS},
        "points": {rail: len(points[rail]) for rail in RAILS},
    }


def read_layout(path):
    """The routed DEF's name and SHA-256, from the sha256sum listing of the layout."""
    for line in path.read_text().splitlines():
        digest, _, name = line.partition("  ")
        if name.endswith(".def"):
            return name, digest
    raise InputError(f"{path}: no DEF listed")


def read_report(folder, sources, limit, layout):
    path = folder / "signoff" / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    report = json.loads(path.read_text())

    if layout:
        def_file, digest = layout
        read = [value for key, value in report.get("inputs", {}).items() if Path(key).name == def_file]
        if read != [digest]:
            raise InputError(f"{path}: not a run on the present {def_file}")

    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            raise InputError(f"{path}: no {check} check")
    if checks["power"].get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass ({checks['power'].get('status')})")

    # Every rail must have been fed at exactly the points of this offset
    fed = dict(POINTS_NOTE.findall(" ".join(checks["ir"].get("notes", []))))
    for rail in RAILS:
        if int(fed.get(rail, -1)) != sources["points"][rail]:
            raise InputError(f"{path}: {rail} fed at {fed.get(rail, 'no')} points, "
                             f"{folder / 'power.toml'} has {sources['points'][rail]}")

    items = {item.get("name"): item for item in checks["ir"].get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise InputError(f"{path}: no drop/{rail} item")
        match = DROP_TEXT.fullmatch(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: drop/{rail} reads '{item.get('text')}'")
        if float(match.group(2)) != limit:
            raise InputError(f"{path}: drop/{rail} is judged against {match.group(2)}%, the limit is {limit}%")
        drops[rail] = {
            "pct": float(match.group(1)),
            "mv": float(match.group(3)),
            "at": (float(match.group(5)), float(match.group(6))),
            "status": item.get("status"),
        }

    figures = checks["ir"].get("figures", {})
    for figure in ("ir_drop_pct", "ir_drop_mv"):
        if "value" not in figures.get(figure, {}):
            raise InputError(f"{path}: no figure {figure}")
    worst = max(drops[rail]["pct"] for rail in RAILS)
    if abs(figures["ir_drop_pct"]["value"] - worst) > 0.001:
        raise InputError(f"{path}: ir_drop_pct {figures['ir_drop_pct']['value']} is not the worst rail's {worst}")
    return drops, checks["power"]["figures"]["power_mw"]["value"]


def read_status(folder):
    path = folder / "run.status"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    fields = path.read_text().split()
    if len(fields) != 2:
        raise InputError(f"{path}: expected 'EXIT SECONDS'")
    return int(fields[0]), int(fields[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="one folder per offset, as ir_offsets.mk writes it")
    parser.add_argument("--layout", type=Path, help="sha256sum listing of the routed DEF that every run must have read")
    parser.add_argument("--limits", type=Path, default=LIMITS_FILE, help="the specification's limits of the level")
    args = parser.parse_args()

    limit = float(tomllib.loads(args.limits.read_text())["limits"]["ir_drop_pct"])
    try:
        layout = read_layout(args.layout) if args.layout else None
    except (InputError, OSError) as error:
        sys.exit(f"ir_offsets: {error}")
    rows = []
    errors = []
    for folder in args.folders:
        try:
            sources = read_sources(folder)
            drops, power = read_report(folder, sources, limit, layout)
            status, seconds = read_status(folder)
        except (InputError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            errors.append(f"ir_offsets: {folder}: {error}")
            continue
        rows.append((folder.name, sources, drops, power, status, seconds))

    header = (f"{'offset':<20} {'origin':<10} {'VDD on':<6} {'pads':<5} {'sites VDD':>9} {'sites VSS':>9} "
              f"{'VDD %':>6} {'VDD mV':>6} {'VSS %':>6} {'VSS mV':>6} {'worst at (um)':>16} {'min':>4}  verdict")
    print(f"Static IR drop per rail against {limit}%" + (f", layout {layout[0]}" if layout else ""))
    print(header)
    print("-" * len(header))
    misses = 0
    for name, sources, drops, power, status, seconds in rows:
        sites = {rail: f"{sources['sites'][rail]}" + (f" ({sources['partial'][rail]}p)" if sources["partial"][rail] else "")
                 for rail in RAILS}
        worst_rail = max(RAILS, key=lambda rail: drops[rail]["pct"])
        at = drops[worst_rail]["at"]
        missed = [rail for rail in RAILS if drops[rail]["pct"] > limit]
        misses += bool(missed)
        verdict = f"MISS {' '.join(missed)}" if missed else "meets"
        print(f"{name:<20} {sources['origin']:<10} {sources['vdd_on']:<6} {sources['pads']:<5} {sites['VDD']:>9} {sites['VSS']:>9} "
              f"{drops['VDD']['pct']:>6.3f} {drops['VDD']['mv']:>6.2f} {drops['VSS']['pct']:>6.3f} {drops['VSS']['mv']:>6.2f} "
              f"{worst_rail + f' {at[0]:g}, {at[1]:g}':>16} {seconds / 60:>4.0f}  {verdict} (exit {status}, {power:.1f} mW)")
    print("origin: grid origin from the die's lower-left corner, um; (Np): N of the sites have pads only partly on the die;")
    print("pads whole: sites with a pad partly off the die left out; min: run time in minutes")

    for error in errors:
        print(error, file=sys.stderr)
    if errors:
        sys.exit(1)
    print(f"ir_offsets: {len(rows) - misses} of {len(rows)} offsets within {limit}%")


if __name__ == "__main__":
    main()
