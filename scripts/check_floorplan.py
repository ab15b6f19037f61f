#!/usr/bin/env python3
"""Hold a placed vireo_fprf DEF and the flow's settings to the floorplan and scan targets."""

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
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_SIZE = 16.0
STRAPS_UNDER_PAD = 2
MAX_CHAIN_BUFFERS = 8

# Edge of each interface, by port name
PORT_EDGES = [
    (r"iss_|clk$|rst_n$", "north"),
    (r"opd_|res_", "east"),
    (r"l2_", "west"),
    (r"apb_|pclk$|presetn$|test_|scan_", "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}")


def read_lefs():
    sizes = {}
    outputs = {}
    for path in CELL_LEFS:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            outputs[match.group(1)] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", match.group(2)))
    return sizes, outputs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else None


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [(int(x) / units, int(y) / units, int(count))
            for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", text, re.MULTILINE)]
    design["rows"] = rows

    components = {}
    for line in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", line.strip(), re.DOTALL)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for block in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", block)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        layers = set(re.findall(r"\+ LAYER (\S+)", block))
        use = re.search(r"\+ USE (\S+)", block)
        pins[match.group(1)] = {
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "layers": layers,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    special = section(text, "SPECIALNETS") or ""
    supply = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^\s*- {net} (.*?);", special, re.MULTILINE | re.DOTALL)
        stripes = []
        if match:
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(1)):
                if width == "0":
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripes.append((layer, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
        supply[net] = stripes
    design["supply"] = supply

    net_pins = {}
    pin_net = {}
    for block in (section(text, "NETS") or "").split(" ;\n"):
        match = re.match(r"\s*- (\S+)(.*)", block, re.DOTALL)
        if not match:
            continue
        name = match.group(1)
        # Connections come before the first option; a routed net's points follow it.
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    design["net_pins"] = net_pins
    design["pin_net"] = pin_net
    return design


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_outline(report, design, args):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    report.result(abs(aspect - args.aspect) <= 0.005 * args.aspect, "aspect",
                  f"die {width:.2f} x {height:.2f} um, height/width {aspect:.3f}, target {args.aspect}")


def check_utilization(report, design, sizes, args, label):
    core = (min(x for x, _, _ in design["rows"]), min(y for _, y, _ in design["rows"]))
    x0, y0, x1, y1 = design["die"]
    margin_x, margin_y = core[0] - x0, core[1] - y0
    core_area = (x1 - x0 - 2 * margin_x) * (y1 - y0 - 2 * margin_y)
    cells = taps = macros = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"].startswith("fakeregfile"):
            macros += width * height
        elif component["master"].startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
    utilization = (cells + macros) / core_area
    detail = (f"{label}: cells {cells:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2, "
              f"{100 * utilization:.1f}% ({100 * (cells + macros + taps) / core_area:.1f}% with taps)")
    if args.utilization is None:
        print(f"INFO utilization {detail}")
        return
    report.result(abs(utilization - args.utilization) <= 0.01, "utilization",
                  f"{detail}, target {100 * args.utilization:.0f}% within 1 point")

    # Share of the spare cells, where the floorplan has them
    spares = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in design["components"].items()
                 if name.startswith("spare_"))
    if spares:
        excess = 100 * (utilization - args.utilization)
        without = 100 * (cells - spares + macros) / core_area
        print(f"INFO utilization excess: {max(0.0, excess):.2f} points over {100 * args.utilization:.0f}%; "
              f"spare cells {spares:.1f} um2 ({100 * spares / core_area:.2f} points), "
              f"{without:.2f}% without them")


def check_macros(report, design, sizes, args):
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith("fakeregfile")}
    expected = {f"u_rf_b{bank}_c{copy}" for bank in (0, 1) for copy in range(6)}
    report.result(len(macros) == args.macros and set(macros) == expected, "macro count",
                  f"{len(macros)} macros, expected {args.macros} named u_rf_b{{0,1}}_c{{0..5}}")

    wrong = {name: c["orient"] for name, c in macros.items() if c["orient"] not in ("N", "FN")}
    report.result(not wrong, "macro orientation", "all R0 or MY" if not wrong else f"not R0/MY: {wrong}")

    unplaced = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    report.result(not unplaced, "macro placement", "all fixed" if not unplaced else f"not fixed: {unplaced}")

    # Each port's bank 0 copy (MY, pins east) and bank 1 copy (R0, pins west)
    # face each other across a channel.
    faults = []
    for copy in range(6):
        left = macros.get(f"u_rf_b0_c{copy}")
        right = macros.get(f"u_rf_b1_c{copy}")
        if not left or not right or wrong:
            faults.append(f"copy {copy} missing or turned")
            continue
        left_box = macro_box(left, sizes)
        right_box = macro_box(right, sizes)
        channel = right_box[0] - left_box[2]
        if left["orient"] != "FN" or right["orient"] != "N" or left_box[1] != right_box[1] or not 8.0 <= channel <= 12.0:
            faults.append(f"copy {copy}: {left['orient']}/{right['orient']}, channel {channel:.2f} um")
    report.result(not faults, "macro pairs", "each port's copies face across an 8 to 12 um channel"
                  if not faults else "; ".join(faults))

    x0, y0, x1, y1 = design["die"]
    boxes = {name: macro_box(c, sizes) for name, c in macros.items() if c["x"] is not None}
    outside = [name for name, (bx0, by0, bx1, by1) in boxes.items()
               if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1]
    overlaps = [f"{a}/{b}" for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.result(not outside and not overlaps, "macro legality",
                  "inside the die, no overlaps" if not outside and not overlaps
                  else f"outside {outside}, overlapping {overlaps}")

    rows = sorted({c["y"] for c in macros.values()})
    report.result(len(rows) == 3 and all(sum(1 for c in macros.values() if c["y"] == y) == 4 for y in rows),
                  "macro rows", f"rows at y {rows}")
    return macros


def check_keepouts(report, design, sizes, macros):
    missing = [name for name, c in macros.items() if not c["halo"] or min(c["halo"]) <= 0]
    report.result(not missing, "keep-outs", "every macro has a halo" if not missing else f"no halo: {missing}")

    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        cx, cy = component["x"] + width / 2, component["y"] + height / 2
        for macro_name, macro in macros.items():
            halo = macro["halo"] or [0, 0, 0, 0]
            mx0, my0, mx1, my1 = macro_box(macro, sizes)
            if mx0 - halo[0] < cx < mx1 + halo[2] and my0 - halo[1] < cy < my1 + halo[3]:
                intruders.append(f"{name} in {macro_name}")
                break
    report.result(not intruders, "keep-out occupancy",
                  "no cell inside a macro or its halo" if not intruders
                  else f"{len(intruders)} cells, such as {intruders[:3]}")


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design, macros, sizes):
    die = design["die"]
    signal = {name: p for name, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    wrong_edge = []
    unknown = []
    for name, pin in signal.items():
        expected = next((edge for pattern, edge in PORT_EDGES if re.match(pattern, name)), None)
        if expected is None:
            unknown.append(name)
        elif pin["x"] is None or pin_edge(pin, die) != expected:
            wrong_edge.append(f"{name} ({'unplaced' if pin['x'] is None else pin_edge(pin, die)}, not {expected})")
    report.result(not unknown, "pin interfaces", "every port belongs to an interface"
                  if not unknown else f"no interface for {unknown[:5]}")
    report.result(not wrong_edge, "pin sides", f"{len(signal)} signal pins on their interface's edge"
                  if not wrong_edge else f"{len(wrong_edge)} misplaced, such as {wrong_edge[:5]}")

    bad_layers = sorted({f"{name} on {sorted(p['layers'])}" for name, p in signal.items()
                         if not p["layers"] or not p["layers"] <= PIN_LAYERS})
    report.result(not bad_layers, "pin layers", "all signal pins on M4 to M7"
                  if not bad_layers else f"{len(bad_layers)} pins, such as {bad_layers[:3]}")

    middle = (die[0] + die[2]) / 2
    width = die[2] - die[0]
    far = [name for name in ("clk", "rst_n")
           if name not in signal or signal[name]["x"] is None or abs(signal[name]["x"] - middle) > 0.05 * width]
    report.result(not far, "clock and reset pins", "clk and rst_n in the middle of the north edge"
                  if not far else f"not central: {far}")

    # Operands of read port k = 3 * slot + source lie level with the row of
    # its macros.
    faults = []
    for port in range(6):
        macro = macros.get(f"u_rf_b0_c{port}")
        if not macro:
            faults.append(f"port {port} has no macro")
            continue
        _, bottom, _, top = macro_box(macro, sizes)
        name = f"opd_s{port // 3}_src{port % 3}"
        outside = [p for p, pin in signal.items() if p.startswith(name + "[")
                   and (pin["y"] is None or not bottom <= pin["y"] <= top)]
        if outside:
            faults.append(f"{name}: {len(outside)} pins outside {bottom:.1f} to {top:.1f} um")
    report.result(not faults, "operand pins by macro row", "each read port's operands level with its row"
                  if not faults else "; ".join(faults))


def check_layers(report, design, args):
    low, high = args.signal_layers
    ok = low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high) <= LAYERS.index("M7")
    report.result(ok, "signal layers", f"routing set to {low} to {high}, allowed M1 to M7")

    for net in ("VDD", "VSS"):
        layers = sorted({s[0] for s in design["supply"][net]}, key=LAYERS.index)
        top = layers[-1] if layers else None
        report.result(top == args.supply_layer and "M8" in layers, f"supply layers {net}",
                      f"straps on {layers}, top {top}, target {args.supply_layer}")
        pins = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND") and args.supply_layer in p["layers"]]
        report.result(bool(pins), f"supply pins {net}", f"{len(pins)} supply pins on {args.supply_layer}")

    # Every planned pad must cover straps of its own rail on both top layers.
    # Sites lie on the checkerboard at 25 + 50k um, VDD where the row and
    # column numbers add up to an even number.
    x0, y0, x1, y1 = design["die"]
    half = PAD_SIZE / 2
    columns = [x0 + BUMP_OFFSET + k * BUMP_PITCH for k in range(int((x1 - x0) // BUMP_PITCH) + 1)]
    rows = [y0 + BUMP_OFFSET + k * BUMP_PITCH for k in range(int((y1 - y0) // BUMP_PITCH) + 1)]
    columns = [c for c in columns if c - half >= x0 and c + half <= x1]
    rows = [r for r in rows if r - half >= y0 and r + half <= y1]
    for net in ("VDD", "VSS"):
        for layer, axis in (("M9", 0), ("M8", 1)):
            straps = [s for s in design["supply"][net] if s[0] == layer and
                      ((axis == 0 and s[1] == s[3]) or (axis == 1 and s[2] == s[4]))]
            fewest = None
            for row_index, row in enumerate(rows):
                for column_index, column in enumerate(columns):
                    if ("VDD" if (row_index + column_index) % 2 == 0 else "VSS") != net:
                        continue
                    count = 0
                    for strap in straps:
                        centre = strap[1] if axis == 0 else strap[2]
                        low, high = (strap[2], strap[4]) if axis == 0 else (strap[1], strap[3])
                        across, along = (column, row) if axis == 0 else (row, column)
                        if abs(centre - across) <= half and min(low, high) <= along - half and max(low, high) >= along + half:
                            count += 1
                    fewest = count if fewest is None else min(fewest, count)
            report.result(fewest is not None and fewest >= STRAPS_UNDER_PAD, f"bump straps {net} {layer}",
                          f"{len(straps)} straps, at least {fewest} under each planned pad, "
                          f"{STRAPS_UNDER_PAD} required")


def clock_source(design, outputs, component, depth=0):
    """Clock port behind a register's clock pin, through buffers and clock gates."""
    net = design["pin_net"].get((component, "CLK"))
    while net and depth < 32:
        pins = design["net_pins"][net]
        ports = [pin for owner, pin in pins if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [(owner, pin) for owner, pin in pins
                   if owner != "PIN" and pin in outputs.get(design["components"][owner]["master"], ())]
        if len(drivers) != 1:
            return None
        owner = drivers[0][0]
        net = design["pin_net"].get((owner, "CLK")) or design["pin_net"].get((owner, "A"))
        depth += 1
    return None


def tied_low(design, outputs, component, pin):
    """Whether a pin's net has a tie-low cell for its one driver."""
    net = design["pin_net"].get((component, pin))
    if net is None:
        return False
    drivers = [owner for owner, owner_pin in design["net_pins"][net]
               if owner == "PIN" or owner_pin in outputs.get(design["components"][owner]["master"], ())]
    return len(drivers) == 1 and drivers[0] != "PIN" and design["components"][drivers[0]]["master"].startswith("TIELO")


def check_scan(report, design, outputs):
    components = design["components"]
    plain = [name for name, c in components.items() if c["master"].startswith("DFF")]
    scan = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    # Spare flops for metal-only ECOs stay off the chains, with D, SI and SE
    # tied low and their clock from clk or pclk.
    spares = {name for name in scan if name.startswith("spare_")}
    report.result(bool(scan) and not plain, "scan flops",
                  f"{len(scan)} SDFH ({len(spares)} spare), {len(plain)} flops without scan")
    scan -= spares

    connected = {name for name in scan if (name, "SI") in design["pin_net"]}
    if not connected:
        report.skip("scan chains", "no scan input is connected, so the chains are not stitched in this design")
        return

    # Follow each chain from scan_in[k] through SI and QN to scan_out[k]. Port
    # buffers and end drivers sit between the pins and the flops, and on a
    # routed layout the repair's buffers, inverters and delay cells sit on the
    # links as well.
    def step(net, index):
        """Next flop's name, or 'out' at scan_out[index], or None."""
        frontier = [net]
        for _ in range(MAX_CHAIN_BUFFERS + 1):
            found = set()
            through = []
            for current in frontier:
                pins = design["net_pins"][current]
                if ("PIN", f"scan_out[{index}]") in pins:
                    found.add("out")
                found.update(owner for owner, pin in pins if pin == "SI")
                through += [design["pin_net"].get((owner, "Y")) for owner, pin in pins
                            if pin == "A" and owner in components
                            and components[owner]["master"].startswith(("BUF", "INV", "HB"))]
            if found:
                return found.pop() if len(found) == 1 else None
            frontier = [n for n in through if n is not None]
        return None

    chains = {}
    faults = []
    for index in range(17):
        net = design["pin_net"].get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            following = step(net, index)
            if following == "out":
                break
            if following is None or following in chain or len(chain) > len(scan):
                faults.append(f"chain {index} breaks after {len(chain)} flops")
                net = None
                break
            chain.append(following)
            net = design["pin_net"].get((following, "QN"))
        if net is None and not any(f.startswith(f"chain {index} ") for f in faults):
            faults.append(f"chain {index} has no way to scan_out[{index}]")
        chains[index] = chain
    covered = [name for chain in chains.values() for name in chain]
    if len(covered) != len(set(covered)) or set(covered) != scan:
        faults.append(f"{len(set(covered))} of {len(scan)} scan flops on the chains")
    chained_spares = sorted(spares & set(covered))
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops on the chains, such as {chained_spares[:3]}")
    untied = sorted(name for name in spares if not all(tied_low(design, outputs, name, pin) for pin in ("D", "SI", "SE")))
    if untied:
        faults.append(f"{len(untied)} spare flops with D, SI or SE not tied low, such as {untied[:3]}")
    spare_clocks = Counter(clock_source(design, outputs, name) for name in spares)
    if set(spare_clocks) - {"clk", "pclk"}:
        faults.append(f"spare flops clocked by {sorted(str(c) for c in spare_clocks)}")

    for index, chain in chains.items():
        expected = "pclk" if index == 16 else "clk"
        clocks = {clock_source(design, outputs, name) for name in chain}
        if clocks != {expected}:
            faults.append(f"chain {index} clocked by {sorted(str(c) for c in clocks)}, not {expected}")
        if chain and "meta" in chain[-1]:
            faults.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
    lengths = [len(chains[index]) for index in range(16)]
    if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths):
        faults.append(f"clk chains unbalanced, {min(lengths)} to {max(lengths)} flops")
    spare_note = (f"; {len(spares)} spare flops off the chains, tied low (clk {spare_clocks['clk']}, "
                  f"pclk {spare_clocks['pclk']})" if spares else "")
    report.result(not faults, "scan chains",
                  f"17 chains, clk {min(lengths)} to {max(lengths)} flops, pclk {len(chains[16])}{spare_note}"
                  if not faults else "; ".join(faults[:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("--start", help="DEF of the floorplan with scan flops, for the starting utilization")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--signal-layers", nargs=2, required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        sizes, outputs = read_lefs()
        design = read_def(args.placed_def)
        check_outline(report, design, args)
        if args.start:
            start = read_def(args.start)
            spares = any(name.startswith("spare_") for name in start["components"])
            check_utilization(report, start, sizes, args,
                              "floorplan with scan flops and spares" if spares else "floorplan with scan flops")
        else:
            report.result(False, "utilization", "no floorplan DEF given")
        placed_args = argparse.Namespace(**{**vars(args), "utilization": None})
        check_utilization(report, design, sizes, placed_args, "placed")
        macros = check_macros(report, design, sizes, args)
        check_keepouts(report, design, sizes, macros)
        check_pins(report, design, macros, sizes)
        check_layers(report, design, args)
        check_scan(report, design, outputs)
    except (OSError, KeyError, AttributeError, ValueError, TypeError) as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        return 1

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
