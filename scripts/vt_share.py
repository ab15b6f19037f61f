#!/usr/bin/env python3
"""Standard cells of a vireo_fprf DEF by threshold voltage, against the SLVT limit."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
]
VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
VT_ORDER = ["SLVT", "LVT", "RVT"]
PHYSICAL_CLASSES = {"CORE WELLTAP": "tap", "CORE SPACER": "fill", "CORE ANTENNACELL": "antenna"}


class CheckError(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", match.group(2), re.MULTILINE)
            classes[match.group(1)] = kind.group(1) if kind else None
    return classes


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError("no COMPONENTS section")
    masters = {}
    statements = section.group(2).split(";")
    if statements[-1].strip():
        raise CheckError(f"unterminated component '{statements[-1].strip()[:60]}'")
    for statement in statements[:-1]:
        match = re.fullmatch(r"\s*- (\S+) (\S+)(?:\s+\+ .*)?\s*", statement, re.DOTALL)
        if not match:
            raise CheckError(f"unparsed component '{' '.join(statement.split())[:80]}'")
        if match.group(1) in masters:
            raise CheckError(f"component {match.group(1)} appears twice")
        masters[match.group(1)] = match.group(2)
    if len(masters) != int(section.group(1)):
        raise CheckError(f"COMPONENTS says {section.group(1)}, read {len(masters)}")
    return masters


def vt_of(master):
    for suffix, vt in VT_SUFFIXES.items():
        if master.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of standard cells")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(CELL_LEFS)
        masters = read_components(args.def_file)
    except (OSError, ValueError, CheckError) as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        return 1

    logic = Counter()
    physical = Counter()
    physical_kinds = Counter()
    macros = Counter()
    unknown = Counter()
    for master in masters.values():
        kind = classes.get(master, "missing")
        if kind == "BLOCK":
            macros[master] += 1
            continue
        vt = vt_of(master)
        if kind == "missing" or kind is None or not kind.startswith("CORE") or vt is None:
            unknown[master] += 1
        elif kind in PHYSICAL_CLASSES:
            physical[vt] += 1
            label = "decap" if master.startswith("DECAP") else PHYSICAL_CLASSES[kind]
            physical_kinds[label] += 1
        else:
            logic[vt] += 1

    print(f"def {args.def_file}")
    print(f"components {len(masters)}: logic cells {sum(logic.values())}, physical-only cells "
          f"{sum(physical.values())} ({', '.join(f'{k} {v}' for k, v in sorted(physical_kinds.items())) or 'none'}), "
          f"macros {sum(macros.values())}")
    if unknown:
        listing = ", ".join(f"{master} x{count}" for master, count in unknown.most_common(5))
        print(f"FAIL unknown cells: {sum(unknown.values())} placed ({len(unknown)} cell types) "
              f"with no kit LEF or no Vt suffix, such as {listing}")
        return 1

    with_physical = logic + physical
    print(f"{'':26}" + "".join(f"{vt:>16}" for vt in VT_ORDER))
    shares = {}
    for label, counts in (("logic cells", logic), ("with physical-only cells", with_physical)):
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL check could not run: no {label} in the DEF")
            return 1
        shares[label] = 100.0 * counts["SLVT"] / total
        print(f"{label:26}" + "".join(f"{counts[vt]:9} {100.0 * counts[vt] / total:5.1f}%" for vt in VT_ORDER))

    # Both counts are held to the limit, because SLVT fill or taps would raise only the second.
    worst = max(shares.values())
    ok = worst <= args.max_slvt
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {shares['logic cells']:.1f}% of logic cells, "
          f"{shares['with physical-only cells']:.1f}% with physical-only cells, limit {args.max_slvt:g}% at most")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
