#!/usr/bin/env python3
"""Estimate each rail's static drop at placements on the bump grid with the router's grid solver."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
import power_sources  # noqa: E402

VOLTS = 0.7
DROP = re.compile(r"Percentage drop\s*:\s*([\d.]+)\s*%")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command that runs a layout script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for its outline")
    parser.add_argument("--power", required=True, help="instance power report of a workload run")
    parser.add_argument("--macro-mw", type=float, default=2.5)
    parser.add_argument("--grid", default="", help="M8/M9 width and spacing, M7 width and pitch (um)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("offsets", nargs="+", help="X,Y or X,Y,swapped")
    return parser.parse_args()


def cases(arguments, outline):
    for text in arguments.offsets:
        fields = text.split(",")
        offset = (float(fields[0]), float(fields[1]))
        swapped = len(fields) > 2 and fields[2] == "swapped"
        rails = ("VSS", "VDD") if swapped else ("VDD", "VSS")
        sites = power_sources.bump_sites(outline, offset, rails, whole_pads=True)
        for rail in ("VDD", "VSS"):
            pads = [(x, y) for name, x, y, _ in sites if name == rail]
            if not pads:
                sys.exit(f"grid_estimate: {text} leaves {rail} no whole pad")
            yield text, rail, pads


def solve(arguments, text, rail, pads):
    folder = Path(arguments.out) / text.replace(",", "_")
    folder.mkdir(parents=True, exist_ok=True)
    sources = folder / f"{rail}.csv"
    volts = VOLTS if rail == "VDD" else 0.0
    sources.write_text("".join(f"{x},{y},{power_sources.PAD_SIZE:g},{volts}\n" for x, y in pads))
    environment = dict(os.environ, IN_ODB=arguments.odb, POWER_TSV=arguments.power, NET=rail,
                       SOURCES=str(sources), VOLTS=str(VOLTS), MACRO_MW=str(arguments.macro_mw), GRID=arguments.grid)
    command = shlex.split(arguments.tool) + ["-threads", str(arguments.threads), arguments.script]
    log = folder / f"{rail}.log"
    with open(log, "w") as output:
        subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, check=False)
    drops = DROP.findall(log.read_text())
    if len(drops) != 1:
        sys.exit(f"grid_estimate: {log}: no drop figure")
    return text, rail, len(pads), float(drops[0])


def main():
    arguments = parse_arguments()
    outline, _ = power_sources.read_def(Path(arguments.def_file))
    work = list(cases(arguments, outline))
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: solve(arguments, *case), work))
    print(f"grid {arguments.grid or 'of the layout'}; drop in % of {VOLTS} V, whole pads only")
    print(f"{'offset':24} {'rail':4} {'pads':>4} {'drop':>6}")
    for text, rail, count, drop in results:
        print(f"{text:24} {rail:4} {count:4d} {drop:6.2f}")


if __name__ == "__main__":
    main()
