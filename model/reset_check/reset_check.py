#!/usr/bin/env python3
"""Replay port traces of the RTL through the port model and compare every cycle under the model's mask."""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

DEFAULT_MODEL = Path(__file__).resolve().parent.parent / "vireo_fprf_model.py"
OPERAND_FIELDS = ("op", "pdst", "pdst2", "src0", "src1", "src2")
BIT_DIGITS = re.compile(r"^[01xXzZ]+$")
REPORTED_PER_RUN = 20

# Each run must reach these, or it says nothing about resets in mid-traffic
MINIMUM_RESETS = 3
MINIMUM_RESETS_WITH_LOADS = 1
MINIMUM_RESETS_WITH_LRB = 1
MINIMUM_OPERANDS_AFTER_RESET = 50


class TraceError(Exception):
    """A run that cannot be checked to its end."""


def load_model(path):
    spec = importlib.util.spec_from_file_location("vireo_fprf_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def parse_word(text, bits, what):
    """Value and unknown bits of a binary word in which a bit may be x or z."""
    if not BIT_DIGITS.match(text) or len(text) != bits:
        raise TraceError(f"{what}: unparsed '{text[:40]}', not a {bits}-bit binary word")
    value = int(text.translate(str.maketrans("xXzZ", "0000")), 2)
    unknown = int(text.translate(str.maketrans("01xXzZ", "001111")), 2)
    return value, unknown


def field_slices(fields):
    slices = {}
    position = sum(width for _, width in fields)
    for name, width in fields:
        position -= width
        slices[name] = (position, (1 << width) - 1)
    return slices


def check_simulation(run):
    """The simulation of a run must have ended by itself, cleanly, with no error."""
    status_file = run / "simulation.status"
    log_file = run / "simulation.log"
    if not status_file.is_file() or not log_file.is_file():
        raise TraceError(f"{run}: no simulation status or log")
    status = status_file.read_text().strip()
    if status != "0":
        raise TraceError(f"{run}: the simulation ended with status {status or 'none'} (see {log_file})")
    log = log_file.read_text(errors="replace").splitlines()
    errors = [line for line in log if line.startswith("ERROR")]
    if errors:
        raise TraceError(f"{run}: the simulation reported '{errors[0][:80]}'")
    if not any(line.startswith("RESET CHECK DONE") for line in log):
        raise TraceError(f"{run}: the harness never reached its end")


def read_trace(path, model):
    if not Path(path).is_file():
        raise TraceError(f"{path}: no trace")
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise TraceError(f"{path}: empty")
    header = lines[0].split()
    expected_header = ["TRACE", "seed", None, "lrb_depth", None, "input_bits", str(model.INPUT_BITS),
                       "output_bits", str(model.OUTPUT_BITS)]
    if len(header) != len(expected_header) or any(want is not None and got != want
                                                    for got, want in zip(header, expected_header)):
        raise TraceError(f"{path}: header '{lines[0]}' does not match the port model's fields")
    seed, depth = int(header[2]), int(header[4])
    if not lines[-1].startswith("END "):
        raise TraceError(f"{path}: no END line, the simulation stopped early")
    count = int(lines[-1].split()[1])
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        parts = line.split()
        if len(parts) != 4 or not parts[0].isdigit() or parts[1] not in ("0", "1"):
            raise TraceError(f"{path} line {number}: unparsed '{line[:60]}'")
        cycle = int(parts[0])
        if cycle != len(rows):
            raise TraceError(f"{path} line {number}: cycle {cycle} out of order")
        inputs, unknown_in = parse_word(parts[2], model.INPUT_BITS, f"{path} line {number} inputs")
        if unknown_in:
            raise TraceError(f"{path} line {number}: unknown input bits")
        outputs = parse_word(parts[3], model.OUTPUT_BITS, f"{path} line {number} outputs")
        rows.append((int(parts[1]), inputs, outputs))
    if len(rows) != count:
        raise TraceError(f"{path}: {len(rows)} cycles, END says {count}")
    return seed, depth, rows


class Replay:
    def __init__(self, model, path, inject_hold=False):
        self.model = model
        self.path = path
        self.inject_hold = inject_hold
        self.mismatches = []
        self.counts = {"resets": 0, "with_loads": 0, "with_lrb": 0, "operands_after": 0, "masked_open": 0}

    def context(self, cycle):
        if self.assert_cycle is not None and self.release_cycle < self.assert_cycle:
            return f"m{cycle - self.assert_cycle} of reset {self.counts['resets']}"
        if cycle - self.release_cycle < 20:
            return f"line {cycle - self.release_cycle} after reset {self.counts['resets']}"
        return "mid-run"

    def report(self, cycle, text):
        self.mismatches.append(f"MISMATCH {self.path.parent.name} cycle {cycle} ({self.context(cycle)}) {text}")

    def run(self):
        check_simulation(self.path.parent)
        seed, depth, rows = read_trace(self.path, self.model)
        fprf = self.model
        dut = fprf.FprfModel(lrb_depth=depth)
        outputs_at = field_slices(fprf.OUTPUT_FIELDS)
        self.assert_cycle = None
        # The trace starts at line 0 of the power-up release
        self.release_cycle = 0
        previous = None
        previous_in_reset = True
        injected = False
        last_rst_n = 1
        released = False

        for cycle, (rst_n, input_word, (block, unknown)) in enumerate(rows):
            if rst_n == 0 and last_rst_n == 1:
                self.assert_cycle = cycle
                self.counts["resets"] += 1
                released = False
                if dut.pending:
                    self.counts["with_loads"] += 1
                if dut.lrb:
                    self.counts["with_lrb"] += 1
            if rst_n == 1 and last_rst_n == 0:
                self.release_cycle = cycle
                released = True
            last_rst_n = rst_n

            block_fields = {}
            for name, (shift, full) in outputs_at.items():
                block_fields[name] = ((block >> shift) & full, (unknown >> shift) & full)

            # Self-test: one operand field moves in line 3, after the fields should hold
            if (self.inject_hold and not injected and released and cycle == self.release_cycle + 3
                    and block_fields["opd_s0_valid"] == (0, 0)):
                value, bits = block_fields["opd_s0_pdst"]
                block_fields["opd_s0_pdst"] = (value ^ 1, bits)
                injected = True

            expected, mask = dut.outputs()
            for name, (value, bits) in block_fields.items():
                care = mask[name]
                if bits & care:
                    self.report(cycle, f"{name}: unknown bits {bits & care:#x} under the mask")
                elif (value ^ expected[name]) & care:
                    valid = block_fields[f"opd_s{name[5]}_valid"][0] if name.startswith("opd_") else None
                    state = "" if valid is None else f" (valid {'high' if valid else 'low'})"
                    self.report(cycle, f"{name}{state}: block {value:#x}, model {expected[name]:#x}, "
                                       f"mask {care:#x}")

            # Outside m3 to line 2 of a reset, a slot with its valid low holds every field
            for s in range(2):
                valid = block_fields[f"opd_s{s}_valid"]
                if valid[0] and released:
                    self.counts["operands_after"] += 1
                if previous is None or valid != (0, 0):
                    continue
                if previous_in_reset:
                    self.counts["masked_open"] += 1
                    continue
                for name in OPERAND_FIELDS:
                    port = f"opd_s{s}_{name}"
                    if block_fields[port] != previous[port]:
                        self.report(cycle, f"{port} (valid low): HOLD broken, "
                                           f"{previous[port][0]:#x} became {block_fields[port][0]:#x}")

            inputs = fprf.unpack(fprf.INPUT_FIELDS, input_word)
            previous_in_reset = dut.in_reset()
            try:
                dut.step(inputs, rst_n=rst_n)
            except (fprf.ProtocolError, AssertionError) as error:
                raise TraceError(f"{self.path} cycle {cycle}: the port model stopped: {error}") from error
            previous = block_fields
        if self.inject_hold and not injected:
            raise TraceError(f"{self.path}: no cycle to inject a hold fault in")
        return seed, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run folders, each with trace.txt and the simulation's log and status")
    parser.add_argument("--model", default=str(DEFAULT_MODEL), help="port model to replay the traces through")
    parser.add_argument("--inject-hold", action="store_true",
                        help="self-test: move one operand field in line 3 after the first reset")
    args = parser.parse_args()

    model = load_model(args.model)
    failed = False
    for run in args.runs:
        replay = Replay(model, Path(run) / "trace.txt", inject_hold=args.inject_hold)
        try:
            seed, cycles = replay.run()
        except (TraceError, OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failed = True
            continue
        counts = replay.counts
        summary = (f"seed {seed}: {cycles} cycles, {counts['resets']} core resets "
                   f"({counts['with_loads']} with loads pending, {counts['with_lrb']} with LRB entries), "
                   f"{counts['operands_after']} operand slots driven after a reset, "
                   f"{counts['masked_open']} slot cycles open in a reset")
        for line in replay.mismatches[:REPORTED_PER_RUN]:
            print(line)
        short = []
        if counts["resets"] < MINIMUM_RESETS:
            short.append(f"fewer than {MINIMUM_RESETS} core resets")
        if counts["with_loads"] < MINIMUM_RESETS_WITH_LOADS:
            short.append("no reset with a load pending")
        if counts["with_lrb"] < MINIMUM_RESETS_WITH_LRB:
            short.append("no reset with LRB entries")
        if counts["operands_after"] < MINIMUM_OPERANDS_AFTER_RESET:
            short.append(f"fewer than {MINIMUM_OPERANDS_AFTER_RESET} operand slots after a reset")
        if replay.mismatches or short:
            failed = True
            reasons = [f"{len(replay.mismatches)} mismatches"] if replay.mismatches else []
            print(f"FAIL: {summary}; " + ", ".join(reasons + short))
        else:
            print(f"pass: {summary}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
