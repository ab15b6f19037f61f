#!/usr/bin/env python3
"""Verdict of the BIST runs on a netlist with faulty macro models: every run reports the failure where it started
the BIST."""

import argparse
import re
import sys
from pathlib import Path

PLACES = {"bist_apb": "APB", "bist_test": "the test pins"}
REPORTED = "BIST failure reported"
UNREPORTED = "no BIST failure reported"


def verdict(folder, model, run):
    """One run's verdict in words. A run that crashed, timed out or stopped before the bench's last line counts
    as neither reported nor unreported, so that it fails the check and its self-test alike."""
    name = f"{model}_{run}"
    try:
        status = int((folder / f"{name}.status").read_text().split()[0])
    except (OSError, ValueError, IndexError):
        status = None
    if status != 0:
        return f"run did not finish, simulator exit status {status}"
    try:
        lines = (folder / f"{name}.log").read_text().splitlines()
    except OSError:
        return f"no log {name}.log"
    last = lines[-1].strip() if lines else ""
    if not re.fullmatch(rf"BENCH PASS|BENCH FAIL {run}: \d+ errors", last):
        return f"run ended without the bench's verdict: {last[:100]}"
    note = f"NOTE BIST failure reported on {PLACES[run]}"
    if last.startswith("BENCH FAIL") and any(line.startswith(note) for line in lines):
        return REPORTED
    return UNREPORTED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with runs.tsv (model, run, milliseconds) and each run's log and status")
    parser.add_argument("--expect-unreported", action="store_true",
                        help="self-test: every run must finish without reporting the failure")
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        rows = [line.split("\t") for line in (folder / "runs.tsv").read_text().splitlines() if line.strip()]
    except OSError:
        rows = []
    if not rows or any(len(row) != 3 or row[1] not in PLACES for row in rows):
        print(f"FAIL: no readable list of runs in {folder / 'runs.tsv'}")
        return 1

    wanted = UNREPORTED if args.expect_unreported else REPORTED
    failed = []
    width = max(len(row[0]) for row in rows)
    print(f"{'macro model':<{width}}  {'run':<9}  {'time':>7}  verdict")
    for model, run, milliseconds in rows:
        result = verdict(folder, model, run)
        print(f"{model:<{width}}  {run:<9}  {int(milliseconds) / 1000:>5.1f} s  {result}")
        if result != wanted:
            failed.append(f"{model} {run}")
    missing = [f"{model} {run}" for model in sorted({row[0] for row in rows}) for run in PLACES
               if [model, run] not in [row[:2] for row in rows]]
    if missing:
        failed.extend(f"{name} not run" for name in missing)

    if args.expect_unreported:
        if failed:
            print(f"self-test: FAIL, the check did not fail as expected on {', '.join(failed)}")
            return 1
        print(f"self-test: pass, the check failed as expected on all {len(rows)} runs ({UNREPORTED})")
        return 0
    if failed:
        print(f"BIST on the netlist: FAIL, {', '.join(failed)}")
        return 1
    print(f"BIST on the netlist: PASS, the failure reported in all {len(rows)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
