#!/usr/bin/env python3
"""Seed sweep of a built testbench: every run at every period and seed, with a table of the results."""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys


def verdict(status, text):
    # As the bench's own make file judges a run
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if status == 0 and "BENCH FAIL" not in text and lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "FAIL"


def simulate(binary, run, period, seed, extra, log, timeout):
    command = [binary, "+verilator+quiet", f"+test={run}", f"+period_ns={period}", *extra]
    if seed is not None:
        command.append(f"+seed={seed}")
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        status, text = done.returncode, done.stdout
    except subprocess.TimeoutExpired as expired:
        status, text = -1, (expired.stdout or b"").decode(errors="replace") + f"\nsweep: time-out after {timeout} s\n"
    log.write_text(text)
    first = next((line for line in text.splitlines() if line.startswith("BENCH FAIL")), "")
    return verdict(status, text), first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--runs", required=True, help="comma-separated runs")
    parser.add_argument("--periods", default="1.25", help="comma-separated clk periods in ns")
    parser.add_argument("--seeds", default="", help="first:last, or empty for the bench's default seed")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, such as +id_revision=01")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"sweep: no bench binary {args.binary}")
    if not 1 <= args.jobs <= 6:
        sys.exit("sweep: at most 6 simulations at once")
    seeds = [None]
    if args.seeds:
        first, last = (int(value) for value in args.seeds.split(":"))
        seeds = list(range(first, last + 1))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every simulation, six at a time at most
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for run in args.runs.split(","):
            for period in args.periods.split(","):
                for seed in seeds:
                    log = out / f"{run}_{period}_{'default' if seed is None else seed}.log"
                    jobs[(run, period, seed)] = pool.submit(simulate, args.binary, run, period, seed, args.plusarg,
                                                            log, args.timeout)

    # Table of runs, periods and seeds
    rows = []
    failed_any = False
    for run in args.runs.split(","):
        for period in args.periods.split(","):
            results = {seed: jobs[(run, period, seed)].result() for seed in seeds}
            failing = [seed for seed, (result, _) in results.items() if result != "pass"]
            failed_any |= bool(failing)
            span = "default" if seeds == [None] else f"{seeds[0]} to {seeds[-1]}"
            names = ", ".join("default" if seed is None else str(seed) for seed in failing) or "none"
            rows.append(f"{run:<9} {period:<6} {span:<9} {len(seeds) - len(failing):>6} {len(failing):>6}  {names}")
            for seed in failing:
                rows.append(f"    seed {seed}: {results[seed][1] or 'no BENCH FAIL line, see the log'}")
    table = "\n".join([f"{'run':<9} {'period':<6} {'seeds':<9} {'passed':>6} {'failed':>6}  failing seeds", *rows])
    (out / "summary.txt").write_text(table + "\n")
    print(table)
    return 1 if failed_any else 0


if __name__ == "__main__":
    sys.exit(main())
