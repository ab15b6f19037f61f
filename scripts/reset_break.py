#!/usr/bin/env python3
"""Write a copy of a netlist in which the register behind one output loses its synchronous reset, or
holds whatever state it had."""

import argparse
import sys
from pathlib import Path

from scan_break import reconnect
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, Netlist

RESET_PORTS = ("rst_n", "presetn")
MAX_CONE = 6


def flop_behind(netlist, net, pin):
    """The one scan flop whose pin is reached from net through buffers and inverters."""
    flops = [end[0] for end in netlist.forward(net)
             if end[0] != "port" and end[1] == pin and SCAN_FLOP.match(netlist.cell(end[0]))]
    if len(flops) != 1:
        raise SystemExit(f"reset_break: {len(flops)} flops take {net} on {pin}")
    return flops[0]


def reset_nets(netlist):
    """Nets of each synchronized reset, with 1 where the net is high during reset. The synchronizer's
    second flop is found from the reset port, so no instance name is assumed."""
    nets = {}
    for port in RESET_PORTS:
        first = flop_behind(netlist, port, "D")
        second = flop_behind(netlist, netlist.pin(first, "QN"), "D")
        output = netlist.pin(second, "QN")
        # QN of the second flop is low during reset whatever the polarity inside the synchronizer
        nets[output] = 0
        frontier = [(output, 0)]
        while frontier:
            net, active = frontier.pop()
            for load, pin in netlist.loads.get(net, []):
                if load in ("port", "assign") or pin != "A":
                    continue
                cell = netlist.cell(load)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    following = netlist.pin(load, "Y")
                    if following not in nets:
                        nets[following] = active ^ (1 if INVERTER.match(cell) else 0)
                        frontier.append((following, nets[following]))
    return nets


def output_register(netlist, output):
    """The register that drives an output port through buffers and inverters."""
    net = output
    driver = netlist.drivers.get(net)
    while driver and driver[0] != "port":
        if driver[0] == "assign":
            net = driver[1]
        elif BUFFER.match(netlist.cell(driver[0])) or INVERTER.match(netlist.cell(driver[0])):
            net = netlist.pin(driver[0], "A")
        else:
            break
        driver = netlist.drivers.get(net)
    if not driver or driver[0] in ("port", "assign") or not SCAN_FLOP.match(netlist.cell(driver[0])):
        raise SystemExit(f"reset_break: {output} does not come straight from a register")
    return driver[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="output port whose register loses its reset")
    target.add_argument("--register", help="register that loses its reset")
    parser.add_argument("--hold", action="store_true",
                        help="feed the register its own Q instead, so that it never takes a reset value")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if args.register:
        # Synthesis appends the register's kind to its RTL name ($_DFF_P_, $_DFFE_PP_ and so on), and the kind
        # can change between netlists, so the RTL name alone selects it
        names = [name for name in netlist.instances
                 if name.lstrip("\\").split("$", 1)[0] == args.register and SCAN_FLOP.match(netlist.cell(name))]
        if len(names) != 1:
            raise SystemExit(f"reset_break: {len(names)} registers named {args.register}")
        register = names[0]
    else:
        register = output_register(netlist, args.output)

    # A holding register carries its state from before the reset through it, and stays unknown from an
    # unknown start. We feed back Q and not QN because a toggling register can skip an edge where its own
    # output closes its clock gate (as opd_valid does), and then both scan loads fall into step. Whether that
    # happens depends on the bits that the scan order puts into the rest of the enable, while a held value
    # stays complementary between the loads whatever the gate does.
    if args.hold:
        output = netlist.pin(register, "QN")
        if output is None:
            raise SystemExit(f"reset_break: {register} has no QN net")
        expression = "~" + (output + " " if output.startswith("\\") else output)
        Path(args.out).write_text(reconnect(netlist.text, netlist.cell(register), register, "D", expression))
        print(f"{args.output or 'register'}: {register} holds its state, D = {expression.strip()}")
        return 0

    # Only cells that feed this register alone are touched, so no other register loses its reset
    resets = reset_nets(netlist)
    text = netlist.text
    tied = []
    frontier = [(netlist.pin(register, "D"), 0)]
    while frontier:
        net, depth = frontier.pop()
        source = netlist.drivers.get(net)
        if source is None or source[0] in ("port", "assign") or depth >= MAX_CONE:
            continue
        cell_name = source[0]
        cell = netlist.cell(cell_name)
        if SCAN_FLOP.match(cell) or len(netlist.loads.get(net, [])) != 1:
            continue
        for pin, nets in netlist.instances[cell_name][1].items():
            if pin == source[1] or len(nets) != 1:
                continue
            if nets[0] in resets:
                inactive = "1'b1" if resets[nets[0]] == 0 else "1'b0"
                text = reconnect(text, cell, cell_name, pin, inactive)
                tied.append(f"{cell_name}.{pin} = {inactive}")
            else:
                frontier.append((nets[0], depth + 1))

    # Synthesis can share the reset gating of a register with others, such as the bits of one state
    # register. The reset pins nearest the register are then tied even where their cells feed other
    # registers too, and those registers are named, since they lose their reset as well.
    shared = []
    if not tied:
        text, tied, shared = break_shared(netlist, register, resets)
    if not tied:
        raise SystemExit(f"reset_break: no reset pin found in the logic that feeds {register}")
    Path(args.out).write_text(text)
    also = f"; shared gating, so also {', '.join(shared)}" if shared else ""
    print(f"{args.output or 'register'}: {register} loses its reset, {', '.join(tied)}{also}")
    return 0


def output_nets(netlist, cell_name):
    return [net for nets in netlist.instances[cell_name][1].values() for net in nets
            if netlist.drivers.get(net, (None,))[0] == cell_name]


def break_shared(netlist, register, resets):
    """Ties the reset pins in the cone of register's D input, shared cells included, and names the other
    registers whose D input those cells reach."""
    text = netlist.text
    tied, touched, seen = [], [], set()
    frontier = [(netlist.pin(register, "D"), 0)]
    while frontier:
        net, depth = frontier.pop()
        source = netlist.drivers.get(net)
        if source is None or source[0] in ("port", "assign") or depth >= MAX_CONE or source[0] in seen:
            continue
        cell_name = source[0]
        seen.add(cell_name)
        cell = netlist.cell(cell_name)
        if SCAN_FLOP.match(cell):
            continue
        for pin, nets in netlist.instances[cell_name][1].items():
            if pin == source[1] or len(nets) != 1:
                continue
            if nets[0] in resets:
                inactive = "1'b1" if resets[nets[0]] == 0 else "1'b0"
                text = reconnect(text, cell, cell_name, pin, inactive)
                tied.append(f"{cell_name}.{pin} = {inactive}")
                touched.append(cell_name)
            else:
                frontier.append((nets[0], depth + 1))
    others = set()
    frontier = [(net, 0) for cell_name in touched for net in output_nets(netlist, cell_name)]
    while frontier:
        net, depth = frontier.pop()
        for load, pin in netlist.loads.get(net, []):
            if load in ("port", "assign") or depth >= MAX_CONE:
                continue
            if SCAN_FLOP.match(netlist.cell(load)):
                if pin == "D" and load != register:
                    others.add(load.lstrip("\\").split("$", 1)[0])
                continue
            frontier.extend((following, depth + 1) for following in output_nets(netlist, load))
    return text, tied, sorted(others)


if __name__ == "__main__":
    sys.exit(main())
