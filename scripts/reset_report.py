#!/usr/bin/env python3
"""Verdict of the four-state reset runs: every checked control output known in every checked cycle."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["iss_stall", "l2_credit", "l2_ready", "opd_s0_valid", "opd_s1_valid", "test_bist_done",
           "test_bist_fail", "apb_pready", "apb_pslverr"]
OUTPUT_LINE = re.compile(r"^OUTPUT (?P<name>\w+) domain (?P<domain>\w+) checked (?P<checked>\d+) "
                         r"unknown (?P<unknown>\d+) first_unknown_ns (?P<first>[\d.]+) last (?P<last>\S+) "
                         r"result (?P<result>pass|FAIL|unchecked)$")
KNOWN_LINES = re.compile(r"^(NOTE run |INFO apb_prdata|FOUR STATE (PASS|FAIL))")


def read_run(folder, run):
    """Outputs of one run and the reasons why the run itself is not trusted."""
    problems = []
    log = folder / f"{run}.log"
    try:
        status = int((folder / f"{run}.status").read_text().split()[0])
    except (OSError, ValueError, IndexError):
        status = None
    if status != 0:
        problems.append(f"simulator exit status {status}")
    try:
        lines = log.read_text().splitlines()
    except OSError:
        return {}, None, [f"no log {log}"]
    outputs = {}
    summary = None
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            outputs[match["name"]] = match.groupdict()
        elif line.startswith("FOUR STATE"):
            summary = line
        elif line.strip() and not KNOWN_LINES.match(line):
            problems.append(f"unparsed line: {line.strip()[:120]}")
    missing = [name for name in OUTPUTS if name not in outputs]
    if missing:
        problems.append(f"no result for {', '.join(missing)}")
    if summary is None:
        problems.append("no FOUR STATE line")
    return outputs, summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with RUN.log and RUN.status of each run")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--expect-unknown", metavar="OUTPUTS",
                        help="self-test: every run fails, with exactly these outputs (comma list) unknown")
    args = parser.parse_args()

    folder = Path(args.folder)
    width = max(len(run) for run in args.runs)
    print(f"{'output':<15} {'domain':<6} " + " ".join(f"{run:>{width}}" for run in args.runs))
    table = {name: [] for name in OUTPUTS}
    broken = []
    failing = {}
    for run in args.runs:
        outputs, summary, problems = read_run(folder, run)
        broken.extend(f"{run}: {problem}" for problem in problems)
        failing[run] = set()
        for name in OUTPUTS:
            fields = outputs.get(name)
            if fields is None:
                table[name].append("-")
            elif fields["result"] == "unchecked":
                table[name].append("unchecked")
            elif fields["result"] == "pass" and fields["unknown"] == "0" and fields["checked"] != "0":
                table[name].append("known")
            else:
                failing[run].add(name)
                table[name].append(f"X {fields['unknown']}/{fields['checked']} @{fields['first']}")
        if summary is not None and summary.startswith("FOUR STATE PASS") == bool(failing[run]):
            broken.append(f"{run}: log says {summary}, which its output lines contradict")
    domains = {name: "clk" for name in OUTPUTS[:7]} | {name: "pclk" for name in OUTPUTS[7:]}
    for name in OUTPUTS:
        print(f"{name:<15} {domains[name]:<6} " + " ".join(f"{cell:>{width}}" for cell in table[name]))
    print("X n/m @t: unknown in n of m checked cycles, first at t ns")
    for problem in broken:
        print(f"four-state reset: {problem}")

    passed = not broken and not any(failing.values())
    if args.expect_unknown is None:
        for run in args.runs:
            if failing[run]:
                print(f"four-state reset: run {run} FAIL, unknown {', '.join(sorted(failing[run]))}")
        print(f"four-state reset: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    # Self-test: every run must fail on exactly the outputs behind the broken register
    expected = set(args.expect_unknown.split(","))
    reasons = []
    if broken:
        reasons.append("the check could not run cleanly")
    for run in args.runs:
        if failing[run] != expected:
            reasons.append(f"run {run} found {sorted(failing[run]) or 'nothing'} unknown, expected {sorted(expected)}")
    if reasons:
        print(f"self-test: FAIL, {'; '.join(reasons)}")
        return 1
    print(f"self-test: pass, the check failed as expected ({', '.join(sorted(expected))} unknown)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
