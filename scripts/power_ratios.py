#!/usr/bin/env python3
"""Idle and partial-load power ratios of vireo_fprf from the sign-off power runs and the macro enable duty."""

import argparse
import json
import re
import sys
from pathlib import Path

WORKLOADS = ("workload", "partial", "idle")
LABELS = {"workload": "full load", "partial": "partial load", "idle": "idle"}
MACROS = [f"u_rf_b{bank}_c{copy}" for bank in range(2) for copy in range(6)]
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "internal_power_mw",
           "switching_power_mw", "workload_ns")

# Limits of the specification, in percent of full load
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 60.0

# Macro estimate of the specification, per macro
MACRO_ENABLED_MW = 2.5
MACRO_DISABLED_MW = 0.1


class InputError(Exception):
    pass


def parse_pairs(pairs, what):
    paths = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if name not in WORKLOADS or not path:
            raise InputError(f"--{what} {pair}: expected one of {', '.join(WORKLOADS)}=PATH")
        if name in paths:
            raise InputError(f"--{what} {name} given twice")
        paths[name] = Path(path)
    missing = [name for name in WORKLOADS if name not in paths]
    if missing:
        raise InputError(f"no --{what} for {', '.join(missing)}")
    return paths


RUN_TEXT = re.compile(r"^[\d.]+ mW on the run (\S+(?: \+\S+)*), mode (\S+), corner (\S+)$")
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
LAYOUT_DEF = "build/flow/vireo_fprf_final.def"


def check_items(report, check, path):
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict):
        raise InputError(f"{path}: no {check} check")
    if entry.get("status") != "pass":
        raise InputError(f"{path}: the {check} check did not pass ({entry.get('status')})")
    return {item.get("name"): item.get("text", "") for item in entry.get("items", [])}


def load_report(name, path, layout_def=LAYOUT_DEF):
    if not path.is_file():
        raise InputError(f"{path}: no such report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    values = {}
    for figure in FIGURES:
        value = figures.get(figure)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{path}: no figure {figure}")
        values[figure] = float(value)

    # The run named in the power check must be this workload's
    items = check_items(report, "power", path)
    match = RUN_TEXT.match(items.get("total", ""))
    if not match:
        raise InputError(f"{path}: unparsed power total: {items.get('total')!r}")
    run, mode, corner = match.groups()
    # A speed grade's runs also name the bench's period after the workload.
    if run.split()[0] != f"+test={name}":
        raise InputError(f"{path}: given as {name}, but it is the power check of {run}")

    layout = report.get("inputs", {}).get(str(layout_def))
    if not layout:
        raise InputError(f"{path}: does not name the routed layout {layout_def}")
    return {"path": path, "figures": values, "run": run, "mode": mode, "corner": corner, "layout": layout,
            "activity": load_activity(path.parent / "activity" / "activity.tcl")}


def load_ir(path):
    """Static drop of each rail from a report whose ir check ran."""
    report = json.loads(path.read_text())
    rails = {}
    for item, text in check_items(report, "ir", path).items():
        if not item.startswith("drop/"):
            continue
        match = DROP_TEXT.match(text)
        if not match:
            raise InputError(f"{path}: unparsed IR item {item}: {text!r}")
        rails[item[len("drop/"):]] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                                      "mv": float(match.group(3)), "at": match.group(4),
                                      "x_um": float(match.group(5)), "y_um": float(match.group(6))}
    if sorted(rails) != ["VDD", "VSS"]:
        raise InputError(f"{path}: IR drop given for {', '.join(sorted(rails)) or 'no rail'}, expected VDD and VSS")
    return rails


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((u_rf_b[01]_c[0-5])\.(ren_in|wen_in)\)" \{(\S+) (\S+)\}$')


def load_activity(path):
    """Share of the window in which each macro enable pin of the routed netlist is high."""
    if not path.is_file():
        raise InputError(f"{path}: no activity of the routed netlist")
    high = {}
    with path.open() as lines:
        for line in lines:
            if "u_rf_b" not in line or "en_in)" not in line:
                continue
            match = ACTIVITY_LINE.match(line.strip())
            if not match:
                raise InputError(f"{path}: unparsed activity line: {line.strip()}")
            high[(match.group(1), match.group(2))] = float(match.group(4))
    missing = [f"{macro}.{pin}" for macro in MACROS for pin in ("ren_in", "wen_in") if (macro, pin) not in high]
    if missing:
        raise InputError(f"{path}: no activity for {', '.join(missing)}")
    return high


