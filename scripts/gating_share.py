#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate in a flat vireo_fprf netlist."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
]
LIBERTIES = [PLATFORM / "lib" / "NLDM" / name for vt in ("LVT", "RVT", "SLVT") for name in (
    f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
)]
MAX_DEPTH = 64


class CheckError(Exception):
    pass


# Cell views
def read_lef_pins(paths):
    """Pin directions of every cell, by cell name."""
    cells = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            pins = dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", match.group(2), re.MULTILINE))
            cells[match.group(1)] = {pin: direction.lower() for pin, direction in pins.items()}
    return cells


def read_liberty_roles(paths):
    """Flops, clock gates, buffers and inverters, with the pins a clock passes through."""
    roles = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell \(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            pins = {}
            for pin_match in re.finditer(r"\bpin \((\w+)\)\s*\{(.*?)(?=\bpin \(|\Z)", chunk, re.DOTALL):
                body = pin_match.group(2)
                direction = re.search(r"direction : (\w+);", body)
                function = re.search(r'\bfunction : "([^"]*)";', body)
                pins[pin_match.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1).replace(" ", "") if function else None,
                    "gate_out": "clock_gate_out_pin : true" in body,
                    "gate_clock": "clock_gate_clock_pin : true" in body,
                }
            inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
            outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]

            if "clock_gating_integrated_cell" in chunk:
                clock = [pin for pin, info in pins.items() if info["gate_clock"]]
                out = [pin for pin, info in pins.items() if info["gate_out"]]
                if len(clock) != 1 or len(out) != 1:
                    raise CheckError(f"clock gate {name} has no single clock and output pin in {path.name}")
                roles[name] = {"role": "gate", "input": clock[0], "output": out[0]}
            elif re.search(r"\bff \(", chunk):
                clocked_on = re.search(r'clocked_on : "!?\(?(\w+)\)?";', chunk)
                if not clocked_on or clocked_on.group(1) not in pins:
                    raise CheckError(f"flop {name} has no readable clock pin in {path.name}")
                roles[name] = {"role": "flop", "clock": clocked_on.group(1)}
            elif re.search(r"\blatch \(", chunk):
                roles[name] = {"role": "latch"}
            elif len(inputs) == 1 and len(outputs) == 1:
                function = pins[outputs[0]]["function"]
                if function in (inputs[0], f"({inputs[0]})"):
                    roles[name] = {"role": "buffer", "input": inputs[0], "output": outputs[0]}
                elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
                    roles[name] = {"role": "inverter", "input": inputs[0], "output": outputs[0]}
    return roles


# Netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CONSTANT = re.compile(r"\d*'[bh][0-9a-fA-F]+")


def net_name(text):
    text = text.strip()
    if not re.fullmatch(IDENTIFIER, text):
        raise CheckError(f"cannot read net reference '{text[:60]}'")
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"\bmodule\b", text)) != 1:
        raise CheckError("expected exactly one module, a flat netlist")
    body, tail = text.rsplit("endmodule", 1)
    if tail.strip():
        raise CheckError(f"text after endmodule: '{tail.strip()[:60]}'")

    ports = {}
    instances = {}
    aliases = {}
    statements = body.split(";")
    if statements[-1].strip():
        raise CheckError(f"unterminated statement '{statements[-1].strip()[:60]}'")
    for statement in statements[:-1]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module "):
            continue

        declaration = re.fullmatch(r"(input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(.+)", statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                if kind == "wire":
                    continue
                if msb is None:
                    ports[name] = kind
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue

        assignment = re.fullmatch(r"assign (\S+(?: )?) = (\S+(?: )?)", statement)
        if assignment:
            target, source = assignment.groups()
            if CONSTANT.fullmatch(source.strip()):
                aliases[net_name(target)] = None
            else:
                aliases[net_name(target)] = net_name(source)
            continue

        instance = re.fullmatch(r"([A-Za-z_]\w*) (\\\S+|[A-Za-z_][\w$]*) \((.*)\)", statement)
        if instance:
            master, name, connections = instance.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for item in re.split(r",(?= ?\.)", connections):
                item = item.strip()
                if not item:
                    continue
                connection = re.fullmatch(r"\.(\w+) ?\((.*)\)", item)
                if not connection:
                    raise CheckError(f"cannot read pin connection '{item[:60]}' of {name}")
                pin, value = connection.group(1), connection.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    # A bus pin takes a concatenation, most significant bit first
                    for bit, element in enumerate(reversed(value[1:-1].split(","))):
                        if not CONSTANT.fullmatch(element.strip()):
                            pins[f"{pin}[{bit}]"] = net_name(element)
                elif value and not CONSTANT.fullmatch(value):
                    pins[pin] = net_name(value)
            if name in instances:
                raise CheckError(f"instance {name} appears twice")
            instances[name] = {"master": master, "pins": pins}
            continue

        raise CheckError(f"unparsed statement '{statement[:80]}'")
    return ports, instances, aliases


# Clock trace
def build_drivers(ports, instances, aliases, lef_pins):
    drivers = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name].append(("port", name, None))
    for target, source in aliases.items():
        drivers[target].append(("alias", source, None))
    for name, instance in instances.items():
        directions = lef_pins.get(instance["master"])
        if directions is None:
            raise CheckError(f"cell {instance['master']} of {name} is in no cell library")
        for pin, net in instance["pins"].items():
            if pin not in directions:
                raise CheckError(f"{name} ({instance['master']}) has no pin {pin}")
            if directions[pin] in ("output", "inout"):
                drivers[net].append(("instance", name, pin))
    return drivers


