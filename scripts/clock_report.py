#!/usr/bin/env python3
"""Clock skew and insertion delay per clock and corner from the final layout's clock arrivals."""

import argparse
import csv
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="table of clock pin arrivals written by the finish stage")
    parser.add_argument("--max-skew", type=float, help="fail if register skew in ps exceeds this")
    args = parser.parse_args()

    groups = {}
    unreached = []
    with open(args.arrivals, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            if row["arrival_ps"] == "none":
                unreached.append(f"{row['pin']} ({row['clock']}, {row['corner']})")
                continue
            key = (row["clock"], row["corner"], row["kind"])
            groups.setdefault(key, []).append((float(row["arrival_ps"]), row["pin"]))
    if not groups:
        sys.exit(f"clock_report: no clock pin arrivals in {args.arrivals}")

    print(f"{'clock':6} {'corner':6} {'sinks':9} {'count':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} {'skew_ps':>8}")
    failed = False
    for (clock, corner, kind), values in sorted(groups.items()):
        times = [time for time, _ in values]
        skew = max(times) - min(times)
        print(f"{clock:6} {corner:6} {kind:9} {len(times):6d} {min(times):8.1f} {statistics.mean(times):8.1f}"
              f" {max(times):8.1f} {skew:8.1f}")
        if kind == "register" and args.max_skew is not None and skew > args.max_skew:
            failed = True

    # Macro clocks against the registers of their clock
    for (clock, corner, kind), values in sorted(groups.items()):
        registers = groups.get((clock, corner, "register"))
        if kind != "macro" or not registers:
            continue
        advance = statistics.mean(time for time, _ in registers) - statistics.mean(time for time, _ in values)
        print(f"{clock} {corner}: macro clock pins {advance:.1f} ps ahead of the registers' mean")

    if unreached:
        print(f"clock_report: {len(unreached)} clock pins see no rising clock, such as {unreached[0]}")
        failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
