#!/usr/bin/env python3
"""Check the hand-off views of the block against each other and against the RTL's port list."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import OrderError, port_bits, read_ports  # noqa: E402


class ViewError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def quote(text, line):
    lines = text.splitlines()
    return lines[line - 1].strip() if 0 < line <= len(lines) else ""


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+(?:/(?!\*)[^\s(){}:;,"\\/]*)*)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.simple.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize_liberty(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unparsed line: {quote(text, line)}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = tokenize_liberty(path, text)
    position = 0

    def fail(token):
        raise ViewError(f"{path}:{token[2]}: unparsed line: {quote(text, token[2])}")

    def expect(kind, value=None):
        nonlocal position
        token = tokens[position]
        if token[0] != kind or (value is not None and token[1] != value):
            fail(token)
        position += 1
        return token

    def arguments():
        nonlocal position
        expect("punct", "(")
        args = []
        while True:
            token = tokens[position]
            if token[0] == "punct" and token[1] == ")":
                position += 1
                return args
            if token[0] not in ("word", "string"):
                fail(token)
            args.append(token[1])
            position += 1
            if tokens[position][0] == "punct" and tokens[position][1] == ",":
                position += 1

    def statement(parent):
        nonlocal position
        name = expect("word")
        token = tokens[position]
        if token[0] == "punct" and token[1] == ":":
            position += 1
            values = []
            while tokens[position][0] in ("word", "string"):
                values.append(tokens[position][1])
                position += 1
            if not values:
                fail(tokens[position])
            expect("punct", ";")
            parent.simple.setdefault(name[1], []).append(" ".join(values))
            return
        if token[0] == "punct" and token[1] == "(":
            args = arguments()
            token = tokens[position]
            if token[0] == "punct" and token[1] == ";":
                position += 1
                parent.complex.setdefault(name[1], []).append(args)
                return
            if token[0] == "punct" and token[1] == "{":
                position += 1
                group = Group(name[1], args, name[2])
                while not (tokens[position][0] == "punct" and tokens[position][1] == "}"):
                    if tokens[position][0] == "end":
                        raise ViewError(f"{path}: group {name[1]} on line {name[2]} never closes")
                    statement(group)
                position += 1
                parent.groups.append(group)
                return
        fail(token)

    root = Group("file", [], 0)
    while tokens[position][0] != "end":
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.simple or root.complex:
        raise ViewError(f"{path}: expected exactly one library group")
    return libraries[0]


def table(library, group):
    """Index lists and values of a constraint or delay table group."""
    template_name = group.args[0] if group.args else "scalar"
    indices = {}
    if template_name != "scalar":
        if not hasattr(library, "templates"):
            library.templates = {}
            for entry in library.children("lu_table_template"):
                if entry.args[0] in library.templates:
                    raise ViewError(f"template {entry.args[0]} is defined twice")
                library.templates[entry.args[0]] = entry
        template = library.templates.get(template_name)
        if template is None:
            raise ViewError(f"table on line {group.line} names the unknown template {template_name}")
        for key in ("index_1", "index_2"):
            if key in template.complex:
                indices[key] = numbers(template.complex[key][-1])
    for key in ("index_1", "index_2"):
        if key in group.complex:
            indices[key] = numbers(group.complex[key][-1])
    if "values" not in group.complex:
        raise ViewError(f"table on line {group.line} has no values")
    rows = [numbers([row]) for row in group.complex["values"][-1]]
    return indices.get("index_1"), indices.get("index_2"), rows


def numbers(args):
    try:
        return [float(item) for arg in args for item in arg.split(",") if item.strip()]
    except ValueError as error:
        raise ViewError(f"a table holds a value that is no number: {error}") from error


def first_row_at(library, group, load):
    """Table value at the first index_1 point, interpolated along index_2 at LOAD."""
    _first, second, rows = table(library, group)
    row = rows[0]
    if second is None or len(row) == 1:
        return row[0]
    if len(second) != len(row):
        raise ViewError(f"table on line {group.line} has {len(row)} values for {len(second)} index points")
    for index in range(len(second) - 1):
        if second[index] <= load <= second[index + 1] or index == len(second) - 2:
            low, high = second[index], second[index + 1]
            return row[index] + (row[index + 1] - row[index]) * (load - low) / (high - low)
    return row[0]


class LibertyView:
    def __init__(self, corner, path, top):
        self.corner = corner
        self.path = path
        self.library = parse_liberty(path)
        cells = self.library.children("cell")
        if len(cells) != 1 or cells[0].args != [top]:
            raise ViewError(f"{path}: expected exactly one cell {top}, found {[cell.args for cell in cells]}")
        self.cell = cells[0]
        self.types = {entry.args[0]: entry for entry in self.library.children("type") if entry.args}
        self.ports = []
        self.pins = {}
        self.bit_order = []
        for group in self.cell.groups:
            if group.kind == "pin":
                name = group.args[0]
                self.ports.append((name, group.value("direction"), None, None))
                self.pins[name] = group
                self.bit_order.append(name)
            elif group.kind == "bus":
                name = group.args[0]
                bus_type = self.types.get(group.value("bus_type"))
                if bus_type is None:
                    raise ViewError(f"{path}:{group.line}: bus {name} has no type group")
                msb = int(bus_type.value("bit_from"))
                lsb = int(bus_type.value("bit_to"))
                width = int(bus_type.value("bit_width"))
                if width != abs(msb - lsb) + 1:
                    raise ViewError(f"{path}: type {bus_type.args[0]} is {width} bits wide from {msb} to {lsb}")
                self.ports.append((name, group.value("direction"), msb, lsb))
                for member in group.children("pin"):
                    bit = member.args[0]
                    if member.value("direction") is None and group.value("direction") is not None:
                        member.simple["direction"] = [group.value("direction")]
                    self.pins[bit] = member
                    self.bit_order.append(bit)
            elif group.kind == "bundle":
                raise ViewError(f"{path}:{group.line}: bundle groups are not expected")
        if len(self.pins) != len(self.bit_order):
            raise ViewError(f"{path}: a pin appears twice in cell {top}")

    def arcs(self, bit):
        found = []
        for timing in self.pins[bit].children("timing"):
            found.append((timing.value("related_pin", ""), timing.value("timing_type", "combinational"),
                          "sdf_cond" in timing.simple, timing))
        return found


# LEF

LEF_RULES = {
    "top": [
        (r"VERSION\s+\S+\s*;", None), (r'BUSBITCHARS\s+"\S+"\s*;', None), (r'DIVIDERCHAR\s+"\S+"\s*;', None),
        (r"NAMESCASESENSITIVE\s+\w+\s*;", None), (r"UNITS", "units"), (r"MACRO\s+(\S+)", "macro"),
        (r"END\s+LIBRARY", "done"),
    ],
    "units": [(r"DATABASE\s+MICRONS\s+\d+\s*;", None), (r"END\s+UNITS", "top")],
    "macro": [
        (r"FOREIGN\s+\S+(?:\s+[-\d.]+\s+[-\d.]+)?\s*;", None), (r"CLASS\s+\w+(?:\s+\w+)?\s*;", None),
        (r"ORIGIN\s+[-\d.]+\s+[-\d.]+\s*;", None), (r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", "size"),
        (r"SYMMETRY(?:\s+\w+)*\s*;", None), (r"SITE\s+\S+\s*;", None), (r"PIN\s+(\S+)", "pin"),
        (r"OBS", "obs"), (r"END\s+(\S+)", "macro_end"),
    ],
    "pin": [
        (r"DIRECTION\s+(\w+)\s*;", "direction"), (r"USE\s+(\w+)\s*;", "use"), (r"SHAPE\s+\w+\s*;", None),
        (r"ANTENNA\w+\s+[\d.]+(?:\s+LAYER\s+\S+)?\s*;", None), (r"PORT", "port"), (r"END\s+(\S+)", "pin_end"),
    ],
    "port": [
        (r"CLASS\s+\w+\s*;", None), (r"LAYER\s+(\S+)(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+[\d.]+)?\s*;", "layer"),
        (r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", "rect"),
        (r"POLYGON(?:\s+[-\d.]+)+\s*;", "polygon"), (r"END", "port_end"),
    ],
    "obs": [
        (r"LAYER\s+(\S+)(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+[\d.]+)?\s*;", "layer"),
        (r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", "rect"),
        (r"POLYGON(?:\s+[-\d.]+)+\s*;", "polygon"), (r"END", "obs_end"),
    ],
}


class LefView:
    def __init__(self, path, top):
        self.path = path
        self.macro = None
        self.size = None
        self.pins = {}
        self.pin_order = []
        self.obstructions = {}
        text = Path(path).read_text()
        state = "top"
        pin = None
        layer = None
        done = False
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if done:
                raise ViewError(f"{path}:{number}: unparsed line after END LIBRARY: {line}")
            for pattern, action in LEF_RULES[state]:
                match = re.fullmatch(pattern, line)
                if match:
                    break
            else:
                raise ViewError(f"{path}:{number}: unparsed line: {line}")
            if action is None:
                continue
            if action in ("units", "top"):
                state = action
            elif action == "macro":
                if self.macro is not None:
                    raise ViewError(f"{path}:{number}: a second MACRO {match.group(1)}")
                self.macro = match.group(1)
                state = "macro"
            elif action == "size":
                self.size = (float(match.group(1)), float(match.group(2)))
            elif action == "pin":
                name = match.group(1)
                if name in self.pins:
                    raise ViewError(f"{path}:{number}: PIN {name} appears twice")
                pin = {"name": name, "direction": None, "use": None, "shapes": [], "line": number}
                self.pins[name] = pin
                self.pin_order.append(name)
                state = "pin"
            elif action == "direction":
                pin["direction"] = match.group(1)
            elif action == "use":
                pin["use"] = match.group(1)
            elif action == "port":
                layer = None
                state = "port"
            elif action == "layer":
                layer = match.group(1)
            elif action in ("rect", "polygon"):
                if layer is None:
                    raise ViewError(f"{path}:{number}: a shape before any LAYER")
                box = tuple(float(value) for value in match.groups()) if action == "rect" else None
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    self.obstructions.setdefault(layer, []).append(box)
            elif action == "port_end":
                state = "pin"
            elif action == "pin_end":
                if match.group(1) != pin["name"]:
                    raise ViewError(f"{path}:{number}: END {match.group(1)} closes PIN {pin['name']}")
                state = "macro"
            elif action == "obs":
                layer = None
                state = "obs"
            elif action == "obs_end":
                state = "macro"
            elif action == "macro_end":
                if match.group(1) != self.macro:
                    raise ViewError(f"{path}:{number}: END {match.group(1)} closes MACRO {self.macro}")
                state = "top"
            elif action == "done":
                done = True
        if not done:
            raise ViewError(f"{path}: no END LIBRARY")
        if self.macro != top:
            raise ViewError(f"{path}: the macro is {self.macro}, not {top}")


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize_verilog(path, text):
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = line_of(text, position)
            raise ViewError(f"{path}:{line}: unparsed line: {quote(text, line)}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            yield kind, match.group(kind), position
        position = match.end()


class Netlist:
    """Ports of the top module, its instances and their connections."""

    def __init__(self, path, top):
        self.path = path
        text = Path(path).read_text()
        self.ports = {}
        self.connections = {}
        self.drivers = {}
        self.assigns = {}
        self.assign_sources = set()
        self.instances = {}
        statements = []
        current = []
        for token in tokenize_verilog(path, text):
            if token[0] == "punct" and token[1] == ";":
                statements.append(current)
                current = []
                continue
            current.append(token)
        if current and not (len(current) == 1 and current[0][1] == "endmodule"):
            line = line_of(text, current[0][2])
            raise ViewError(f"{path}:{line}: unparsed line: {quote(text, line)}")

        def fail(statement):
            line = line_of(text, statement[0][2])
            raise ViewError(f"{path}:{line}: unparsed line: {quote(text, line)}")

        def net(tokens, index):
            """Net name starting at tokens[index], and the index after it."""
            kind, value, _position = tokens[index]
            if kind == "escaped":
                return value, index + 1
            if kind == "constant":
                return value, index + 1
            if kind != "name":
                return None, index
            if index + 3 < len(tokens) and tokens[index + 1][1] == "[" and tokens[index + 2][0] == "number" \
                    and tokens[index + 3][1] == "]":
                return f"{value}[{tokens[index + 2][1]}]", index + 4
            return value, index + 1

        module_seen = False
        header = []
        for statement in statements:
            if not statement:
                continue
            first = statement[0][1]
            if first == "endmodule" and len(statement) > 1:
                statement = statement[1:]
                first = statement[0][1]
            if first == "module":
                if module_seen:
                    fail(statement)
                module_seen = True
                if len(statement) < 2 or statement[1][1] != top:
                    raise ViewError(f"{path}: the first module is not {top}")
                header = [token[1] for token in statement[2:] if token[0] in ("name", "escaped")]
                continue
            if not module_seen:
                fail(statement)
            if first in ("input", "output", "inout"):
                index = 1
                msb = lsb = None
                if statement[index][1] == "[":
                    if statement[index + 1][0] != "number" or statement[index + 2][1] != ":" \
                            or statement[index + 3][0] != "number" or statement[index + 4][1] != "]":
                        fail(statement)
                    msb = int(statement[index + 1][1])
                    lsb = int(statement[index + 3][1])
                    index += 5
                names = [token[1] for token in statement[index:] if token[0] in ("name", "escaped")]
                if not names:
                    fail(statement)
                for name in names:
                    self.ports[name] = (first, msb, lsb)
                continue
            if first == "wire":
                continue
            if first == "assign":
                target, index = net(statement, 1)
                if target is None or statement[index][1] != "=":
                    fail(statement)
                source, end = net(statement, index + 1)
                if source is None or end != len(statement):
                    fail(statement)
                self.assigns[target] = source
                self.assign_sources.add(source)
                continue
            # Instance: CELL NAME ( .PIN(NET), ... )
            if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] not in ("name", "escaped") \
                    or statement[2][1] != "(" or statement[-1][1] != ")":
                fail(statement)
            cell = statement[0][1]
            instance = statement[1][1]
            if instance in self.instances:
                fail(statement)
            self.instances[instance] = cell
            index = 3
            while index < len(statement) - 1:
                if statement[index][1] == ",":
                    index += 1
                    continue
                if statement[index][1] != "." or statement[index + 1][0] != "name" or statement[index + 2][1] != "(":
                    fail(statement)
                pin = statement[index + 1][1]
                if statement[index + 3][1] == ")":
                    index += 4
                    continue
                if statement[index + 3][1] == "{":
                    # Concatenation on a bus pin
                    after = index + 4
                    while statement[after][1] != "}":
                        if statement[after][1] == ",":
                            after += 1
                            continue
                        name, after = net(statement, after)
                        if name is None:
                            fail(statement)
                        self.connections.setdefault(name, []).append((cell, instance, pin))
                    after += 1
                    if statement[after][1] != ")":
                        fail(statement)
                    index = after + 1
                    continue
                name, after = net(statement, index + 3)
                if name is None or statement[after][1] != ")":
                    fail(statement)
                self.connections.setdefault(name, []).append((cell, instance, pin))
                if (re.match(r"^(BUF|HB|INV)", cell) and pin == "Y") or (cell.startswith("TIEHI") and pin == "H") \
                        or (cell.startswith("TIELO") and pin == "L"):
                    self.drivers[name] = (cell, instance)
                index = after + 1
        if not module_seen:
            raise ViewError(f"{path}: no module {top}")
        if sorted(header) != sorted(self.ports):
            raise ViewError(f"{path}: the port list and the port declarations of {top} differ")
        self.inputs_of = {}
        for name, entries in self.connections.items():
            for cell, instance, pin in entries:
                if pin == "A" and re.match(r"^(BUF|HB|INV)", cell):
                    self.inputs_of[instance] = name

    def constant(self, bit):
        """'0' or '1' where the output bit is a tie cell behind buffers and inverters, else None."""
        net = bit
        inverted = False
        for _step in range(64):
            if net in self.assigns:
                net = self.assigns[net]
                match = re.fullmatch(r"\d*'[bB]([01])", net)
                if match:
                    return str(int(match.group(1)) ^ inverted)
                continue
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, instance = driver
            if cell.startswith("TIEHI"):
                return str(1 ^ inverted)
            if cell.startswith("TIELO"):
                return str(0 ^ inverted)
            if cell.startswith("INV"):
                inverted = not inverted
            net = self.inputs_of.get(instance)
            if net is None:
                return None
        return None

    def unloaded(self, bit):
        return bit not in self.connections and bit not in self.assign_sources


# SPEF header and ports

def read_spef(path):
    design = None
    ports = {}
    name_map = {}
    section = None
    nets = 0
    ends = 0
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET"):
                nets += 1
                section = "net"
                continue
            if line == "*END":
                ends += 1
                continue
            if section == "net":
                continue
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line == "*NAME_MAP":
                section = "map"
            elif line == "*PORTS":
                section = "ports"
            elif line.startswith("*") and section == "map" and re.fullmatch(r"\*\d+\s+\S+", line):
                key, name = line.split()
                name_map[key] = name
            elif section == "ports" and re.fullmatch(r"\S+\s+[IOB](\s+\*[CLS].*)?", line):
                name, direction = line.split()[:2]
                ports[name] = direction
            elif line.startswith("*"):
                section = None
    ports = {name_map.get(name, name).replace("\\", ""): direction for name, direction in ports.items()}
    return design, ports, nets, ends


# Constraints

def read_view_constraints(folder):
    files = sorted(Path(folder).glob("*.sdc"))
    if not files:
        raise ViewError(f"no SDC files in {folder}")
    clocks = set()
    asynchronous = set()
    for path in files:
        text = path.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"^\s*(set_driving_cell|set_case_analysis)\b", line):
                raise ViewError(f"{path}:{number}: the view constraints must not hold {line.split()[0]}")
        for match in re.finditer(r"create_clock\s.*\[get_ports\s+(?:\{([^}]*)\}|(\w+))\]", text):
            clocks.update((match.group(1) or match.group(2)).split())
        for match in re.finditer(r"set_false_path\s+-hold\s+-from\s+\[get_ports\s+(?:\{([^}]*)\}|(\w+))\]", text):
            asynchronous.update((match.group(1) or match.group(2)).split())
    if not clocks:
        raise ViewError(f"no create_clock on a port in {folder}")
    return clocks, asynchronous


# GDS

def read_gds(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise ViewError(f"{path}: top cells {tops}, expected only {top}")
    cell = layout.cell(top)
    box = cell.dbbox()
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    return box, labels


# Die of the layout

def read_die(path):
    """Width and height in um from the DEF's DIEAREA, which must be a rectangle at the origin."""
    units = None
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
                continue
            match = re.fullmatch(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                if units is None:
                    raise ViewError(f"{path}: DIEAREA before UNITS")
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                if (x1, y1) != (0, 0):
                    raise ViewError(f"{path}: the die starts at ({x1} {y1}), not at the origin")
                return x2 / units, y2 / units
            if line.startswith("COMPONENTS"):
                break
    raise ViewError(f"{path}: no rectangular DIEAREA in the header")


# The checks

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, name, problems, summary):
        if problems:
            self.failures += 1
            for problem in problems[:12]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 12:
                print(f"FAIL {name}: and {len(problems) - 12} more")
        else:
            self.passes += 1
            print(f"PASS {name}: {summary}")


