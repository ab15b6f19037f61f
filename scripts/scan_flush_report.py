#!/usr/bin/env python3
"""Verdict of the scan flush: the chain trace and the simulation log, chain by chain."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 17
CHAIN_LINE = re.compile(r"^CHAIN (?P<index>\d+) clock (?P<clock>\w+) length (?P<length>\d+) parity (?P<parity>\d) "
                        r"compared (?P<compared>\d+) wrong (?P<wrong>\d+) unknown (?P<unknown>\d+) "
                        r"observed (?P<delay>-?\d+) (?P<polarity>\d) misses (?P<misses>\d+) result (?P<result>pass|FAIL.*)$")
KNOWN_LINES = re.compile(r"^(NOTE |SCAN FLUSH (PASS|FAIL))")


def read_status(path):
    try:
        return int(Path(path).read_text().split()[0])
    except (OSError, ValueError, IndexError):
        return None


def chain_set(text):
    return set() if text in (None, "none") else {int(item) for item in text.split(",")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with chains.json, trace.status, simulation.log and its status")
    parser.add_argument("--expect-trace-fail", metavar="CHAINS",
                        help="self-test: exactly these chains (comma list or none) fail the trace")
    parser.add_argument("--expect-sim-fail", metavar="CHAINS",
                        help="self-test: exactly these chains fail the simulation")
    parser.add_argument("--expect-sim-fail-behind", metavar="GATE",
                        help="self-test: some chains fail the simulation, all of them clocked through GATE")
    args = parser.parse_args()

    folder = Path(args.folder)
    problems = []
    findings = []

    # Trace
    trace_status = read_status(folder / "trace.status")
    try:
        trace = json.loads((folder / "chains.json").read_text())
        chains = trace["chains"]
        spares = trace["spare_scan_flops"]
        chained_spares = trace["chained_spare_flops"]
    except (OSError, ValueError, KeyError) as error:
        print(f"scan flush: FAIL, no chain trace ({error})")
        return 1
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} chains traced, not {CHAINS}")
    if trace_status is None:
        problems.append("trace did not finish")
    if trace["unchained_scan_flops"]:
        findings.append(f"{len(trace['unchained_scan_flops'])} scan flops on no chain")
    if chained_spares:
        findings.append(f"{len(chained_spares)} spare flops on a chain")
    if trace["non_scan_storage"]:
        findings.append(f"{len(trace['non_scan_storage'])} storage cells without scan")
    trace_failed = {chain["index"] for chain in chains if chain["fault"]}

    # Simulation
    sim_status = read_status(folder / "simulation.status")
    results = {}
    summary = None
    try:
        lines = (folder / "simulation.log").read_text().splitlines()
    except OSError:
        lines = []
        problems.append("no simulation log")
    for line in lines:
        match = CHAIN_LINE.match(line)
        if match:
            results[int(match["index"])] = match.groupdict()
        elif line.startswith("SCAN FLUSH"):
            summary = line
        elif line.strip() and not KNOWN_LINES.match(line):
            problems.append(f"unparsed simulation line: {line.strip()[:120]}")
    if sim_status != 0:
        problems.append(f"simulator exit status {sim_status}")
    if summary is None:
        problems.append("no SCAN FLUSH line in the simulation log")
    missing = [index for index in range(CHAINS) if index not in results]
    if missing:
        problems.append(f"no simulation result for chains {missing}")
    sim_failed = {index for index, fields in results.items() if fields["result"] != "pass"}

    # Observed delay and polarity come from the simulation alone, as the best match of output to input
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'parity':>6} {'observed':>9} {'bits':>5}  trace  simulation")
    for chain in chains:
        index = chain["index"]
        fields = results.get(index)
        clock = ",".join(chain["clocks"]) or (fields["clock"] if fields else "-")
        if fields:
            observed = f"{fields['delay']}/{fields['polarity']}" if fields["misses"] == "0" else "none"
            bits = fields["compared"]
            simulated = fields["result"] if fields["result"] == "pass" else \
                f"{fields['result']} (wrong {fields['wrong']}, unknown {fields['unknown']}, best match " \
                f"{fields['misses']} bits off at delay {fields['delay']})"
        else:
            observed, bits, simulated = "-", "-", "none"
        traced = "pass" if not chain["fault"] else "FAIL"
        print(f"{index:>5} {clock:>5} {chain['length']:>6} {chain['parity']:>6} {observed:>9} {bits:>5}  "
              f"{traced:<6} {simulated}")
        if chain["fault"]:
            print(f"      trace: {chain['fault']}")
    if spares:
        print(f"scan flush: {len(spares)} spare flops off the chains, D, SI and SE tied low")
    for problem in findings + problems:
        print(f"scan flush: {problem}")

    passed = not problems and not findings and not trace_failed and not sim_failed and trace_status == 0 \
        and summary == "SCAN FLUSH PASS"
    selftest = args.expect_trace_fail is not None or args.expect_sim_fail is not None \
        or args.expect_sim_fail_behind is not None
    if not selftest:
        print(f"scan flush: {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    # Self-test: the check must fail, and only for the fault put in
    reasons = []
    if passed:
        reasons.append("the check passed")
    if problems:
        reasons.append("the check could not run cleanly")
    if args.expect_trace_fail is not None and trace_failed != chain_set(args.expect_trace_fail):
        reasons.append(f"trace failed chains {sorted(trace_failed)}, expected {args.expect_trace_fail}")
    if args.expect_sim_fail is not None and sim_failed != chain_set(args.expect_sim_fail):
        reasons.append(f"simulation failed chains {sorted(sim_failed)}, expected {args.expect_sim_fail}")
    if args.expect_sim_fail_behind is not None:
        gate = args.expect_sim_fail_behind
        behind = {chain["index"] for chain in chains if gate in chain["gates"] or "\\" + gate in chain["gates"]}
        if not sim_failed or not sim_failed <= behind:
            reasons.append(f"simulation failed chains {sorted(sim_failed)}, expected some of {sorted(behind)}")
    # Each failing chain must fail in the simulation on its own, not only for want of a trace
    seen_failing = {index for index in sim_failed if results[index]["misses"] != "0"
                    or results[index]["wrong"] != "0" or results[index]["unknown"] != "0"}
    if seen_failing != sim_failed:
        reasons.append(f"chains {sorted(sim_failed - seen_failing)} shifted correctly in the simulation")
    if reasons:
        print(f"self-test: FAIL, {'; '.join(reasons)}")
        return 1
    print(f"self-test: pass, the check failed as expected (trace {sorted(trace_failed) or 'none'}, "
          f"simulation {sorted(sim_failed)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
