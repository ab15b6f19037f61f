#!/usr/bin/env python3
"""Standard-cell leakage of a vireo_fprf netlist at each threshold voltage, from the kit's Liberty."""

import argparse
import gzip
import hashlib
import os
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from vt_share import CELL_LEFS, CheckError, read_components, read_lef_classes  # noqa: E402

LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

# The flow's five families, with the dates of flow/libraries.tcl
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
VT_SUFFIXES = {"LVT": "_L", "RVT": "_R", "SLVT": "_SL"}
VT_ORDER = ["LVT", "RVT", "SLVT"]
MACROS = {"fakeregfile_128x64"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


class MeasureError(Exception):
    pass


def liberty_paths(vt, corner):
    paths = []
    for family, date in FAMILIES.items():
        stem = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}.lib"
        candidates = [LIBERTY_DIR / (stem + ".gz"), LIBERTY_DIR / stem]
        found = [path for path in candidates if path.exists()]
        if not found:
            raise MeasureError(f"no Liberty file {stem}[.gz] in {LIBERTY_DIR}")
        paths.append(found[0])
    return paths


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse_leakage(path):
    """Leakage of each cell in pW: the mean over its states, each state's supplies added."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.DOTALL)
    unit = re.search(r'leakage_power_unit\s*:\s*"?1pW"?\s*;', text)
    if not unit:
        raise MeasureError(f"{path.name}: leakage_power_unit is not 1pW")

    cells = {}
    depth = 0
    cell = None
    group = None
    for number, line in enumerate(text.splitlines(), 1):
        opening = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opening:
            if depth == 1 and opening.group(1) == "cell":
                cell = opening.group(2).strip().strip('"')
                if cell in cells:
                    raise MeasureError(f"{path.name}:{number}: cell {cell} defined twice")
                cells[cell] = {"states": {}, "total": None}
            elif depth == 2 and cell and opening.group(1) == "leakage_power":
                group = {"value": None, "when": ""}
        elif group is not None:
            value = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)\s*;", line)
            when = re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line)
            if value:
                group["value"] = float(value.group(1))
            elif when:
                group["when"] = when.group(1).replace(" ", "")
        elif depth == 2 and cell:
            total = re.match(r"\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", line)
            if total:
                cells[cell]["total"] = float(total.group(1))

        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise MeasureError(f"{path.name}:{number}: unbalanced braces")
        if group is not None and depth == 2:
            if group["value"] is None:
                raise MeasureError(f"{path.name}:{number}: leakage_power of {cell} without a value")
            states = cells[cell]["states"]
            states[group["when"]] = states.get(group["when"], 0.0) + group["value"]
            group = None
        if depth <= 1:
            cell = None
    if depth != 0:
        raise MeasureError(f"{path.name}: unbalanced braces at the end")

    leakage = {}
    for name, entry in cells.items():
        if entry["states"]:
            leakage[name] = statistics.fmean(entry["states"].values())
        elif entry["total"] is not None:
            leakage[name] = entry["total"]
        else:
            raise MeasureError(f"{path.name}: cell {name} has no leakage")
    return leakage


def read_library(corner):
    leakage = {}
    for vt in VT_ORDER:
        for path in liberty_paths(vt, corner):
            for name, value in parse_leakage(path).items():
                if name in leakage:
                    raise MeasureError(f"cell {name} in two Liberty files at {corner}")
                leakage[name] = value
    return leakage


def read_netlist(path):
    if str(path).endswith(".def"):
        try:
            return read_components(path)
        except CheckError as error:
            raise MeasureError(str(error))
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    starts = [match.end() for match in re.finditer(r"^\s*module\s", text, re.MULTILINE)]
    ends = [match.start() for match in re.finditer(r"^\s*endmodule\b", text, re.MULTILINE)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise MeasureError(f"expected one flat module, found {len(starts)} module and {len(ends)} endmodule")
    header_end = text.find(";", starts[0])
    if header_end < 0 or header_end > ends[0]:
        raise MeasureError("no module header")

    instances = {}
    for statement in text[header_end + 1:ends[0]].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise MeasureError(f"unparsed statement '{' '.join(statement.split())[:80]}'")
        if match.group(2) in instances:
            raise MeasureError(f"instance {match.group(2)} appears twice")
        instances[match.group(2)] = match.group(1)
    if not instances:
        raise MeasureError("no instances")
    return instances


def split_vt(master):
    for vt in ("SLVT", "LVT", "RVT"):
        if master.endswith(VT_SUFFIXES[vt]):
            return master[: -len(VT_SUFFIXES[vt])], vt
    return master, None


def classify(instances, libraries):
    cells = []
    physical = Counter()
    macros = Counter()
    classes = None
    for master in instances.values():
        if master in MACROS:
            macros[master] += 1
            continue
        base, vt = split_vt(master)
        if vt and all(master in library for library in libraries.values()):
            cells.append((base, vt))
            continue
        if classes is None:
            classes = read_lef_classes(CELL_LEFS)
        kind = classes.get(master) or ""
        if vt and kind.startswith("CORE") and kind != "CORE":
            physical[master] += 1
        else:
            raise MeasureError(f"cell {master} is in no Liberty file of the flow and is no physical-only cell")
    return cells, physical, macros


def flavour(base, vt):
    return base + VT_SUFFIXES[vt]


def fmt_mw(picowatts):
    return f"{picowatts * 1e-9:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist, or a DEF whose components are read")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"])
    parser.add_argument("--slvt-shares", nargs="+", type=float, default=[5.0, 10.0, 25.0],
                        help="percent of standard cells taken to SLVT")
    parser.add_argument("--full-load-mw", type=float, help="standard-cell power at full load, TT")
    parser.add_argument("--idle-mw", type=float, help="standard-cell power at idle, TT")
    parser.add_argument("--power-source", default="", help="where the two power figures come from")
    parser.add_argument("--reference-period-ns", type=float, help="clock period of the two power figures")
    parser.add_argument("--period-ns", type=float, help="clock period to scale the two power figures to")
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    args = parser.parse_args()
    if (args.full_load_mw is None) != (args.idle_mw is None):
        parser.error("--full-load-mw and --idle-mw go together")
    if (args.reference_period_ns is None) != (args.period_ns is None):
        parser.error("--reference-period-ns and --period-ns go together")
    if args.full_load_mw is not None and "TT" not in args.corners:
        parser.error("the idle ratio needs the TT corner")

    try:
        instances = read_netlist(args.netlist)
        libraries = {corner: read_library(corner) for corner in args.corners}
        cells, physical, macros = classify(instances, libraries)
        for base, vt in cells:
            for target in VT_ORDER:
                if any(flavour(base, target) not in library for library in libraries.values()):
                    raise MeasureError(f"{flavour(base, vt)} has no {target} twin {flavour(base, target)}")
    except (OSError, UnicodeDecodeError, MeasureError) as error:
        print(f"FAIL measurement could not run: {type(error).__name__}: {error}")
        return 1
    if not cells:
        print("FAIL measurement could not run: no standard cells in the netlist")
        return 1

    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()[:12]
    mix = Counter(vt for _, vt in cells)
    print(f"netlist {args.netlist} (sha256 {digest})")
    print(f"standard cells {len(cells)}: " + ", ".join(f"{vt} {mix[vt]}" for vt in VT_ORDER)
          + f"; physical-only cells {sum(physical.values())} (no leakage in Liberty); "
          + f"macros {sum(macros.values())} (excluded)")
    print(f"Liberty {LIBERTY_DIR}, families {' '.join(FAMILIES)}, each cell's leakage the mean of its "
          f"states taken as equally likely")
    print()

    # Totals
    totals = {}
    per_cell = {}
    for corner, library in libraries.items():
        built = [library[flavour(base, vt)] for base, vt in cells]
        totals[corner, "as built"] = sum(built)
        for target in VT_ORDER:
            values = [library[flavour(base, target)] for base, _ in cells]
            per_cell[corner, target] = values
            totals[corner, target] = sum(values)
        per_cell[corner, "as built"] = built

    columns = ["as built"] + [f"all {vt}" for vt in VT_ORDER]
    print("Leakage of the standard cells, mW")
    print(f"{'corner':8}" + "".join(f"{name:>12}" for name in columns))
    for corner in libraries:
        print(f"{corner:8}" + "".join(f"{fmt_mw(totals[corner, key]):>12}"
                                       for key in ["as built"] + VT_ORDER))
    if mix["SLVT"]:
        for corner in libraries:
            own = [index for index, (_, vt) in enumerate(cells) if vt == "SLVT"]
            costs = [fmt_mw(sum(per_cell[corner, "SLVT"][index] - per_cell[corner, reference][index]
                                for index in own)) for reference in ("LVT", "RVT")]
            print(f"{corner}: the netlist's {mix['SLVT']} SLVT cells add {costs[0]} mW against LVT "
                  f"and {costs[1]} mW against RVT")
    print()

    # Ratios
    print("SLVT against LVT and RVT: netlist total, and each cell type of the netlist (min, median, max)")
    print(f"{'corner':8}{'ratio':12}{'total':>8}{'min':>8}{'median':>8}{'max':>8}")
    bases = sorted({base for base, _ in cells})
    for corner, library in libraries.items():
        for reference in ("LVT", "RVT"):
            ratios = [library[flavour(base, "SLVT")] / library[flavour(base, reference)]
                      for base in bases if library[flavour(base, reference)] > 0]
            total = totals[corner, "SLVT"] / totals[corner, reference]
            print(f"{corner:8}{'SLVT/' + reference:12}{total:8.2f}{min(ratios):8.2f}"
                  f"{statistics.median(ratios):8.2f}{max(ratios):8.2f}")
    print()

    # Cost of SLVT by share
    # A spread share adds the netlist's mean increase per cell. The bound takes
    # the cells whose swap costs most, wherever they lie.
    print("Leakage added by taking a further share of the standard cells to SLVT, mW")
    print(f"{'corner':8}{'share':>8}{'cells':>8}{'spread':>10}{'bound':>10}")
    added = {}
    for corner in libraries:
        increases = sorted((slvt - built for slvt, built, (_, vt) in
                            zip(per_cell[corner, "SLVT"], per_cell[corner, "as built"], cells)
                            if vt != "SLVT"), reverse=True)
        mean_increase = sum(increases) / len(increases)
        for share in args.slvt_shares:
            count = round(share / 100.0 * len(cells))
            if count > len(increases):
                print(f"FAIL measurement could not run: {share:g}% is more cells than are not yet SLVT")
                return 1
            spread = mean_increase * count
            bound = sum(increases[:count])
            added[corner, share] = (spread, bound)
            print(f"{corner:8}{share:7g}%{count:8}{fmt_mw(spread):>10}{fmt_mw(bound):>10}")
    print()

    # Idle ratio at TT
    if args.full_load_mw is not None:
        full, idle = args.full_load_mw, args.idle_mw
        print(f"Idle standard-cell power against full load at TT, limit {args.idle_limit_pct:g}%"
              + (f" ({args.power_source})" if args.power_source else ""))
        print(f"full load {full:.2f} mW, idle {idle:.2f} mW, ratio {100.0 * idle / full:.1f}%")

        # Their leakage is scaled along with the rest, which adds under 0.01 mW.
        if args.period_ns is not None:
            scale = args.reference_period_ns / args.period_ns
            full, idle = full * scale, idle * scale
            print(f"scaled from {args.reference_period_ns:g} to {args.period_ns:g} ns: full load {full:.2f} mW, "
                  f"idle {idle:.2f} mW")
        limit = args.idle_limit_pct / 100.0
        headroom = (limit * full - idle) / (1.0 - limit)
        print(f"leakage that can be added before the limit: {headroom:.3f} mW")
        print(f"{'share':>8}{'spread':>10}{'ratio':>8}{'bound':>10}{'ratio':>8}")
        for share in args.slvt_shares:
            spread, bound = (value * 1e-9 for value in added["TT", share])
            print(f"{share:7g}%{spread:10.4f}{100.0 * (idle + spread) / (full + spread):7.1f}%"
                  f"{bound:10.4f}{100.0 * (idle + bound) / (full + bound):7.1f}%")
        print()

    # Cell types
    used = Counter(base for base, _ in cells)
    print("Cell types of the netlist, leakage in nW at each threshold voltage")
    header = "".join(f"{corner + ' ' + vt:>11}" for corner in libraries for vt in VT_ORDER)
    print(f"{'cell':22}{'count':>7}{header}" + "".join(f"{corner + ' SL/L':>10}{corner + ' SL/R':>10}"
                                                      for corner in libraries))
    for base, count in used.most_common():
        row = "".join(f"{libraries[corner][flavour(base, vt)] * 1e-3:11.3f}"
                      for corner in libraries for vt in VT_ORDER)
        ratios = ""
        for corner, library in libraries.items():
            for reference in ("LVT", "RVT"):
                denominator = library[flavour(base, reference)]
                value = library[flavour(base, "SLVT")] / denominator if denominator > 0 else float("nan")
                ratios += f"{value:10.2f}"
        print(f"{base:22}{count:7}{row}{ratios}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
