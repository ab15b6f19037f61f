"""Cycle-accurate reference model of vireo_fprf at its clk-domain ports."""

from dataclasses import dataclass, field

WIDTH = 82
VALUE_MASK = (1 << WIDTH) - 1
ONE_VALUE = (0xFFFF << 64) | (1 << 63)
REGISTERS = 128
ROTATING_BASE = 32
ROTATING_COUNT = 96

FMA = 0
STORE = 1
LOAD = 2
LOADPAIR = 3
OP_NAMES = {FMA: "FMA", STORE: "STORE", LOAD: "LOAD", LOADPAIR: "LOADPAIR"}
READ_SOURCES = {FMA: (0, 1, 2), STORE: (0,), LOAD: (), LOADPAIR: ()}

# Core reset rules, switched off only by the reset check's self-test
OPERANDS_OPEN_IN_RESET = True
REGISTERS_OPEN_AFTER_RESET = True

# Port layout of one case-file line, most significant field first
INPUT_FIELDS = [("iss_rrb", 7)]
for _slot in range(2):
    INPUT_FIELDS += [
        (f"iss_s{_slot}_valid", 1),
        (f"iss_s{_slot}_op", 2),
        (f"iss_s{_slot}_src0", 7),
        (f"iss_s{_slot}_src1", 7),
        (f"iss_s{_slot}_src2", 7),
        (f"iss_s{_slot}_dst", 7),
    ]
for _port in range(2):
    INPUT_FIELDS += [
        (f"res_w{_port}_valid", 1),
        (f"res_w{_port}_dst", 7),
        (f"res_w{_port}_data", WIDTH),
    ]
INPUT_FIELDS += [("l2_link_up", 1)]
for _half in range(2):
    INPUT_FIELDS += [
        (f"l2_h{_half}_valid", 1),
        (f"l2_h{_half}_tgt", 7),
        (f"l2_h{_half}_data", WIDTH),
    ]

OUTPUT_FIELDS = [("iss_stall", 1)]
for _slot in range(2):
    OUTPUT_FIELDS += [
        (f"opd_s{_slot}_valid", 1),
        (f"opd_s{_slot}_op", 2),
        (f"opd_s{_slot}_pdst", 7),
        (f"opd_s{_slot}_pdst2", 7),
        (f"opd_s{_slot}_src0", WIDTH),
        (f"opd_s{_slot}_src1", WIDTH),
        (f"opd_s{_slot}_src2", WIDTH),
    ]
OUTPUT_FIELDS += [("l2_credit", 1), ("l2_ready", 1)]

INPUT_BITS = sum(width for _, width in INPUT_FIELDS)
OUTPUT_BITS = sum(width for _, width in OUTPUT_FIELDS)


class ProtocolError(Exception):
    """Stimulus that breaks a rule the block relies on (for example an LRB overrun)."""


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"{name}={value:#x} does not fit {width} bits")
        word = (word << width) | value
    return word


def unpack(fields, word):
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


def hex_digits(fields):
    return (sum(width for _, width in fields) + 3) // 4


def empty_inputs():
    return {name: 0 for name, _ in INPUT_FIELDS}


def rename(register, rrb):
    if register < ROTATING_BASE:
        return register
    base = rrb % ROTATING_COUNT
    return ROTATING_BASE + (register - ROTATING_BASE + base) % ROTATING_COUNT


def is_constant(register):
    return register < 2


def constant_value(register):
    return 0 if register == 0 else ONE_VALUE


@dataclass
class Slot:
    valid: bool
    op: int
    sources: tuple
    dst: int


