#!/usr/bin/env python3
"""Changed endpoints between two synthesized netlists, with the cells of each new fan-in cone."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUFx|HB\dxp)")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICGx")
MACRO = re.compile(r"^fakeregfile")
DRIVE = re.compile(r"^(.*?)x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_\w+$")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")

# Leaf vectors come in rounds of one probability each (a share of ones of
# 2^-k, or of zeros), so that wide ANDs and ORs also toggle in some round.
ROUND_BITS = 1024
ROUNDS = [(1, False), (3, False), (3, True), (6, False), (6, True), (9, False), (9, True)]
WIDTH = ROUND_BITS * len(ROUNDS)
MASK = (1 << WIDTH) - 1


def function_of(master):
    """Cell function without drive strength and threshold voltage."""
    match = DRIVE.match(master)
    return match.group(1) if match else master


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def read_functions(liberty_files):
    """Output functions by cell function and pin, as callables on bit vectors."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = function_of(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and (cell, pin) not in functions:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.search(r"[A-Za-z_]", expression):
                        body = "MASK" if expression.strip() == "1" else "0"
                    else:
                        body = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", expression)
                    functions[(cell, pin)] = eval(f"lambda v: {body}")
    return functions


def read_directions(lef_files):
    """Pin directions of every LEF macro: {master: {pin: direction}}."""
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


class Leaves:
    """Random vector and support bit of every leaf name, shared by the netlists compared."""

    def __init__(self):
        self.vectors = {}
        self.index = {}

    def get(self, name):
        if name not in self.vectors:
            seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
            generator = random.Random(seed)
            vector = 0
            for depth, inverted in ROUNDS:
                word = (1 << ROUND_BITS) - 1
                for _ in range(depth):
                    word &= generator.getrandbits(ROUND_BITS)
                if inverted:
                    word ^= (1 << ROUND_BITS) - 1
                vector = (vector << ROUND_BITS) | word
            self.vectors[name] = vector
            self.index[name] = len(self.index)
        return self.vectors[name], 1 << self.index[name]