def trace(net, drivers, instances, roles, memo):
    """Clock port and clock gates above a net, nearest gate first."""
    path = []
    current = net
    for _ in range(MAX_DEPTH):
        if current in memo:
            root, gates = memo[current]
            break
        found = drivers.get(current, [])
        if len(found) != 1:
            raise CheckError(f"clock net {current} has {len(found)} drivers")
        kind, owner, pin = found[0]
        if kind == "port":
            root, gates = owner, ()
            break
        if kind == "alias":
            if owner is None:
                raise CheckError(f"clock net {current} is tied to a constant")
            path.append((current, None))
            current = owner
            continue
        master = instances[owner]["master"]
        role = roles.get(master, {})
        if role.get("role") not in ("gate", "buffer", "inverter") or pin != role["output"]:
            raise CheckError(f"clock net {current} is driven by {owner} ({master}), "
                             "neither a clock gate, a buffer nor an inverter")
        path.append((current, owner if role["role"] == "gate" else None))
        current = instances[owner]["pins"].get(role["input"])
        if current is None:
            raise CheckError(f"clock input of {owner} ({master}) is unconnected")
    else:
        raise CheckError(f"clock net {net} not traced to a port within {MAX_DEPTH} cells")

    # Memo every net on the way, from the root side down
    for step_net, gate in reversed(path):
        if gate is not None:
            gates = (gate,) + gates
        memo[step_net] = (root, gates)
    return root, gates


def register_base(name):
    """Register name without its synthesis suffix and bit index."""
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-share", type=float, required=True, help="percent of flops behind a clock gate")
    args = parser.parse_args()

    try:
        lef_pins = read_lef_pins(CELL_LEFS)
        roles = read_liberty_roles(LIBERTIES)
        ports, instances, aliases = read_netlist(args.netlist)
        drivers = build_drivers(ports, instances, aliases, lef_pins)

        flops = {name: instance for name, instance in instances.items()
                 if roles.get(instance["master"], {}).get("role") == "flop"}
        if not flops:
            raise CheckError("no flip-flops found")
        latches = [name for name, instance in instances.items()
                   if roles.get(instance["master"], {}).get("role") == "latch"]

        memo = {}
        levels = {}
        roots = Counter()
        roots_of = {}
        for name, instance in flops.items():
            clock_pin = roles[instance["master"]]["clock"]
            net = instance["pins"].get(clock_pin)
            if net is None:
                raise CheckError(f"clock pin of {name} is unconnected")
            root, gates = trace(net, drivers, instances, roles, memo)
            levels[name] = len(gates)
            roots[root] += 1
            roots_of[name] = root
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        return 1

    total = len(flops)
    gated = sum(1 for level in levels.values() if level >= 1)
    double = sum(1 for level in levels.values() if level >= 2)
    share = 100.0 * gated / total
    print(f"netlist {args.netlist}")
    print(f"flops {total} ({', '.join(f'{root} {count}' for root, count in sorted(roots.items()))})")
    for level, count in sorted(Counter(levels.values()).items()):
        print(f"  behind {level} clock gate{'' if level == 1 else 's'}: {count}")
    print(f"gated {gated}, double-gated {double}, ungated {total - gated}")
    if latches:
        print(f"latches other than clock gates, not counted: {len(latches)}")

    # Spare flops for metal-only ECOs hang on their clock's tree. They are
    # counted in the share, which they lower, and listed apart.
    spares = sorted(name for name in flops if name.startswith("spare_"))
    if spares:
        spare_roots = Counter(roots_of[name] for name in spares)
        spare_ungated = sum(1 for name in spares if levels[name] == 0)
        functional = total - len(spares)
        functional_gated = gated - (len(spares) - spare_ungated)
        print(f"spare flops {len(spares)} ({', '.join(f'{root} {count}' for root, count in sorted(spare_roots.items()))}), "
              f"ungated {spare_ungated}; without them {100.0 * functional_gated / functional:.1f}% of "
              f"{functional} flops are gated")

    # Ungated flops by module
    ungated = defaultdict(Counter)
    for name, level in levels.items():
        if level == 0 and not name.startswith("spare_"):
            module, _, leaf = name.rpartition(".")
            module = re.sub(r"\[\d+\]", "[*]", module) or "(top)"
            ungated[module][register_base(leaf)] += 1
    if ungated:
        print("ungated flops by module:")
        for module, registers in sorted(ungated.items()):
            listing = ", ".join(f"{register} x{count}" if count > 1 else register
                                for register, count in sorted(registers.items()))
            print(f"  {module:40} {sum(registers.values()):5}  {listing}")

    ok = share >= args.min_share
    print(f"{'PASS' if ok else 'FAIL'} gating share: {share:.1f}% of flops behind a clock gate, "
          f"limit {args.min_share:g}% at least")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