@dataclass
class Group:
    rrb: int
    slots: list
    number: int = -1

    @classmethod
    def from_inputs(cls, inputs):
        slots = []
        for s in range(2):
            slots.append(Slot(
                valid=bool(inputs[f"iss_s{s}_valid"]),
                op=inputs[f"iss_s{s}_op"],
                sources=(inputs[f"iss_s{s}_src0"], inputs[f"iss_s{s}_src1"], inputs[f"iss_s{s}_src2"]),
                dst=inputs[f"iss_s{s}_dst"],
            ))
        return cls(rrb=inputs["iss_rrb"], slots=slots)

    def is_empty(self):
        return not any(slot.valid for slot in self.slots)

    def has_load(self):
        return any(slot.valid and slot.op in (LOAD, LOADPAIR) for slot in self.slots)

    def read_registers(self):
        registers = set()
        for slot in self.slots:
            if slot.valid:
                for index in READ_SOURCES[slot.op]:
                    registers.add(rename(slot.sources[index], self.rrb))
        return registers

    def target_registers(self):
        registers = set()
        for slot in self.slots:
            if not slot.valid:
                continue
            if slot.op in (FMA, LOAD, LOADPAIR):
                registers.add(rename(slot.dst, self.rrb))
            if slot.op == LOADPAIR:
                registers.add(rename(slot.sources[0], self.rrb))
        return registers

    def load_targets(self):
        registers = set()
        for slot in self.slots:
            if not slot.valid or slot.op not in (LOAD, LOADPAIR):
                continue
            registers.add(rename(slot.dst, self.rrb))
            if slot.op == LOADPAIR:
                registers.add(rename(slot.sources[0], self.rrb))
        return {register for register in registers if not is_constant(register)}


@dataclass
class OperandSlot:
    """One slot of the operand output register, with a known flag per field."""
    valid: int = 0
    values: dict = field(default_factory=dict)
    known: dict = field(default_factory=dict)

    def __post_init__(self):
        for name in ("op", "pdst", "pdst2", "src0", "src1", "src2"):
            self.values.setdefault(name, 0)
            self.known.setdefault(name, False)


@dataclass
class Half:
    live: bool
    target: int
    data: int


@dataclass
class Entry:
    sequence: int
    halves: list

    def done(self):
        return not any(half.live for half in self.halves)


