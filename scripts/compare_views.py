#!/usr/bin/env python3
"""Compare port slacks of the routed block with those of its timing models, and write the table."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import OrderError, read_ports  # noqa: E402

GROUPS = [
    ("iss_s0_src0", "input", "issue source, setup and hold"),
    ("res_w0_data", "input", "result data, setup and hold"),
    ("opd_s0_src0", "output", "operand, clock to output"),
    ("iss_stall", "output", "stall, clock to output"),
]
SLACK = re.compile(r"^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)$")


class CompareError(Exception):
    pass


def write_wrapper(rtl, top, output):
    ports = read_ports(rtl, top)
    lines = [f"module {top}_model_top ("]
    declarations = []
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f" [{msb}:{lsb}]"
        declarations.append(f"  {direction}{width} {name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = ",\n".join(f"    .{name}({name})" for name, *_rest in ports)
    lines.append(f"  {top} u_model (\n{connections}\n  );")
    lines.append("endmodule")
    output.write_text("\n".join(lines) + "\n")


def read_slacks(path):
    """{kind: {bit: (setup, hold)}} in ps, the worse of rise and fall, and the reference latency."""
    if not path.is_file():
        raise CompareError(f"{path}: missing")
    slacks = {}
    latency = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CompareError(f"{path}:{number}: unparsed line: {line}")
        name, kind, text = fields
        if kind == "latency":
            latency = text
            continue
        match = SLACK.match(" ".join(text.split()))
        if kind not in ("slack", "derated") or not match:
            raise CompareError(f"{path}:{number}: unparsed slack: {line}")
        try:
            hold_rise, setup_rise, hold_fall, setup_fall = (float(value) for value in match.groups())
        except ValueError as error:
            raise CompareError(f"{path}:{number}: {name} is not timed on both sides: {text}") from error
        slacks.setdefault(kind, {})[name] = (min(setup_rise, setup_fall), min(hold_rise, hold_fall))
    if not slacks:
        raise CompareError(f"{path}: no slacks")
    return slacks, latency


def group_rows(block, model, derated, corner):
    rows = []
    for group, direction, _label in GROUPS:
        bits = sorted(bit for bit in block if bit == group or bit.startswith(group + "["))
        if not bits:
            raise CompareError(f"{corner}: no bit of {group} in the block's report")
        missing = [bit for bit in bits if bit not in model or bit not in derated]
        if missing:
            raise CompareError(f"{corner}: the model's report lacks {missing[0]}")
        for side, index in (("setup", 0), ("hold", 1)):
            worst = [min(slacks[bit][index] for bit in bits) for slacks in (block, model, derated)]
            largest = [max((slacks[bit][index] - block[bit][index] for bit in bits), key=abs)
                       for slacks in (model, derated)]
            port = f"{group} ({len(bits)} bits)" if len(bits) > 1 else group
            rows.append((corner.upper(), port, side, *worst, *largest))
    return rows


def table(rows):
    header = ("Corner", "Port", "Check", "Block", "Model", "Derated model", "Model - block", "Derated - block")
    cells = [header] + [(corner, f"``{port}``", side, f"{block:.1f}", f"{model:.1f}", f"{derated:.1f}",
                         f"{model_largest:+.1f}", f"{derated_largest:+.1f}")
                        for corner, port, side, block, model, derated, model_largest, derated_largest in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="top netlist with the model as its one cell")
    wrapper.add_argument("--rtl", type=Path, required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("output", type=Path)
    compare = commands.add_parser("table", help="slacks of block and model at each corner")
    compare.add_argument("--corner", nargs=3, action="append", metavar=("CORNER", "BLOCK_TSV", "MODEL_TSV"),
                         required=True)
    args = parser.parse_args()

    if args.command == "wrapper":
        try:
            write_wrapper(args.rtl, args.top, args.output)
        except OrderError as error:
            sys.exit(f"compare_views: {error}")
        return

    rows = []
    notes = []
    try:
        for corner, block_path, model_path in args.corner:
            block, latency = read_slacks(Path(block_path))
            model, _none = read_slacks(Path(model_path))
            if latency is None or "slack" not in block:
                raise CompareError(f"{block_path}: no reference latency or slacks")
            if "slack" not in model or "derated" not in model:
                raise CompareError(f"{model_path}: slacks with and without derate expected")
            notes.append(f"{corner.upper()} {latency.replace(' ', ' to ')} ps")
            rows += group_rows(block["slack"], model["slack"], model["derated"], corner)
    except CompareError as error:
        sys.exit(f"compare_views: {error}")
    print(table(rows))
    print()
    print(f"Slacks in ps, worst bit of each port; the differences are the largest of any bit. Clock arrival at the "
          f"reference register, early to late: {', '.join(notes)}.")


if __name__ == "__main__":
    main()
