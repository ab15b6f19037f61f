#!/usr/bin/env python3
"""Trace the scan chains of a vireo_fprf gate-level netlist from scan_in to scan_out."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 17
CHAIN_CLOCKS = {index: "clk" for index in range(16)} | {16: "pclk"}
MAX_DEPTH = 64

BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUFx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
OTHER_STORAGE = re.compile(r"^(DFF|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


class Netlist:
    """One flat module: instances with their pin nets, assigns and ports."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self._parse()

    # Tokens of a port connection: escaped names end at white space
    @staticmethod
    def _nets(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = []
            for token in re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1]):
                parts.append(token)
            return parts
        return [expression.split()[0] if expression.startswith("\\") else expression]

    def _parse(self):
        body = self.text
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
            direction, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

        for match in re.finditer(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
            target, source = match.groups()
            self.drivers[target] = ("assign", source)
            self.loads[source].append(("assign", target))

        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in instance.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = self._nets(expression)
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def scan_flops(self):
        return [name for name, (cell, _) in self.instances.items() if SCAN_FLOP.match(cell)]

    def tied_low(self, name, pin):
        """Whether a pin of an instance is driven by a tie-low cell."""
        driver = self.drivers.get(self.pin(name, pin))
        return driver is not None and driver[0] in self.instances and self.cell(driver[0]).startswith("TIELO") \
            and driver[1] == "L"

    def other_storage(self):
        return [name for name, (cell, _) in self.instances.items() if OTHER_STORAGE.match(cell)]

    def forward(self, net):
        """Pins reached from a net through buffers, inverters and assigns, with the inversions on the way."""
        reached = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            current, parity, depth = frontier.pop()
            if current in seen or depth > MAX_DEPTH:
                continue
            seen.add(current)
            for load, pin in self.loads.get(current, []):
                if load == "assign":
                    frontier.append((pin, parity, depth + 1))
                elif load == "port":
                    reached.append(("port", pin, parity))
                else:
                    cell = self.cell(load)
                    if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                        inverted = 1 if INVERTER.match(cell) else 0
                        output = self.pin(load, "Y")
                        if output is not None:
                            frontier.append((output, parity ^ inverted, depth + 1))
                    else:
                        reached.append((load, pin, parity))
        return reached

    def source(self, net, through_gates=False):
        """Port behind a net through buffers, inverters and assigns (and clock gates if asked), with the
        inversions on the way and the clock gates passed."""
        parity = 0
        gates = []
        for _ in range(MAX_DEPTH):
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity, gates, f"net {net} has no driver"
            kind, pin = driver
            if kind == "port":
                return pin, parity, gates, None
            if kind == "assign":
                net = pin
                continue
            cell = self.cell(kind)
            if BUFFER.match(cell) or INVERTER.match(cell):
                parity ^= 1 if INVERTER.match(cell) else 0
                net = self.pin(kind, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                gates.append(kind)
                net = self.pin(kind, "CLK")
            else:
                return None, parity, gates, f"net {net} is driven by {cell} {kind}"
            if net is None:
                return None, parity, gates, f"{kind} has no single input net"
        return None, parity, gates, f"net {net} is deeper than {MAX_DEPTH} cells from any port"


def trace_chain(netlist, index):
    """Follow chain index from its scan_in bit. Returns a dict with the flops in order and any fault."""
    chain = {"index": index, "flops": [], "parity": 0, "inverters": 0, "fault": None,
             "expected_clock": CHAIN_CLOCKS[index], "clocks": [], "gates": []}
    start = f"scan_in[{index}]"
    if start not in netlist.ports:
        chain["fault"] = f"no port {start}"
        return chain

    net = start
    parity = 0
    visited = set()
    while True:
        ends = [end for end in netlist.forward(net)
                if (end[0] == "port" and end[1].startswith("scan_out["))
                or (end[0] != "port" and end[1] == "SI" and SCAN_FLOP.match(netlist.cell(end[0])))]
        if len(ends) != 1:
            after = chain["flops"][-1] if chain["flops"] else start
            what = "no SI pin or scan_out" if not ends else f"{len(ends)} ends ({', '.join(e[0] if e[0] != 'port' else e[1] for e in ends[:4])})"
            chain["fault"] = f"{what} after {after}"
            break
        name, pin, link_parity = ends[0]
        parity ^= link_parity
        chain["inverters"] += link_parity
        if name == "port":
            if pin != f"scan_out[{index}]":
                chain["fault"] = f"reaches {pin} instead of scan_out[{index}]"
            break
        if name in visited:
            chain["fault"] = f"loops back to {name}"
            break
        visited.add(name)
        chain["flops"].append(name)
        # The flop stores SI and gives it out on QN, so every flop inverts
        parity ^= 1
        net = netlist.pin(name, "QN")
        if net is None:
            chain["fault"] = f"{name} has no QN net"
            break

    chain["parity"] = parity
    chain["length"] = len(chain["flops"])
    if chain["fault"] is None:
        chain["fault"] = check_flops(netlist, chain)
    return chain


def check_flops(netlist, chain):
    """Every flop of a chain: SE from scan_en without inversion, CLK from the chain's clock on its rising edge."""
    clocks = set()
    for name in chain["flops"]:
        if not netlist.cell(name).startswith("SDFH"):
            return f"{name} is a {netlist.cell(name)}, not a rising-edge scan flop"
        enable, inverted, _, problem = netlist.source(netlist.pin(name, "SE"))
        if problem or enable != "scan_en" or inverted:
            return f"SE of {name} is not scan_en ({problem or enable}{', inverted' if inverted else ''})"
        clock, inverted, gates, problem = netlist.source(netlist.pin(name, "CLK"), through_gates=True)
        if problem or inverted:
            return f"CLK of {name} does not trace to a clock port ({problem or 'inverted'})"
        clocks.add(clock)
        chain["gates"].extend(gates)
    chain["clocks"] = sorted(clocks)
    chain["gates"] = sorted(set(chain["gates"]))
    if chain["clocks"] != [chain["expected_clock"]]:
        return f"clocked by {', '.join(chain['clocks'])}, not {chain['expected_clock']} alone"
    return None


def write_include(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    traced = ", ".join("1" if chain["fault"] is None else "0" for chain in chains)
    clocks = ", ".join("1" if chain["expected_clock"] == "pclk" else "0" for chain in chains)
    Path(path).write_text(
        "// Written by scripts/scan_chains.py from the netlist under test\n"
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_PARITY [{CHAINS}] = '{{{parities}}};\n"
        f"localparam bit CHAIN_TRACED [{CHAINS}] = '{{{traced}}};\n"
        f"localparam bit CHAIN_ON_PCLK [{CHAINS}] = '{{{clocks}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for chains.tsv, chains.json and chains.svh")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist)
    chains = [trace_chain(netlist, index) for index in range(CHAINS)]

    # Flops that no chain reaches
    # Spare flops for metal-only ECOs (spare_*) are off the chains by design,
    # but only while D, SI and SE are tied low.
    chained = {name for chain in chains for name in chain["flops"]}
    loose = sorted(set(netlist.scan_flops()) - chained)
    spares = [name for name in loose if name.startswith("spare_")
              and all(netlist.tied_low(name, pin) for pin in ("D", "SI", "SE"))]
    loose = [name for name in loose if name not in spares]
    chained_spares = sorted(name for name in chained if name.startswith("spare_"))
    plain = netlist.other_storage()

    rows = ["chain\tclock\tlength\tparity\tinverters\tfirst\tlast\tresult"]
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        result = "traced" if chain["fault"] is None else f"FAIL {chain['fault']}"
        rows.append(f"{chain['index']}\t{','.join(chain['clocks']) or '-'}\t{chain['length']}\t{chain['parity']}"
                    f"\t{chain['inverters']}\t{first}\t{last}\t{result}")
    (out / "chains.tsv").write_text("\n".join(rows) + "\n")
    (out / "chains.json").write_text(json.dumps({"netlist": args.netlist, "chains": chains,
                                                 "unchained_scan_flops": loose,
                                                 "spare_scan_flops": spares,
                                                 "chained_spare_flops": chained_spares,
                                                 "non_scan_storage": plain}, indent=1))
    write_include(out / "chains.svh", chains)

    print("\n".join(rows))
    print(f"scan flops {len(chained) + len(loose) + len(spares)}, on chains {len(chained)}, on none {len(loose)}, "
          f"tied spares {len(spares)}; other storage cells {len(plain)}")
    for name in loose[:10]:
        print(f"  not on a chain: {name}")
    for name in chained_spares[:10]:
        print(f"  spare on a chain: {name}")
    faults = [chain for chain in chains if chain["fault"]]
    return 1 if faults or loose or plain or chained_spares else 0


if __name__ == "__main__":
    sys.exit(main())