DUTY_LINE = re.compile(r"^DUTY (u_rf_b[01]_c[0-5]) read (\d+) write (\d+) enabled (\d+) unknown (\d+)$")
WINDOW_LINE = re.compile(r"^DUTY window (\S+) (\S+) edges (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE (power_from_ns|power_to_ns) (\d+)$")


def load_duty(name, path):
    if not path.is_file():
        raise InputError(f"{path}: no such duty log")
    figures = {}
    window = None
    macros = {}
    passed = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("BENCH FAIL"):
            raise InputError(f"{path}:{number}: the bench failed: {line}")
        if line == "BENCH PASS":
            passed = True
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        if not line.startswith("DUTY"):
            continue
        match = WINDOW_LINE.match(line)
        if match:
            window = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
            continue
        match = DUTY_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed duty line: {line}")
        macro = match.group(1)
        read, write, enabled, unknown = (int(group) for group in match.groups()[1:])
        if macro in macros:
            raise InputError(f"{path}:{number}: {macro} twice")
        macros[macro] = {"read": read, "write": write, "enabled": enabled, "unknown": unknown}
    if not passed:
        raise InputError(f"{path}: the bench run did not pass")
    if window is None:
        raise InputError(f"{path}: no duty window")
    start, end, edges = window
    if figures.get("power_from_ns") != start or figures.get("power_to_ns") != end:
        raise InputError(f"{path}: duty window {start}-{end} ns is not the bench's power window "
                         f"{figures.get('power_from_ns')}-{figures.get('power_to_ns')} ns")
    if edges <= 0:
        raise InputError(f"{path}: no clock edge in the duty window")
    missing = [macro for macro in MACROS if macro not in macros]
    if missing:
        raise InputError(f"{path}: no duty for {', '.join(missing)}")
    for macro, counts in macros.items():
        if counts["unknown"]:
            raise InputError(f"{path}: {macro} has an unknown enable in {counts['unknown']} cycles")
        if counts["enabled"] > edges or counts["enabled"] < max(counts["read"], counts["write"]):
            raise InputError(f"{path}: {macro} counts do not fit the {edges} cycles of the window")
        counts["duty"] = counts["enabled"] / edges
    return {"path": path, "start_ns": start, "end_ns": end, "edges": edges, "macros": macros}


# The RTL duty must be the routed netlist's: its read and write shares equal the
# share of time each enable pin is high in the power check's own run, within
# a few cycles, and the enabled share lies between their larger one and their sum.
ACTIVITY_TOLERANCE = 0.005


def compare_activity(name, duty, report):
    for macro, counts in duty["macros"].items():
        read = report["activity"][(macro, "ren_in")]
        write = report["activity"][(macro, "wen_in")]
        edges = duty["edges"]
        low = max(read, write) - ACTIVITY_TOLERANCE
        high = min(1.0, read + write) + ACTIVITY_TOLERANCE
        if (abs(counts["read"] / edges - read) > ACTIVITY_TOLERANCE
                or abs(counts["write"] / edges - write) > ACTIVITY_TOLERANCE
                or not low <= counts["duty"] <= high):
            raise InputError(f"{duty['path']}: {macro} in the {name} run reads {counts['read']} and writes "
                             f"{counts['write']} of {edges} cycles, but its pins in the routed netlist are high "
                             f"{100 * read:.1f}% and {100 * write:.1f}% of the window")


def set_macro_estimate(enabled_mw):
    """The enabled macro's estimate of a speed grade, in place of the block's."""
    global MACRO_ENABLED_MW
    if enabled_mw <= MACRO_DISABLED_MW:
        raise SystemExit(f"power_ratios: an enabled macro of {enabled_mw} mW is no more than a disabled one")
    MACRO_ENABLED_MW = enabled_mw


