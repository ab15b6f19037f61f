#!/usr/bin/env python3
"""Verdict of the four-state reset runs: every checked control output known in every checked cycle, the same
after both scan loads, and every run of the verdict within the power-up order of the reset pins."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["iss_stall", "l2_credit", "l2_ready", "opd_s0_valid", "opd_s1_valid", "test_bist_done",
           "test_bist_fail", "apb_pready", "apb_pslverr"]
OUTPUT_LINE = re.compile(r"^OUTPUT (?P<name>\w+) domain (?P<domain>\w+) checked (?P<checked>\d+) "
                         r"unknown (?P<unknown>\d+) first_unknown_ns (?P<first>[\d.]+) "
                         r"differs (?P<differs>\d+) first_differs_ns (?P<first_differs>[\d.]+) last (?P<last>\S+) "
                         r"result (?P<result>pass|FAIL|unchecked)$")
ORDER_LINE = re.compile(r"^ORDER (?P<step>\w+) rst_n_fell_ns (?P<rst_n_fell>[\d.]+) presetn_fell_ns (?P<fell>[\d.]+) "
                        r"rst_n_release_ns (?P<release>[\d.]+) bound_ns (?P<bound>[\d.]+) "
                        r"presetn_low_ns (?P<low>-?[\d.]+) presetn_low_edges (?P<edges>\d+) "
                        r"last_low_edge_ns (?P<edge>[\d.]+) result (?P<result>kept|broken)$")
HELD_LINE = re.compile(r"^ORDER (?P<step>\w+) rst_n held high$")
RELEASE_LINE = re.compile(r"^RELEASE (?P<step>\w+) first_clk_edge_ns (?P<edge>[\d.]+)$")
LOAD_LINE = re.compile(r"^LOAD (?P<pass>\d) seed (?P<seed>\d+) complement (?P<complement>\d) "
                       r"pclk_cycles (?P<cycles>\d+) outputs (?P<outputs>[01xz]{9}) prdata_known (?P<prdata>\d) "
                       r"at_ns (?P<at>[\d.]+)$")
KNOWN_LINES = re.compile(r"^(NOTE run |INFO apb_prdata|FOUR STATE (PASS|FAIL))")


def read_run(folder, run):
    """Outputs, power-up order and scan loads of one run, and the reasons why the run itself is not trusted."""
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
        return {"outputs": {}, "orders": [], "loads": [], "summary": None}, [f"no log {log}"]
    found = {"outputs": {}, "orders": [], "loads": [], "summary": None}
    releases = {}
    for line in lines:
        if match := OUTPUT_LINE.match(line):
            found["outputs"][match["name"]] = match.groupdict()
        elif match := ORDER_LINE.match(line):
            found["orders"].append(match.groupdict())
        elif match := HELD_LINE.match(line):
            found["orders"].append({"step": match["step"], "result": "rst_n high"})
        elif match := RELEASE_LINE.match(line):
            releases[match["step"]] = match["edge"]
        elif match := LOAD_LINE.match(line):
            found["loads"].append(match.groupdict())
        elif line.startswith("FOUR STATE"):
            found["summary"] = line
        elif line.strip() and not KNOWN_LINES.match(line):
            problems.append(f"unparsed line: {line.strip()[:120]}")
    for order in found["orders"]:
        order["clk_edge"] = releases.get(order["step"])
    missing = [name for name in OUTPUTS if name not in found["outputs"]]
    if missing:
        problems.append(f"no result for {', '.join(missing)}")
    if found["summary"] is None:
        problems.append("no FOUR STATE line")
    if not found["orders"]:
        problems.append("no ORDER line, so the power-up order is unknown")
    return found, problems


def order_of(found):
    """One word for the power-up order of a run."""
    results = {order["result"] for order in found["orders"]}
    if not results:
        return "-"
    if "broken" in results:
        return "broken"
    return "kept" if results == {"kept"} else "rst_n high" if results == {"rst_n high"} else "mixed"


def describe(name, fields):
    """A failing output in words."""
    parts = []
    if fields["unknown"] != "0":
        parts.append(f"unknown in {fields['unknown']} of {fields['checked']} checked cycles from {fields['first']} ns")
    if fields["differs"] != "0":
        parts.append(f"different after the two scan loads in {fields['differs']} cycles from "
                     f"{fields['first_differs']} ns")
    return f"{name} {' and '.join(parts) or 'failed'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with RUN.log and RUN.status of each run")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--outside", metavar="RUN", action="append", default=[],
                        help="run outside the specification's power-up order, reported but not in the verdict")
    parser.add_argument("--expect-fail", metavar="OUTPUTS",
                        help="self-test: every run fails, on exactly these outputs (comma list)")
    parser.add_argument("--expect-differs", action="store_true",
                        help="self-test: a run with scan loads must find those outputs different after them")
    args = parser.parse_args()

    folder = Path(args.folder)
    outside = args.outside
    shown = args.runs + outside
    table = {name: [] for name in OUTPUTS}
    broken = []
    failing = {}
    runs = {}
    for run in shown:
        found, problems = read_run(folder, run)
        runs[run] = found
        broken.extend(f"{run}: {problem}" for problem in problems)
        failing[run] = set()
        for name in OUTPUTS:
            fields = found["outputs"].get(name)
            if fields is None:
                table[name].append("-")
            elif fields["result"] == "unchecked":
                table[name].append("unchecked")
            elif (fields["result"] == "pass" and fields["unknown"] == "0" and fields["differs"] == "0"
                  and fields["checked"] != "0"):
                table[name].append("known")
            else:
                failing[run].add(name)
                cells = []
                if fields["unknown"] != "0":
                    cells.append(f"X {fields['unknown']}/{fields['checked']} @{fields['first']}")
                if fields["differs"] != "0":
                    cells.append(f"D {fields['differs']} @{fields['first_differs']}")
                table[name].append(" ".join(cells) or "FAIL")
        if found["summary"] is not None and found["summary"].startswith("FOUR STATE PASS") == bool(failing[run]):
            broken.append(f"{run}: log says {found['summary']}, which its output lines contradict")

        # A run of the verdict must keep the order, and a run outside it must be seen to break it
        order = order_of(found)
        if run in outside and order != "broken":
            broken.append(f"{run}: listed outside the power-up order, but its log shows the order {order}")
        if run not in outside and order in ("broken", "mixed"):
            broken.append(f"{run}: breaks the power-up order, so it cannot stand in the verdict")

    domains = {name: "clk" for name in OUTPUTS[:7]} | {name: "pclk" for name in OUTPUTS[7:]}
    width = max([len(run) for run in shown] + [len(cell) for cells in table.values() for cell in cells])
    print(f"{'output':<15} {'domain':<6} " + " ".join(f"{run:>{width}}" for run in shown))
    for name in OUTPUTS:
        print(f"{name:<15} {domains[name]:<6} " + " ".join(f"{cell:>{width}}" for cell in table[name]))
    print(f"{'power-up order':<22} " + " ".join(f"{order_of(runs[run]):>{width}}" for run in shown))
    print("X n/m @t: unknown in n of m checked cycles, first at t ns")
    print("D n @t: different after the two scan loads in n cycles, first at t ns")

    # Release times against the order's bound
    print()
    print("release of rst_n after power-up or a scan load (ns)")
    width = max(len(run) for run in shown)
    print(f"{'run':<{width}} {'step':<12} {'presetn fell':>12} {'third edge':>10} {'released':>9} {'bound':>9} "
          f"{'clk edge':>9}  order")
    for run in shown:
        for order in runs[run]["orders"]:
            if order["result"] == "rst_n high":
                print(f"{run:<{width}} {order['step']:<12} {'':>12} {'':>10} {'':>9} {'':>9} {'':>9}  "
                      "rst_n held high, core unchecked")
                continue
            edge = order["edge"] if int(order["edges"]) >= 3 else f"({order['edges']} seen)"
            print(f"{run:<{width}} {order['step']:<12} {order['fell']:>12} {edge:>10} {order['release']:>9} "
                  f"{order['bound']:>9} {order['clk_edge'] or '-':>9}  {order['result']}")

    # Scan loads
    for run in shown:
        for load in runs[run]["loads"]:
            values = " ".join(f"{name}={value}" for name, value in zip(OUTPUTS, reversed(load["outputs"])))
            print(f"{run}: scan load {load['pass']} (seed {load['seed']}, complement {load['complement']}, "
                  f"{load['cycles']} pclk cycles) left {values}")

    for problem in broken:
        print(f"four-state reset: {problem}")

    passed = not broken and not any(failing[run] for run in args.runs)
    if args.expect_fail is None:
        for run in outside:
            details = [describe(name, runs[run]["outputs"][name]) for name in sorted(failing[run])]
            print(f"four-state reset: run {run} outside the specification's power-up order, not in the verdict: "
                  + (f"FAIL, {'; '.join(details)}" if failing[run] else "pass"))
        for run in args.runs:
            if failing[run]:
                details = [describe(name, runs[run]["outputs"][name]) for name in sorted(failing[run])]
                print(f"four-state reset: run {run} FAIL, {'; '.join(details)}")
        print(f"four-state reset: {'PASS' if passed else 'FAIL'} ({len(args.runs)} runs in the verdict)")
        return 0 if passed else 1

    # Self-test: every run must fail on exactly the outputs behind the broken register
    expected = set(args.expect_fail.split(","))
    reasons = []
    if broken:
        reasons.append("the check could not run cleanly")
    for run in shown:
        if failing[run] != expected:
            reasons.append(f"run {run} failed {sorted(failing[run]) or 'nothing'}, expected {sorted(expected)}")
        if args.expect_differs and runs[run]["loads"]:
            same = [name for name in sorted(expected)
                    if runs[run]["outputs"].get(name, {}).get("differs", "0") == "0"]
            if same:
                reasons.append(f"run {run} found {', '.join(same)} the same after both scan loads")
    if reasons:
        print(f"self-test: FAIL, {'; '.join(reasons)}")
        return 1
    found_by = " (different after the scan loads)" if args.expect_differs else ""
    print(f"self-test: pass, the check failed as expected on {', '.join(sorted(expected))}{found_by}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