class Netlist:
    """One flat gate-level module: ports, and cells with the net on each pin bit."""

    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self._parse(Path(path).read_text(), directions)

    @staticmethod
    def _bits(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1])
        return [expression]

    def _parse(self, text, directions):
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
            kind, _, high, low, name = match.groups()
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        for port in self.inputs:
            self.driver[port] = ("port", port, None)
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.aliases[match.group(1)] = match.group(2)

        cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in cell_pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                bits = [bit.lstrip("\\") for bit in self._bits(expression)]
                # Concatenations list the most significant bit first.
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit(f"eco_cones: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                direction = pin_directions.get(pin, pin_directions.get(pin.split("[")[0]))
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers in {self.path}")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, name, pin):
        return self.driver.get(self.cells[name][1][pin], (None, None, None))[1:] == (name, pin)

    def inputs_of(self, name):
        return {p: n for p, n in self.cells[name][1].items() if not self.is_output(name, p)}

    def leaf_name(self, net):
        """Name of the leaf that drives a net, or None where a gate drives it."""
        source = self.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        kind, name, pin = source
        if kind == "port":
            return f"port:{name}"
        master = self.cells[name][0]
        if REGISTER.match(master):
            return f"register:{register_name(name)}"
        if CLOCK_GATE.match(master) or MACRO.match(master):
            return f"output:{name}/{pin}"
        return None

    # Net signatures
    # Each leaf (register output, input port, macro or clock-gate output) gets
    # a random vector seeded by its name, and each net the vector that its
    # cone computes from them, with the set of leaves it reads. Gate and net
    # names do not enter either, so two syntheses of the same logic give the
    # same signature.
    def evaluate(self, functions, leaves):
        self.values = {}
        self.supports = {}
        for net in list(self.driver):
            self._value(net, functions, leaves)

    def _value(self, net, functions, leaves):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_name(current)
            if leaf is not None:
                self.values[current], self.supports[current] = leaves.get(leaf)
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master = self.cells[name][0]
            inputs = self.inputs_of(name)
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get((function_of(master), pin))
            if function is None:
                sys.exit(f"eco_cones: no function for {master}/{pin}")
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}) & MASK
            support = 0
            for input_net in inputs.values():
                support |= self.supports[input_net]
            self.supports[current] = support
            stack.pop()
        return self.values[net], self.supports[net]

    def clock_source(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return "undriven"
            kind, name, _ = source
            if kind == "port":
                return f"port:{name}"
            master, pins = self.cells[name]
            if CLOCK_GATE.match(master):
                return f"gate:{name}"
            if not BUFFER.match(master):
                return f"cell:{name}"
            net = pins["A"]
        return "deep"

    def endpoints(self):
        """Every endpoint with the net it reads, its clock and its instance."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if REGISTER.match(master):
                found[f"register {register_name(name)}"] = (pins["D"], self.clock_source(pins["CLK"]), name)
            elif CLOCK_GATE.match(master):
                found[f"gate {name}"] = (pins["ENA"], self.clock_source(pins["CLK"]), name)
            elif MACRO.match(master):
                for pin, net in self.inputs_of(name).items():
                    if not pin.endswith("clk"):
                        found[f"macro {name}/{pin}"] = (net, "", name)
        for port in self.outputs:
            found[f"port {port}"] = (self.aliases.get(port, port), "", port)
        return found

    def cone(self, net, stop=lambda net: False):
        """Cells between a net and the leaves behind it, or nets where stop holds."""
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf_name(current) is not None or stop(current):
                continue
            name = self.driver[current][1]
            cells.add(name)
            stack.extend(self.inputs_of(name).values())
        return cells

    def cone_nets(self, net):
        """Nets of the cone behind a net, leaves included."""
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if self.leaf_name(current) is None:
                stack.extend(self.inputs_of(self.driver[current][1]).values())
        return nets

    def endpoint_pin(self, endpoint, instance):
        """Pin that an endpoint's logic drives; an output port's own buffer is kept."""
        kind, name = endpoint.split(" ", 1)
        if kind == "register":
            return instance, "D"
        if kind == "gate":
            return instance, "ENA"
        net = self.aliases.get(name, name)
        source = self.driver.get(net)
        if source and source[0] == "cell" and BUFFER.match(self.cells[source[1]][0]):
            return source[1], "A"
        return "port", name

    def port_net(self, port):
        """Net that an input port's logic reads: behind the port's own buffer, where it has one."""
        loads = self.loads.get(port, [])
        if len(loads) == 1 and BUFFER.match(self.cells[loads[0][0]][0]):
            return self.cells[loads[0][0]][1]["Y"]
        return port

    def pin_net(self, instance, pin):
        return self.aliases.get(pin, pin) if instance == "port" else self.cells[instance][1][pin]

    def dead_after(self, endpoints, kept=()):
        """Cells that drive nothing once the given endpoints leave their nets; kept nets stay loaded."""
        cut = {self.endpoint_pin(endpoint, instance) for endpoint, instance in endpoints}
        loads = {net: [load for load in users if load not in cut] for net, users in self.loads.items()}
        for port in self.outputs:
            if ("port", port) not in cut:
                loads.setdefault(self.aliases.get(port, port), []).append(("port", port))
        for instance, pin in cut:
            loads.setdefault(self.pin_net(instance, pin), [])
        for net in kept:
            loads.setdefault(net, []).append(("patch", net))
        dead = set()
        queue = [self.driver[self.pin_net(instance, pin)][1] for instance, pin in cut
                 if self.driver.get(self.pin_net(instance, pin), ("port",))[0] == "cell"]
        while queue:
            name = queue.pop()
            if name in dead:
                continue
            master, pins = self.cells[name]
            if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
                continue
            outputs = [net for pin, net in pins.items() if self.is_output(name, pin)]
            if not outputs or any(loads.get(net) for net in outputs):
                continue
            dead.add(name)
            for net in self.inputs_of(name).values():
                loads[net] = [load for load in loads[net] if load[0] != name]
                source = self.driver.get(net)
                if not loads[net] and source and source[0] == "cell":
                    queue.append(source[1])
        return dead


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--layout", help="netlist of the routed layout, whose nets the patch may reuse")
    parser.add_argument("--patch", help="file that receives the patch for the layout stage (needs --layout)")
    parser.add_argument("old", help="synthesized netlist of the release")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    args = parser.parse_args()

    if args.patch and not args.layout:
        parser.error("--patch needs --layout")

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    leaves = Leaves()
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old.evaluate(functions, leaves)
    new.evaluate(functions, leaves)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    # An endpoint changed where its signature, its leaves or its clock differ.
    def form(netlist, end):
        net, clock, _ = end
        return netlist.values[net], netlist.supports[net], clock

    added = sorted(set(new_ends) - set(old_ends))
    removed = sorted(set(old_ends) - set(new_ends))
    changed = sorted(e for e in set(new_ends) & set(old_ends) if form(new, new_ends[e]) != form(old, old_ends[e]))
    for endpoint in removed:
        if endpoint.startswith("register "):
            sys.exit(f"eco_cones: register {endpoint} is gone, which the patch does not handle")
    print(f"endpoints: {len(old_ends)} before, {len(new_ends)} after; "
          f"{len(added)} new, {len(changed)} changed, {len(removed)} gone")
    for endpoint in added + changed:
        if endpoint.startswith("macro "):
            sys.exit(f"eco_cones: a macro input changed ({endpoint}), which the patch does not handle")

    cones = {endpoint: new.cone(new_ends[endpoint][0]) for endpoint in added + changed}
    print()
    print("Whole cones in the new netlist")
    print("endpoint\tchange\tclock\tcells")
    for endpoint in added + changed:
        change = "new" if endpoint in added else "changed"
        print(f"{endpoint}\t{change}\t{new_ends[endpoint][1] or '-'}\t{len(cones[endpoint])}")
    whole = set().union(*cones.values()) if cones else set()
    print(f"total\t\t\t{len(whole)} cells, {sum(e.startswith('register ') for e in added)} new registers")
    dead = old.dead_after([(e, old_ends[e][2]) for e in changed + removed])
    print(f"cells left dead in the old netlist: {len(dead)}")

    if not args.layout:
        return 0

    # Patch on the layout
    # The copy of each cone stops at nets that the layout already has: a net
    # of the layout with the same signature and leaves stands in for the new
    # netlist's net. Constant-looking signatures match too easily, so those
    # nets are copied.
    layout = Netlist(args.layout, directions)
    layout.evaluate(functions, leaves)
    layout_ends = layout.endpoints()
    existing = {}
    for net, (kind, name, pin) in layout.driver.items():
        if kind != "cell" or layout.leaf_name(net) is not None:
            continue
        key = (layout.values[net], layout.supports[net])
        # Prefer a gate's own output to the buffered copies behind it.
        buffered = bool(BUFFER.match(layout.cells[name][0]))
        if key not in existing or (existing[key][1] and not buffered):
            existing[key] = (net, buffered)

    def reusable(net):
        value = new.values[net]
        if value == 0 or value == MASK or bin(value).count("1") < 64 or bin(MASK ^ value).count("1") < 64:
            return None
        found = existing.get((value, new.supports[net]))
        return found[0] if found else None

    def copy(net):
        return new.cone(net, stop=lambda n: reusable(n) is not None)

    patch = {endpoint: copy(new_ends[endpoint][0]) for endpoint in added + changed}

    # One-gate repairs
    # Where the new function is the layout's own endpoint net ORed or ANDed
    # with a net of the new netlist, one gate on that net serves in place of
    # a copy of the restructured cone.
    repairs = {}
    for endpoint in changed:
        old_net = layout.pin_net(*layout.endpoint_pin(endpoint, layout_ends[endpoint][2]))
        new_net = new_ends[endpoint][0]
        target = (new.values[new_net], new.supports[new_net])
        old_value = layout.values[old_net]
        best = None
        for net in new.cone_nets(new_net):
            value, support = new.values[net], new.supports[net]
            for gate, combined in (("OR2x2_ASAP7_75t_R", old_value | value), ("AND2x2_ASAP7_75t_R", old_value & value)):
                if (combined, layout.supports[old_net] | support) == target:
                    cells = copy(net) if new.leaf_name(net) is None and reusable(net) is None else set()
                    if best is None or len(cells) < len(best[2]):
                        best = (gate, net, cells)
        if best and len(best[2]) + 1 < len(patch[endpoint]):
            repairs[endpoint] = (best[0], old_net, best[1])
            patch[endpoint] = best[2]
    patch_cells = set().union(*patch.values()) if patch else set()
    reused = set()
    for name in patch_cells:
        for net in new.inputs_of(name).values():
            if new.leaf_name(net) is None and reusable(net) is not None:
                reused.add(reusable(net))
    for endpoint in added + changed:
        net = repairs[endpoint][2] if endpoint in repairs else new_ends[endpoint][0]
        if new.leaf_name(net) is None and reusable(net) is not None:
            reused.add(reusable(net))
        if endpoint in repairs:
            reused.add(repairs[endpoint][1])
    for endpoint in changed:
        if endpoint not in layout_ends:
            sys.exit(f"eco_cones: {endpoint} is not in the layout")
    layout_dead = layout.dead_after([(e, layout_ends[e][2]) for e in changed], kept=reused)

    print()
    print("Patch on the layout")
    print("endpoint\tchange\tcells")
    for endpoint in added + changed:
        change = "new" if endpoint in added else "changed"
        if endpoint in repairs:
            change += f", {repairs[endpoint][0]} on {repairs[endpoint][1]}"
        print(f"{endpoint}\t{change}\t{len(patch[endpoint]) + (endpoint in repairs)}")
    print(f"total\t\t{len(patch_cells) + len(repairs)} cells, {len(reused)} nets of the layout reused")
    for endpoint in added + changed:
        print(f"  {endpoint}: " + " ".join(sorted(f"{new.cells[n][0]}:{n}" for n in patch[endpoint])))
    print(f"  reused nets: {' '.join(sorted(reused))}")
    print(f"cells left dead in the layout: {len(layout_dead)}")
    for name in sorted(layout_dead):
        print(f"  {layout.cells[name][0]}:{name}")

    # Nets of the layout whose pins change: those the patch reads, the
    # endpoints' old nets and the nets of the dead cells.
    touched = set(reused)
    for name in patch_cells:
        for net in new.inputs_of(name).values():
            leaf = new.leaf_name(net)
            if leaf and leaf.startswith(("port:", "register:")):
                kind, leaf_name = leaf.split(":", 1)
                if kind == "register":
                    instance = next((n for n in layout.cells if register_name(n) == leaf_name), None)
                    if instance:
                        touched.add(layout.cells[instance][1]["QN"])
                else:
                    touched.add(layout.port_net(leaf_name))
    for endpoint in changed:
        touched.add(layout.pin_net(*layout.endpoint_pin(endpoint, layout_ends[endpoint][2])))
    for name in layout_dead:
        touched.update(layout.cells[name][1].values())
    new_nets = len(patch_cells) + len(repairs) + sum(e.startswith("register ") for e in added)
    print(f"nets of the layout whose pins change: {len(touched)}; new nets: {new_nets}")

    if args.patch:
        write_patch(args.patch, new, new_ends, added, changed, patch_cells, reusable, repairs)
    return 0


def write_patch(path, netlist, ends, added, changed, patch_cells, reusable, repairs):
    """Cells, registers and endpoints of the patch, one record a line."""
    names = {}
    nets = {}
    lines = []

    def net_ref(net):
        leaf = netlist.leaf_name(net)
        if leaf is not None:
            kind, name = leaf.split(":", 1)
            if kind not in ("port", "register"):
                sys.exit(f"eco_cones: the patch reads {leaf}, which it cannot reach")
            return f"{kind} {name}"
        if reusable(net) is not None:
            return f"net {reusable(net)}"
        if netlist.driver[net][1] not in patch_cells:
            sys.exit(f"eco_cones: {net} leaves the patch")
        if net not in nets:
            nets[net] = f"net{len(nets)}"
        return f"new {nets[net]}"

    for name in sorted(patch_cells):
        names[name] = f"cell{len(names)}"
    for name in sorted(patch_cells):
        master, pins = netlist.cells[name]
        lines.append(f"cell {names[name]} {master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {names[name]} {pin} {net_ref(net)}")
    for endpoint, (gate, old_net, net) in sorted(repairs.items()):
        name = f"cell{len(names)}"
        names[endpoint] = name
        output = f"net{len(nets)}"
        nets[endpoint] = output
        lines.append(f"cell {name} {gate}")
        lines.append(f"pin {name} A net {old_net}")
        lines.append(f"pin {name} B {net_ref(net)}")
        lines.append(f"pin {name} Y new {output}")
    for endpoint in added + changed:
        kind, name = endpoint.split(" ", 1)
        net, clock, instance = ends[endpoint]
        if endpoint in repairs:
            lines.append(f"endpoint {kind} {name} new {nets[endpoint]}")
            continue
        if kind == "register" and endpoint in added:
            master = netlist.cells[instance][0]
            if not clock.startswith("port:"):
                sys.exit(f"eco_cones: new register {instance} is not clocked from a port")
            lines.append(f"register {instance} {master} {clock[5:]} {net_ref(net)}")
        elif kind in ("register", "gate", "port"):
            lines.append(f"endpoint {kind} {name} {net_ref(net)}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