def compare_ports(expected, found, view):
    """Names, directions and widths of FOUND against the RTL's ports."""
    problems = []
    expected_names = [name for name, *_rest in expected]
    found_by_name = {entry[0]: entry for entry in found}
    for name, direction, msb, lsb in expected:
        if name not in found_by_name:
            problems.append(f"{view} lacks port {name}")
            continue
        _name, other_direction, other_msb, other_lsb = found_by_name[name]
        if other_direction != direction:
            problems.append(f"{view} has {name} as {other_direction}, the RTL as {direction}")
        if (msb, lsb) != (other_msb, other_lsb):
            width = "scalar" if msb is None else f"[{msb}:{lsb}]"
            other = "scalar" if other_msb is None else f"[{other_msb}:{other_lsb}]"
            problems.append(f"{view} has {name} as {other}, the RTL as {width}")
    for name in found_by_name:
        if name not in expected_names:
            problems.append(f"{view} has port {name}, which the RTL lacks")
    return problems


def compare_order(expected, found, view, what):
    if expected == found:
        return []
    for index, (want, have) in enumerate(zip(expected, found)):
        if want != have:
            return [f"{view} {what} order differs from the RTL at position {index + 1}: {have} where the RTL has {want}"]
    return [f"{view} {what} order differs from the RTL in length: {len(found)} against {len(expected)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", type=Path, required=True, help="DEF of the routed layout, for its die")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="timing model of a corner, from the slowest to the fastest")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--physical-netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--sdc-dir", type=Path, required=True)
    parser.add_argument("--pin-layers", nargs="+", required=True)
    parser.add_argument("--supply-pin-layers", nargs="+", required=True)
    parser.add_argument("--blocked-layers", nargs="+", required=True)
    parser.add_argument("--physical-cells", nargs="+", default=["FILLER", "TAPCELL"],
                        help="name prefixes of the cells that only the physical netlist holds")
    parser.add_argument("--sample-load", type=float, default=4.0, help="output load of the sample arcs, fF")
    args = parser.parse_args()
    report = Report()
    tolerance = 0.0005

    # Every file must be there
    corners = []
    for entry in args.liberty:
        if "=" not in entry:
            sys.exit(f"check_views: --liberty {entry} is not CORNER=FILE")
        corner, path = entry.split("=", 1)
        corners.append((corner, Path(path)))
    files = [args.rtl, args.layout, args.lef, args.netlist, args.physical_netlist, args.spef, args.gds, args.sdc_dir] + \
        [path for _corner, path in corners]
    missing = [str(path) for path in files if not path.exists()]
    report.result("files", [f"missing {path}" for path in missing], f"{len(files)} views present")

    try:
        ports = read_ports(args.rtl, args.top)
    except (OrderError, OSError) as error:
        report.result("rtl", [str(error)], "")
        print(f"views check: {report.passes} passed, {report.failures} failed")
        sys.exit(1)
    bits = port_bits(ports)
    direction_of = {}
    for name, direction, msb, lsb in ports:
        for bit in port_bits([(name, direction, msb, lsb)]):
            direction_of[bit] = direction
    report.result("rtl", [], f"{len(ports)} ports, {len(bits)} bits in {args.rtl}")

    width, height = 0.0, 0.0
    try:
        width, height = read_die(args.layout)
        report.result("die", [], f"{width:g} x {height:g} um in {args.layout}")
    except (ViewError, OSError) as error:
        report.result("die", [str(error)], "")

    # Constraints of the views
    clocks = set()
    asynchronous = set()
    try:
        clocks, asynchronous = read_view_constraints(args.sdc_dir)
        problems = [f"clock {name} is no port of the RTL" for name in sorted(clocks) if name not in direction_of]
        problems += [f"asynchronous input {name} is no port of the RTL" for name in sorted(asynchronous)
                     if name not in direction_of]
        report.result("sdc", problems, f"clocks {' '.join(sorted(clocks))}, hold waived by the constraints on "
                      f"{' '.join(sorted(asynchronous))}, no driving cell or case analysis")
    except (ViewError, OSError) as error:
        report.result("sdc", [str(error)], "")

    # Netlists
    netlist = None
    try:
        netlist = Netlist(args.netlist, args.top)
        found = [(name, direction, msb, lsb) for name, (direction, msb, lsb) in netlist.ports.items()]
        problems = compare_ports(ports, found, "netlist")
        constants = {bit: netlist.constant(bit) for bit in bits if direction_of[bit] == "output"}
        constants = {bit: value for bit, value in constants.items() if value is not None}
        unloaded = [bit for bit in bits if direction_of[bit] == "input" and netlist.unloaded(bit)]
        report.result("netlist", problems, f"{len(netlist.ports)} ports as in the RTL, "
                      f"{len(constants)} outputs tied off, {len(unloaded)} inputs without load")
    except (ViewError, OSError) as error:
        report.result("netlist", [str(error)], "")
        constants, unloaded = {}, []

    supply_ports = []
    try:
        physical = Netlist(args.physical_netlist, args.top)
        found = [(name, direction, msb, lsb) for name, (direction, msb, lsb) in physical.ports.items()]
        rtl_names = {name for name, *_rest in ports}
        supply_ports = sorted(name for name, direction, *_rest in found if name not in rtl_names)
        problems = compare_ports(ports, [entry for entry in found if entry[0] in rtl_names], "physical netlist")
        problems += [f"physical netlist port {name} is {physical.ports[name][0]}, not a supply inout"
                     for name in supply_ports if physical.ports[name][0] != "inout"]
        if not supply_ports:
            problems.append("physical netlist has no supply ports")
        physical_only = {}
        if netlist is not None:
            for instance, cell in physical.instances.items():
                if instance not in netlist.instances:
                    kind = re.match(r"^[A-Z]+", cell)
                    kind = kind.group(0) if kind else cell
                    physical_only[kind] = physical_only.get(kind, 0) + 1
                elif netlist.instances[instance] != cell:
                    problems.append(f"instance {instance} is {cell} in the physical netlist, "
                                    f"{netlist.instances[instance]} in the netlist")
            missing_instances = [instance for instance in netlist.instances if instance not in physical.instances]
            if missing_instances:
                problems.append(f"physical netlist lacks {len(missing_instances)} instances, first {missing_instances[0]}")
            strange = sorted(kind for kind in physical_only if kind not in args.physical_cells)
            if strange:
                problems.append(f"physical netlist alone has cells of kinds {strange}")
        added = ", ".join(f"{count} {kind}" for kind, count in sorted(physical_only.items()))
        report.result("physical netlist", problems, f"ports as in the RTL plus supplies {' '.join(supply_ports)}, "
                      f"the netlist's {len(physical.instances) - sum(physical_only.values())} instances plus {added}")
    except (ViewError, OSError) as error:
        report.result("physical netlist", [str(error)], "")

    # Abstract
    try:
        lef = LefView(args.lef, args.top)
        problems = []
        if lef.size is None or abs(lef.size[0] - width) > tolerance or abs(lef.size[1] - height) > tolerance:
            problems.append(f"size {lef.size} differs from the die {width} x {height}")
        signal_pins = [name for name in lef.pin_order if lef.pins[name]["use"] not in ("POWER", "GROUND")]
        supply_pins = [name for name in lef.pin_order if lef.pins[name]["use"] in ("POWER", "GROUND")]
        problems += compare_order(bits, signal_pins, "LEF", "pin")
        if lef.pin_order[:len(signal_pins)] != signal_pins:
            problems.append("LEF supply pins stand between the signal pins")
        for bit in bits:
            if bit not in lef.pins:
                problems.append(f"LEF lacks pin {bit}")
        lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        for name in signal_pins:
            pin = lef.pins[name]
            if name not in direction_of:
                problems.append(f"LEF pin {name} is no port of the RTL")
                continue
            if lef_directions.get(pin["direction"]) != direction_of[name]:
                problems.append(f"LEF pin {name} is {pin['direction']}, the RTL port is {direction_of[name]}")
            if pin["use"] not in ("SIGNAL", "CLOCK", None):
                problems.append(f"LEF pin {name} has USE {pin['use']}")
            if not pin["shapes"]:
                problems.append(f"LEF pin {name} has no shape")
            for layer, box in pin["shapes"]:
                if layer not in args.pin_layers:
                    problems.append(f"LEF pin {name} has a shape on {layer}")
                if box is None:
                    continue
                x1, y1, x2, y2 = box
                if x1 < -tolerance or y1 < -tolerance or x2 > width + tolerance or y2 > height + tolerance:
                    problems.append(f"LEF pin {name} has a shape outside the die")
                elif min(x1, y1, width - x2, height - y2) > tolerance:
                    problems.append(f"LEF pin {name} has a shape off the die edge")
        uses = {lef.pins[name]["use"] for name in supply_pins}
        if uses != {"POWER", "GROUND"}:
            problems.append(f"LEF supply pins {supply_pins} do not give both POWER and GROUND")
        for name in supply_pins:
            layers = {layer for layer, _box in lef.pins[name]["shapes"]}
            if not layers or not layers <= set(args.supply_pin_layers):
                problems.append(f"LEF supply pin {name} lies on {sorted(layers)}")
        if supply_ports and sorted(supply_pins) != supply_ports:
            problems.append(f"LEF supply pins {supply_pins} differ from the physical netlist's {supply_ports}")
        for layer in args.blocked_layers:
            if layer not in lef.obstructions:
                problems.append(f"LEF has no obstruction on {layer}")
        layers = sorted({layer for name in signal_pins for layer, _box in lef.pins[name]["shapes"]})
        report.result("lef", problems, f"{lef.macro} {lef.size[0]:g} x {lef.size[1]:g} um, {len(signal_pins)} "
                      f"signal pins in the RTL's order on {' '.join(layers)}, supplies {' '.join(supply_pins)}, "
                      f"obstructions on {' '.join(sorted(lef.obstructions))}")
    except (ViewError, OSError) as error:
        report.result("lef", [str(error)], "")

    # Timing models
    models = []
    for corner, path in corners:
        name = f"liberty {corner}"
        try:
            model = LibertyView(corner, path, args.top)
        except (ViewError, OSError) as error:
            report.result(name, [str(error)], "")
            continue
        problems = compare_ports(ports, model.ports, path.name)
        problems += compare_order([port[0] for port in ports], [port[0] for port in model.ports], path.name, "port")
        problems += compare_order(bits, model.bit_order, path.name, "pin")
        for bit in bits:
            if bit not in model.pins:
                continue
            direction = direction_of[bit]
            arcs = model.arcs(bit)
            checks = {kind for related, kind, _early, _group in arcs if related in clocks}
            strange = sorted({related for related, _kind, _early, _group in arcs if related and related not in clocks})
            if strange:
                problems.append(f"{bit} has arcs related to {strange}, which are no clocks")
            if bit in clocks:
                if model.pins[bit].value("clock") != "true":
                    problems.append(f"clock pin {bit} is not marked as a clock")
                continue
            if direction == "input":
                if bit in unloaded:
                    if arcs:
                        problems.append(f"{bit} has no load in the netlist but has arcs")
                    continue
                if not checks & {"setup_rising", "setup_falling"}:
                    problems.append(f"input {bit} has no setup arc")
                if bit not in asynchronous and not checks & {"hold_rising", "hold_falling"}:
                    problems.append(f"input {bit} has no hold arc")
            elif direction == "output":
                if bit in constants:
                    if arcs:
                        problems.append(f"{bit} is tied to {constants[bit]} in the netlist but has arcs")
                    if model.pins[bit].value("same_signal") not in (None, constants[bit]):
                        problems.append(f"{bit} is tied to {constants[bit]} in the netlist, the model says "
                                        f"{model.pins[bit].value('same_signal')}")
                    continue
                edges = [(early, group) for related, kind, early, group in arcs
                         if related in clocks and kind in ("rising_edge", "falling_edge")]
                if not any(not early for early, _group in edges):
                    problems.append(f"output {bit} has no late clock-to-output arc")
                if not any(early for early, _group in edges):
                    problems.append(f"output {bit} has no early clock-to-output arc")
        supplies = sorted(group.args[0] for group in model.cell.children("pg_pin"))
        if supply_ports and supplies != supply_ports:
            problems.append(f"supply pins {supplies} differ from the physical netlist's {supply_ports}")
        voltage = model.library.value("nom_voltage")
        temperature = model.library.value("nom_temperature")
        report.result(name, problems, f"{path.name}: {len(model.ports)} ports and {len(model.bit_order)} pins in "
                      f"the RTL's order, supplies {' '.join(supplies)}, {voltage} V, {temperature} C, setup and hold "
                      f"on every loaded input "
                      f"({len(asynchronous & set(bits))} asynchronous ones setup only), clock-to-output on every "
                      f"output that is not tied off")
        models.append(model)

    # Models against each other
    def late_output(model, bit):
        values = []
        for related, kind, early, group in model.arcs(bit):
            if related in clocks and kind == "rising_edge" and not early:
                for table_name in ("cell_rise", "cell_fall"):
                    for table_group in group.children(table_name):
                        values.append(first_row_at(model.library, table_group, args.sample_load))
        return max(values) if values else None

    if len(models) == len(corners) and len(models) > 1:
        problems = []
        reference = models[0]
        signature = {bit: sorted((related, kind, early) for related, kind, early, _group in reference.arcs(bit))
                     for bit in reference.bit_order}
        for model in models[1:]:
            for bit in model.bit_order:
                other = sorted((related, kind, early) for related, kind, early, _group in model.arcs(bit))
                if other != signature.get(bit):
                    problems.append(f"{bit} has other arcs at {model.corner} than at {reference.corner}")
        compared = 0
        try:
            for bit in bits:
                if direction_of[bit] != "output" or bit in constants:
                    continue
                delays = [late_output(model, bit) for model in models]
                if None in delays:
                    continue
                compared += 1
                if any(slower <= faster for slower, faster in zip(delays, delays[1:])):
                    listing = ", ".join(f"{model.corner} {delay:.1f}" for model, delay in zip(models, delays))
                    problems.append(f"clock-to-output of {bit} does not fall from the slow to the fast corner "
                                    f"({listing} ps)")
        except ViewError as error:
            problems.append(str(error))
        report.result("corners", problems, f"same arcs at {', '.join(model.corner for model in models)}, and the "
                      f"late clock-to-output of all {compared} timed outputs falls in that order")

    # Sample arcs
    for model in models:
        try:
            setup = []
            hold = []
            for bit in [bit for bit in bits if bit.startswith("iss_s0_src0[")]:
                for related, kind, _early, group in model.arcs(bit):
                    for table_name in ("rise_constraint", "fall_constraint"):
                        for table_group in group.children(table_name):
                            value = table(model.library, table_group)[2][0][0]
                            (setup if kind.startswith("setup") else hold if kind.startswith("hold") else []).append(value)
            late = late_output(model, "opd_s0_valid")
            early = []
            for related, kind, is_early, group in model.arcs("opd_s0_valid"):
                if is_early and kind == "rising_edge":
                    for table_name in ("cell_rise", "cell_fall"):
                        for table_group in group.children(table_name):
                            early.append(first_row_at(model.library, table_group, args.sample_load))
            print(f"SAMPLE {model.corner}: setup iss_s0_src0 {max(setup):.1f} ps, hold iss_s0_src0 {max(hold):.1f} ps "
                  f"(worst bit, ideal slews); clk to opd_s0_valid late {late:.1f} ps, early {min(early):.1f} ps "
                  f"(ideal clock slew, {args.sample_load:g} fF)")
        except (ViewError, ValueError, TypeError) as error:
            report.result(f"sample {model.corner}", [f"no sample arcs: {error}"], "")

    # Parasitics
    try:
        design, spef_ports, nets, ends = read_spef(args.spef)
        problems = []
        if design != args.top:
            problems.append(f"*DESIGN is {design}")
        spef_directions = {"I": "input", "O": "output", "B": "inout"}
        for bit in bits:
            if bit not in spef_ports:
                problems.append(f"SPEF lacks port {bit}")
            elif spef_directions[spef_ports[bit]] != direction_of[bit]:
                problems.append(f"SPEF has {bit} as {spef_ports[bit]}")
        extra = sorted(set(spef_ports) - set(bits))
        if extra:
            problems.append(f"SPEF has ports the RTL lacks: {extra[:5]}")
        if nets == 0 or nets != ends:
            problems.append(f"SPEF has {nets} *D_NET and {ends} *END")
        report.result("spef", problems, f"{len(spef_ports)} ports as in the RTL, {nets} nets")
    except (ViewError, OSError) as error:
        report.result("spef", [str(error)], "")

    # Layout
    try:
        box, labels = read_gds(args.gds, args.top)
        problems = []
        if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance \
                or box.top > height + tolerance:
            problems.append(f"GDS extends to {box}, outside the die")
        if box.width() < 0.99 * width or box.height() < 0.99 * height:
            problems.append(f"GDS spans only {box.width():.3f} x {box.height():.3f} um")
        missing_labels = [bit for bit in bits if bit not in labels]
        if missing_labels:
            problems.append(f"GDS has no label for {len(missing_labels)} ports, first {missing_labels[0]}")
        report.result("gds", problems, f"top cell {args.top}, {box.width():.3f} x {box.height():.3f} um, "
                      f"a label for every port bit")
    except (ViewError, OSError, RuntimeError) as error:
        report.result("gds", [str(error)], "")

    print(f"views check: {report.passes} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
