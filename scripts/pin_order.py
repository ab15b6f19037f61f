#!/usr/bin/env python3
"""Put the pins of a LEF abstract or a Liberty timing model into the order of the RTL's port list."""

import argparse
import re
import sys
from pathlib import Path


class OrderError(Exception):
    pass


# RTL port list

PORT_LINE = re.compile(
    r"^\s*(input|output|inout)\s+(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*,?\s*(?://.*)?\s*$")


def read_ports(path, module):
    """Ports of MODULE as (name, direction, msb, lsb) in header order; msb is None for a scalar."""
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if not match:
        raise OrderError(f"{path}: no module {module}")

    # Skip the parameter list, then take the balanced port list
    position = match.end()
    parameters = re.compile(r"\s*#\s*\(").match(text, position)
    if parameters:
        position = closing(text, parameters.end() - 1, path) + 1
    opening = re.compile(r"\s*\(").match(text, position)
    if not opening:
        raise OrderError(f"{path}: no port list after module {module}")
    first = opening.end() - 1
    last = closing(text, first, path)
    first_line = text.count("\n", 0, first) + 1

    ports = []
    for offset, line in enumerate(text[first + 1:last].split("\n")):
        if not line.strip() or line.strip().startswith("//"):
            continue
        found = PORT_LINE.match(line)
        if not found:
            raise OrderError(f"{path}:{first_line + offset}: unparsed port line: {line.strip()}")
        direction, msb, lsb, name = found.groups()
        ports.append((name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    if not ports:
        raise OrderError(f"{path}: {module} has no ports")
    return ports


def closing(text, first, path):
    """Index of the parenthesis that closes the one at FIRST; comments are skipped."""
    depth = 0
    index = first
    while index < len(text):
        if text.startswith("//", index):
            index = text.find("\n", index)
            if index < 0:
                break
            continue
        if text.startswith("/*", index):
            index = text.find("*/", index)
            if index < 0:
                break
            index += 2
            continue
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise OrderError(f"{path}: the parenthesis on line {text.count(chr(10), 0, first) + 1} never closes")


def port_bits(ports):
    """Every port bit in header order; a bus runs from its left index to its right one."""
    bits = []
    for name, _direction, msb, lsb in ports:
        if msb is None:
            bits.append(name)
            continue
        step = -1 if msb >= lsb else 1
        bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
    return bits


def bit_rank(ports):
    return {bit: rank for rank, bit in enumerate(port_bits(ports))}


# LEF

def order_lef(text, ports, macro):
    lines = text.splitlines(keepends=True)
    rank = bit_rank(ports)
    macro_start = None
    macro_end = None
    for number, line in enumerate(lines):
        if re.match(rf"^MACRO\s+{re.escape(macro)}\s*$", line):
            macro_start = number
        elif macro_start is not None and re.match(rf"^END\s+{re.escape(macro)}\s*$", line):
            macro_end = number
            break
    if macro_start is None or macro_end is None:
        raise OrderError(f"no MACRO {macro} ... END {macro} in the LEF")

    before = lines[:macro_start + 1]
    after = lines[macro_end:]
    body = lines[macro_start + 1:macro_end]

    pins = {}
    pin_order = []
    kept = []
    first_pin = None
    number = 0
    while number < len(body):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", body[number])
        if not match:
            kept.append(body[number])
            number += 1
            continue
        name = match.group(1)
        end = number + 1
        while end < len(body) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", body[end]):
            end += 1
        if end == len(body):
            raise OrderError(f"PIN {name} has no END {name}")
        if name in pins:
            raise OrderError(f"PIN {name} appears twice")
        pins[name] = body[number:end + 1]
        pin_order.append(name)
        if first_pin is None:
            first_pin = len(kept)
        number = end + 1
    if first_pin is None:
        raise OrderError(f"MACRO {macro} has no PIN")

    supply = []
    for name in pin_order:
        if name in rank:
            continue
        use = [line for line in pins[name] if re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line)]
        if not use:
            raise OrderError(f"LEF pin {name} is neither a port of the RTL nor a supply pin")
        supply.append(name)
    missing = [bit for bit in rank if bit not in pins]
    if missing:
        raise OrderError(f"the LEF lacks {len(missing)} port bits of the RTL, first {missing[0]}")

    ordered = sorted((name for name in pin_order if name in rank), key=rank.get) + supply
    blocks = [line for name in ordered for line in pins[name]]
    return "".join(before + kept[:first_pin] + blocks + kept[first_pin:] + after)


# Liberty

def group_end(lines, start):
    """Index of the line that closes the group opened on line START; braces in strings and comments are skipped."""
    depth = 0
    in_comment = False
    for number in range(start, len(lines)):
        line = lines[number]
        index = 0
        in_string = False
        while index < len(line):
            if in_comment:
                close = line.find("*/", index)
                if close < 0:
                    break
                in_comment = False
                index = close + 2
                continue
            character = line[index]
            if in_string:
                if character == "\\":
                    index += 2
                    continue
                if character == '"':
                    in_string = False
            elif character == '"':
                in_string = True
            elif line.startswith("/*", index):
                in_comment = True
                index += 2
                continue
            elif character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    return number
            index += 1
    raise OrderError(f"the group opened on line {start + 1} never closes")


GROUP_HEAD = re.compile(r'^\s*(pin|bus|bundle|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$')


def child_groups(lines, start, end):
    """(kind, name, first, last) of each group directly inside lines START..END, with the other lines."""
    groups = []
    others = []
    number = start
    while number <= end:
        match = GROUP_HEAD.match(lines[number])
        if match:
            last = group_end(lines, number)
            groups.append((match.group(1), match.group(2), number, last))
            number = last + 1
            continue
        if "{" in lines[number]:
            last = group_end(lines, number)
            others.append((number, last))
            number = last + 1
            continue
        others.append((number, number))
        number += 1
    return groups, others


def order_liberty(text, ports, cell):
    lines = text.splitlines(keepends=True)
    rank = bit_rank(ports)
    port_rank = {name: rank for rank, (name, *_rest) in enumerate(ports)}

    heads = [number for number, line in enumerate(lines)
             if re.match(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{\s*$', line)]
    if len(heads) != 1:
        raise OrderError(f"expected one cell {cell} in the Liberty file, found {len(heads)}")
    cell_start = heads[0]
    cell_end = group_end(lines, cell_start)

    groups, others = child_groups(lines, cell_start + 1, cell_end - 1)
    pin_groups = [group for group in groups if group[0] in ("pin", "bus")]
    if not pin_groups:
        raise OrderError(f"cell {cell} has no pin or bus group")
    unexpected = [group for group in groups if group[0] == "bundle"]
    if unexpected:
        raise OrderError(f"cell {cell} has a bundle group ({unexpected[0][1]}), which is not ordered")

    names = {}
    for kind, name, first, last in pin_groups:
        if name in names:
            raise OrderError(f"{kind} {name} appears twice in cell {cell}")
        if name not in port_rank and name not in rank:
            raise OrderError(f"{kind} {name} of cell {cell} is no port of the RTL")
        names[name] = (kind, first, last)
    missing = [name for name, *_rest in ports if name not in names]
    if missing:
        raise OrderError(f"cell {cell} lacks {len(missing)} ports of the RTL, first {missing[0]}")

    def group_text(kind, first, last):
        if kind == "pin":
            return lines[first:last + 1]
        inner, inner_others = child_groups(lines, first + 1, last - 1)
        bits = [group for group in inner if group[0] == "pin"]
        if not bits:
            return lines[first:last + 1]
        for group in bits:
            if group[1] not in rank:
                raise OrderError(f"bus member {group[1]} is no port bit of the RTL")
        # Members go back where the first one stood, attributes and other groups keep their place
        first_bit = min(group[2] for group in bits)
        spans = sorted(inner_others + [(group[2], group[3]) for group in inner if group[0] != "pin"])
        out = [lines[first]]
        for span_first, span_last in spans:
            if span_first < first_bit:
                out.extend(lines[span_first:span_last + 1])
        for group in sorted(bits, key=lambda group: rank[group[1]]):
            out.extend(lines[group[2]:group[3] + 1])
        for span_first, span_last in spans:
            if span_first > first_bit:
                out.extend(lines[span_first:span_last + 1])
        out.append(lines[last])
        return out

    ordered = sorted(names, key=lambda name: port_rank.get(name, rank.get(name)))
    first_pin = min(first for _kind, _name, first, _last in pin_groups)
    spans = sorted(others + [(group[2], group[3]) for group in groups if group[0] not in ("pin", "bus")])
    out = lines[:cell_start + 1]
    for first, last in spans:
        if first < first_pin:
            out.extend(lines[first:last + 1])
    for name in ordered:
        out.extend(group_text(*names[name]))
    for first, last in spans:
        if first > first_pin:
            out.extend(lines[first:last + 1])
    out.extend(lines[cell_end:])
    result = "".join(out)
    if sorted(result.splitlines()) != sorted(text.splitlines()):
        raise OrderError("reordering changed the content of the Liberty file")
    return result


def replace_first_line(text, first_line, liberty):
    """TEXT with its leading comment line, if any, replaced by FIRST_LINE as a comment."""
    comment = f"/* {first_line} */" if liberty else f"# {first_line}"
    if "*/" in first_line or "\n" in first_line:
        raise OrderError("the first line must be a single line without a comment end")
    lines = text.split("\n", 1)
    head = lines[0].strip()
    is_comment = head.startswith("/*") and head.endswith("*/") if liberty else head.startswith("#")
    if is_comment:
        return comment + "\n" + (lines[1] if len(lines) > 1 else "")
    return comment + "\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True, help="top-level RTL file")
    parser.add_argument("--top", required=True, help="module, LEF macro and Liberty cell name")
    parser.add_argument("--lef", action="store_true", help="the input is a LEF abstract")
    parser.add_argument("--liberty", action="store_true", help="the input is a Liberty timing model")
    parser.add_argument("--first-line", help="comment that replaces the writer's first line")
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    if args.lef == args.liberty:
        sys.exit("pin_order: give exactly one of --lef and --liberty")

    try:
        ports = read_ports(args.rtl, args.top)
        text = args.source.read_text()
        if args.lef:
            result = order_lef(text, ports, args.top)
            if sorted(result.splitlines()) != sorted(text.splitlines()):
                raise OrderError("reordering changed the content of the LEF file")
        else:
            result = order_liberty(text, ports, args.top)
        if args.first_line is not None:
            result = replace_first_line(result, args.first_line, args.liberty)
    except OrderError as error:
        sys.exit(f"pin_order: {args.source}: {error}")

    args.output.write_text(result)
    print(f"pin_order: {args.output}: {len(port_bits(ports))} port bits in the order of {args.rtl}")


if __name__ == "__main__":
    main()
