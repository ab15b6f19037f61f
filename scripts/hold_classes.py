#!/usr/bin/env python3
"""Hold buffers of a layout by path class and stage, from hold_paths.tcl tables."""

import argparse
import collections
import re
import statistics
import sys

CLASSES = [
    "input port",
    "output port",
    "macro output",
    "macro input",
    "clock crossing",
    "scan link, one branch",
    "scan link, across branches",
    "register, one branch",
    "register, across branches",
]


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"hold_classes: {path}: unparsed line: {line.strip()}")
            rows.append(dict(zip(header, fields)))
    return rows


def number(text):
    return None if text in ("-", "") else float(text)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def plain(name):
    return name.replace("\\", "")


def classify(row, macros, branches):
    start, end = row["startpoint"], row["endpoint"]
    start_inst, end_inst = instance(start), instance(end)
    if start_inst is None:
        return "input port"
    if end_inst is None:
        return "output port"
    if start_inst in macros:
        return "macro output"
    if end_inst in macros:
        return "macro input"
    if row["start_clock"] != row["end_clock"]:
        return "clock crossing"
    same = branches.get(start_inst) == branches.get(end_inst)
    if end.endswith("/SI"):
        return "scan link, one branch" if same else "scan link, across branches"
    return "register, one branch" if same else "register, across branches"


def stage_of(name, stages):
    for stage, names in stages:
        if name in names:
            return stage
    return "route"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Tables come from scripts/hold_paths.tcl, run by the layout tool on a stage database "
               "(HOLD_DB, HOLD_SDC, HOLD_OUT, HOLD_PARASITICS) or by openroad on a sign-off database with "
               "its SPEF and one corner's Liberty files (HOLD_SPEF, HOLD_LIBS).")
    parser.add_argument("table", help="hold_paths.tcl table of the layout to classify")
    parser.add_argument("--branches", help="table from a flow session, for clock branches")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=TABLE",
                        help="table of an earlier stage; buffers first seen there count to it (in order)")
    parser.add_argument("--compare", action="append", default=[], metavar="NAME=TABLE",
                        help="table whose endpoint slacks are set against the first table's")
    parser.add_argument("--macro-pattern", default=r"^u_rf_b\d+_c\d+")
    args = parser.parse_args()

    rows = read_table(args.table)
    branch_rows = read_table(args.branches) if args.branches else rows
    branches = {}
    for row in branch_rows:
        for side in ("start", "end"):
            inst = instance(row[f"{side}point"])
            if inst and row[f"{side}_branch"] != "-":
                branches[inst] = plain(row[f"{side}_branch"])
    macro = re.compile(args.macro_pattern)
    macros = {instance(row[key]) for row in rows for key in ("startpoint", "endpoint")
              if instance(row[key]) and macro.match(instance(row[key]))}

    stages = []
    for item in args.stage:
        name, path = item.split("=", 1)
        seen = {row["buffer"] for row in read_table(path) if row["kind"] == "buffer"}
        stages.append((name, seen - set().union(*[names for _, names in stages])))

    buffers = [row for row in rows if row["kind"] == "buffer"]
    unparsed = [row["buffer"] for row in buffers if row["endpoint"] == "-"]
    if unparsed:
        sys.exit(f"hold_classes: {len(unparsed)} hold buffers on no timed path, first {unparsed[0]}")

    by_class = collections.defaultdict(list)
    for row in buffers:
        by_class[classify(row, macros, branches)].append(row)

    stage_names = [name for name, _ in stages] + ["route"]
    print(f"{len(buffers)} hold buffers, table {args.table}")
    print()
    heading = f"{'class':28s} {'buffers':>7s} {'ends':>5s} {'per end':>7s} {'slack':>6s} {'skew':>6s} {'data':>6s}  " + \
        " ".join(f"{name:>8s}" for name in stage_names)
    print(heading)
    for name in CLASSES:
        members = by_class.get(name, [])
        if not members:
            print(f"{name:28s} {0:7d} {0:5d} {'-':>7s} {'-':>6s} {'-':>6s} {'-':>6s}  " +
                  " ".join(f"{0:8d}" for _ in stage_names))
            continue
        ends = {row["endpoint"] for row in members}
        slack = statistics.median(float(row["slack"]) for row in members)
        skew = statistics.median(float(row["capture_latency"]) - float(row["launch_latency"]) for row in members)
        data = statistics.median(float(row["arrival"]) - float(row["launch_latency"]) for row in members)
        count = collections.Counter(stage_of(row["buffer"], stages) for row in members)
        print(f"{name:28s} {len(members):7d} {len(ends):5d} {len(members) / len(ends):7.1f} {slack:6.1f} {skew:6.1f} "
              f"{data:6.1f}  " + " ".join(f"{count[stage]:8d}" for stage in stage_names))
    print()
    print("slack: median hold slack at the buffer's worst path; skew: capture less launch clock arrival;")
    print("data: arrival at the end less the launch arrival (for ports, less the input delay's clock).")

    # Endpoint slack against other estimates
    ends = {}
    for row in rows:
        if row["kind"] == "endpoint":
            slack = float(row["slack"])
            if row["endpoint"] not in ends or slack < ends[row["endpoint"]]:
                ends[row["endpoint"]] = slack
    buffered = {row["endpoint"] for row in buffers}
    for item in args.compare:
        name, path = item.split("=", 1)
        other = {}
        for row in read_table(path):
            if row["kind"] == "endpoint":
                slack = float(row["slack"])
                if row["endpoint"] not in other or slack < other[row["endpoint"]]:
                    other[row["endpoint"]] = slack
        print()
        print(f"endpoint hold slack, {name} less this table, by slack in this table")
        print(f"{'slack below':>12s} {'ends':>6s} {'median':>7s} {'p10':>7s} {'p90':>7s}  buffered ends: "
              f"{'ends':>5s} {'median':>7s} {'p10':>7s} {'p90':>7s}")
        for limit in (20.0, 30.0, 50.0, 100.0, 1e9):
            for subset in (None, buffered):
                keys = [key for key in ends if key in other and ends[key] < limit and (subset is None or key in subset)]
                if subset is None:
                    line = f"{limit if limit < 1e9 else float('inf'):12.0f} "
                if len(keys) < 2:
                    line += f"{len(keys):6d} {'-':>7s} {'-':>7s} {'-':>7s}  " if subset is None else f"{'':15s}{len(keys):5d}"
                    continue
                deltas = sorted(other[key] - ends[key] for key in keys)
                text = f"{statistics.median(deltas):7.1f} {deltas[len(deltas) // 10]:7.1f} {deltas[9 * len(deltas) // 10]:7.1f}"
                line += f"{len(keys):6d} {text}  " if subset is None else f"{'':15s}{len(keys):5d} {text}"
            print(line)


if __name__ == "__main__":
    main()