class FprfModel:
    """Steps once per clk cycle: read outputs(), then call step() with that cycle's inputs."""

    def __init__(self, lrb_depth=8):
        self.lrb_depth = lrb_depth
        self.value = [0] * REGISTERS
        self.known = [False] * REGISTERS
        for register in (0, 1):
            self.value[register] = constant_value(register)
            self.known[register] = True
        self.cycle = 0
        self.groups_taken = 0
        self.load_lost = False
        self.dropped_transfer = False
        self.last_frees = 0
        self.last_drains = []
        # The last cycle's l2_link_up level has no reset, so low cycles inside the core reset count towards a drop
        self.down_once = True
        self._reset_control()
        # rst_n has been low long enough when the model starts
        self.sync = [0, 0]
        self.iss_stall = 1
        self.l2_ready = 0
        self.l2_credit = 0
        self.operands = [OperandSlot(), OperandSlot()]

    def _reset_control(self):
        self.read_stage = None
        self.skid = None
        self.m_stage = None
        self.write_stage = [None, None]
        self.lrb = []
        self.pending = set()
        self.owed = 0
        self.arrival_frees = 0
        self.seen_down = False
        self.sequence = 0

    def in_reset(self):
        return self.sync[1] == 0

    def link_up(self, inputs):
        return bool(self.l2_ready and inputs["l2_link_up"] and self.seen_down)

    def blocked(self, inputs):
        group = self.read_stage
        if group is None or group.is_empty():
            return False
        checked = group.read_registers() | group.target_registers()
        if checked & self.pending:
            return True
        return group.has_load() and not self.link_up(inputs)

    def port_flags(self):
        # In the first cycle of a reset the port flags already show it, ahead of their flops
        if self.in_reset():
            return 1, 0, 0
        return self.iss_stall, self.l2_credit, self.l2_ready

    def outputs(self):
        iss_stall, l2_credit, l2_ready = self.port_flags()
        values = {"iss_stall": iss_stall, "l2_credit": l2_credit, "l2_ready": l2_ready}
        mask = {"iss_stall": 1, "l2_credit": 1, "l2_ready": 1}
        widths = dict(OUTPUT_FIELDS)
        for s, slot in enumerate(self.operands):
            values[f"opd_s{s}_valid"] = slot.valid
            mask[f"opd_s{s}_valid"] = 1
            for name in ("op", "pdst", "pdst2", "src0", "src1", "src2"):
                port = f"opd_s{s}_{name}"
                full = (1 << widths[port]) - 1
                values[port] = slot.values[name] if slot.known[name] else 0
                mask[port] = full if slot.known[name] else 0
        return values, mask

    def _operand_slot(self, group, s):
        slot = group.slots[s]
        result = OperandSlot(valid=1)
        result.values["op"] = slot.op
        result.values["pdst"] = rename(slot.dst, group.rrb)
        result.values["pdst2"] = rename(slot.sources[0], group.rrb)
        for name in ("op", "pdst", "pdst2"):
            result.known[name] = True
        for index in range(3):
            name = f"src{index}"
            if index in READ_SOURCES[slot.op]:
                register = rename(slot.sources[index], group.rrb)
                result.values[name] = self.value[register]
                result.known[name] = self.known[register]
        return result

    def _write(self, register, data):
        if is_constant(register):
            return
        self.value[register] = data & VALUE_MASK
        self.known[register] = True

    def _choose_drains(self, cancelled_targets):
        by_half = {0: [], 1: []}
        for entry in sorted(self.lrb, key=lambda e: e.sequence):
            for h, half in enumerate(entry.halves):
                if half.live and half.target not in cancelled_targets:
                    by_half[h].append(half)
        free_ports = [p for p in (0, 1) if self.write_stage[p] is None]
        chosen = []
        for port in free_ports:
            own = [half for half in by_half[port] if not any(half is c for c in chosen)]
            other = [half for half in by_half[1 - port] if not any(half is c for c in chosen)]
            # Both ports free: port 1 takes its own parity before port 0 falls back to it
            if port == 0 and not own and 1 in free_ports and other:
                other = other[1:]
            if own:
                chosen.append(own[0])
            elif other:
                chosen.append(other[0])
        return chosen

    def step(self, inputs, rst_n=1):
        rst = self.in_reset()
        link_up = self.link_up(inputs) and not rst
        blocked = self.blocked(inputs)
        taken = not self.port_flags()[0]
        if self.skid is not None and taken:
            raise AssertionError("skid register full while a group is taken")

        # Issue capture, read stage and skid register
        presented = None
        if taken:
            presented = Group.from_inputs(inputs)
            presented.number = self.groups_taken
            self.groups_taken += 1
        leaving = None
        if blocked:
            next_read = self.read_stage
            next_skid = self.skid if self.skid is not None else presented
        else:
            leaving = self.read_stage
            next_read = self.skid if self.skid is not None else presented
            next_skid = None

        # Operands of the group leaving R: presentations up to the previous cycle
        next_m = None
        if leaving is not None:
            next_m = [self._operand_slot(leaving, s) if leaving.slots[s].valid else None for s in range(2)]

        # Operand register
        if self.m_stage is not None:
            for s in range(2):
                if self.m_stage[s] is not None:
                    self.operands[s] = self.m_stage[s]
                else:
                    self.operands[s].valid = 0
        else:
            for s in range(2):
                self.operands[s].valid = 0

        # Transfer acceptance
        any_half = inputs["l2_h0_valid"] or inputs["l2_h1_valid"]
        accepted = bool(any_half and link_up)
        if any_half and not accepted:
            self.dropped_transfer = True
        if accepted and len(self.lrb) >= self.lrb_depth:
            raise ProtocolError(f"cycle {self.cycle}: transfer with no free LRB entry")

        # Write stage: drains and cancels by results captured last cycle
        cancelled_targets = {result for result in self.write_stage if result is not None}
        drains = self._choose_drains(cancelled_targets)
        self.last_drains = [half.target for half in drains]
        for half in drains:
            half.live = False
        for entry in self.lrb:
            for half in entry.halves:
                if half.live and half.target in cancelled_targets:
                    half.live = False

        # Entries freed by drains and result cancels count in this cycle's credit
        early_frees = sum(1 for entry in self.lrb if entry.done())

        # New LRB entry
        if accepted:
            halves = []
            for h in range(2):
                valid = bool(inputs[f"l2_h{h}_valid"])
                halves.append(Half(live=valid, target=inputs[f"l2_h{h}_tgt"], data=inputs[f"l2_h{h}_data"]))
            if halves[0].live and halves[1].live and halves[0].target == halves[1].target:
                halves[0].live = False
            new_targets = {half.target for half in halves if half.live}
            for entry in self.lrb:
                for half in entry.halves:
                    if half.live and half.target in new_targets:
                        half.live = False
            new_entry = Entry(sequence=self.sequence, halves=halves)
            self.sequence += 1
        else:
            new_entry = None
        # Entries freed by a newer half's cancel count one cycle later
        late_frees = sum(1 for entry in self.lrb if entry.done()) - early_frees
        frees = early_frees + self.arrival_frees
        self.lrb = [entry for entry in self.lrb if not entry.done()]
        if new_entry is not None:
            self.lrb.append(new_entry)
        self.last_frees = frees

        # Credit return
        if link_up:
            owed_total = self.owed + frees
            next_credit = 1 if owed_total > 0 else 0
            next_owed = owed_total - next_credit
        else:
            next_credit = 0
            next_owed = self.lrb_depth - len(self.lrb)

        # Pending table
        lost = set()
        if accepted:
            for h in range(2):
                if inputs[f"l2_h{h}_valid"]:
                    self.pending.discard(inputs[f"l2_h{h}_tgt"])
        if leaving is not None and leaving.has_load():
            self.pending |= leaving.load_targets()
        if not inputs["l2_link_up"] and not rst:
            lost = set(self.pending)
            if lost:
                self.load_lost = True
            self.pending = set()

        # Architectural state in presentation order: halves, then results
        if accepted:
            for h in range(2):
                if inputs[f"l2_h{h}_valid"]:
                    self._write(inputs[f"l2_h{h}_tgt"], inputs[f"l2_h{h}_data"])
        next_write = [None, None]
        if not rst:
            for w in range(2):
                if inputs[f"res_w{w}_valid"]:
                    self._write(inputs[f"res_w{w}_dst"], inputs[f"res_w{w}_data"])
                    next_write[w] = inputs[f"res_w{w}_dst"]
        for register in lost:
            self.known[register] = False

        # A drop arms the link at its second low cycle in a row with l2_ready high, and a drop of one cycle disarms it
        next_seen_down = self.seen_down
        if not inputs["l2_link_up"]:
            next_seen_down = bool(self.l2_ready and self.down_once)
        next_stall = 1 if (rst or blocked) else 0

        # Register update
        self.read_stage = next_read
        self.skid = next_skid
        self.m_stage = next_m
        self.write_stage = next_write
        self.owed = next_owed
        self.arrival_frees = late_frees
        self.seen_down = next_seen_down
        self.down_once = not inputs["l2_link_up"]
        self.iss_stall = next_stall
        self.l2_credit = next_credit
        self.l2_ready = 0 if rst else 1

        if rst:
            # Writes and LRB halves caught by the reset leave their registers unspecified
            for register in cancelled_targets:
                if not is_constant(register):
                    self.known[register] = False
            for entry in self.lrb:
                for half in entry.halves:
                    if half.live and not is_constant(half.target):
                        self.known[half.target] = False
            self._reset_control()
            self.iss_stall = 1
            self.l2_ready = 0
            self.l2_credit = 0
            # A core reset leaves every register unspecified until written, and the operand fields of each slot
            # from m3 until the slot drives a valid group again
            if REGISTERS_OPEN_AFTER_RESET:
                for register in range(2, REGISTERS):
                    self.known[register] = False
            for s in range(2):
                self.operands[s].valid = 0
                if OPERANDS_OPEN_IN_RESET:
                    self.operands[s].known = dict.fromkeys(self.operands[s].known, False)

        self.sync = [1 if rst_n else 0, self.sync[0]]
        self.cycle += 1