def macro_power_by_duty(duty):
    return sum(MACRO_ENABLED_MW * counts["duty"] + MACRO_DISABLED_MW * (1.0 - counts["duty"])
               for counts in duty["macros"].values())


def evaluate(report_paths, duty_paths, layout_def=LAYOUT_DEF):
    """Loads every input and returns the rows and both ratios; raises InputError on a bad input."""
    reports = {name: load_report(name, report_paths[name], layout_def) for name in WORKLOADS}
    duties = {name: load_duty(name, duty_paths[name]) for name in WORKLOADS}
    layouts = {reports[name]["layout"] for name in WORKLOADS}
    if len(layouts) != 1:
        raise InputError("the three reports come from different routed layouts")
    rows = {}
    for name in WORKLOADS:
        figures = reports[name]["figures"]
        duty = duties[name]
        window_ns = duty["end_ns"] - duty["start_ns"]
        if abs(figures["workload_ns"] - window_ns) > 0.01 * window_ns:
            raise InputError(f"{reports[name]['path']}: averaged over {figures['workload_ns']} ns, "
                             f"but the power window is {window_ns} ns")
        compare_activity(name, duty, reports[name])
        cells = figures["power_mw"] - figures["macro_power_mw"]
        macros = macro_power_by_duty(duty)
        rows[name] = {
            "total": figures["power_mw"],
            "macro": figures["macro_power_mw"],
            "clock": figures["clock_power_mw"],
            "leakage": figures["leakage_power_mw"],
            "cells": cells,
            "macro_by_duty": macros,
            "total_by_duty": cells + macros,
            "mean_duty": sum(counts["duty"] for counts in duty["macros"].values()) / len(MACROS),
        }
    full = rows["workload"]
    if full["cells"] <= 0:
        raise InputError(f"{reports['workload']['path']}: full-load standard-cell power is not positive")
    ratios = {
        "idle": {"value": 100.0 * rows["idle"]["cells"] / full["cells"], "limit": IDLE_LIMIT_PCT,
                 "what": "standard-cell power, idle / full load"},
        "partial": {"value": 100.0 * rows["partial"]["total_by_duty"] / full["total_by_duty"],
                    "limit": PARTIAL_LIMIT_PCT, "what": "total with macros by duty, partial / full load"},
    }
    return reports, duties, rows, ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="WORKLOAD=REPORT_JSON")
    parser.add_argument("--duty", action="append", default=[], metavar="WORKLOAD=DUTY_LOG")
    parser.add_argument("--layout-def", default=LAYOUT_DEF, help="the routed DEF that the reports must name")
    parser.add_argument("--macro-mw", type=float, default=MACRO_ENABLED_MW,
                        help="the specification's estimate of an enabled macro")
    args = parser.parse_args()
    set_macro_estimate(args.macro_mw)

    try:
        report_paths = parse_pairs(args.report, "report")
        duty_paths = parse_pairs(args.duty, "duty")
        reports, duties, rows, ratios = evaluate(report_paths, duty_paths, args.layout_def)
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    print(f"{'workload':<13}{'total':>8}{'macro':>8}{'clock':>8}{'leakage':>9}{'cells':>8}"
          f"{'duty':>7}{'macro by duty':>15}{'total by duty':>15}")
    for name in WORKLOADS:
        row = rows[name]
        print(f"{LABELS[name]:<13}{row['total']:8.2f}{row['macro']:8.2f}{row['clock']:8.2f}{row['leakage']:9.3f}"
              f"{row['cells']:8.2f}{100 * row['mean_duty']:6.1f}%{row['macro_by_duty']:15.2f}"
              f"{row['total_by_duty']:15.2f}")
    print("(mW; total, macro, clock and leakage from sign-off, cells = total - macro, "
          f"macros by duty at {MACRO_ENABLED_MW} mW enabled and {MACRO_DISABLED_MW} mW disabled, an estimate)")

    missed = False
    for name in ("idle", "partial"):
        ratio = ratios[name]
        verdict = "PASS" if ratio["value"] <= ratio["limit"] else "MISS"
        missed |= verdict == "MISS"
        print(f"{verdict} {name} {ratio['value']:.1f}% (limit {ratio['limit']:.0f}%): {ratio['what']}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
