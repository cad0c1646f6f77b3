#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py: hand-off views against the routed block
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import bisect
import fnmatch
import hashlib
import re
import tomllib
from pathlib import Path

import check_report
import layout_db

CORNERS         = ("SS", "TT", "FF")
BUDGET_CORNER   = "SS"
FUNCTIONAL_MODE = "func"
SHIFT_MODE      = "shift"
MODES           = (FUNCTIONAL_MODE, SHIFT_MODE)
SHAPE_TOL       = 0.0005          # um, half a database unit


class ParseError(layout_db.ParseError):
    pass


# ---------------------------------------------------------------- Liberty
LIBERTY_TOKEN = re.compile(
    r"\s*(?:(\})"
    r"|([\w.]+)\s*\(([^()]*)\)\s*(\{|;)"
    r"|([\w.]+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;{}]*?)\s*;)", re.S)


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def split_args(text):
    quoted = re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    return quoted if quoted else [arg.strip() for arg in text.split(",") if arg.strip()]


def read_liberty(path):
    """The library group as nested dicts: kind, args, attributes, complex, groups."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": None, "args": [], "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"{path}:{line}: unreadable Liberty")
            break
        position = match.end()
        close, kind, args, opener, name, value = match.groups()
        if close:
            if len(stack) == 1:
                raise ParseError(f"{path}: unbalanced braces")
            stack.pop()
        elif kind and opener == "{":
            group = {"kind": kind, "args": split_args(args),
                     "attributes": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["complex"].setdefault(kind, []).append(split_args(args))
        else:
            stack[-1]["attributes"][name] = unquote(value)
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise ParseError(f"{path}: no single library group")
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table(group, templates):
    """(axes, values) of a lookup table: axes as [(variable, index)], values as rows."""
    rows = [numbers(row) for row in next(iter(group["complex"].get("values", [])), [])]
    if not rows:
        raise ParseError(f"{group['kind']} table without values")
    template = templates.get(group["args"][0] if group["args"] else "scalar", {})
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        inline = group["complex"].get(f"index_{number}")
        index = numbers(inline[0][0]) if inline else template.get(f"index_{number}")
        axes.append((variable, index))
    return axes, rows


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def table_at_load(group, templates, load):
    """Worst value at the load, over every input transition."""
    axes, rows = table(group, templates)
    if not axes:
        return max(max(row) for row in rows)
    flat = [value for row in rows for value in row]
    if len(axes) == 1:
        variable, index = axes[0]
        return interpolate(index, flat, load) if "capacitance" in variable else max(flat)
    (first, first_index), (second, second_index) = axes
    if "capacitance" in second:
        return max(interpolate(second_index, row, load) for row in rows)
    if "capacitance" in first:
        return max(interpolate(first_index, [row[column] for row in rows], load)
                   for column in range(len(rows[0])))
    return max(flat)


def library_view(path):
    """Pins of the one cell: direction and timing arcs by type and clock."""
    library = read_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            template = dict(group["attributes"])
            for number in (1, 2):
                index = group["complex"].get(f"index_{number}")
                if index:
                    template[f"index_{number}"] = numbers(index[0][0])
            templates[group["args"][0]] = template
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected one")

    pins = {}

    def add_pin(name, group, bus):
        arcs = []
        for timing in (child for child in group["groups"] if child["kind"] == "timing"):
            tables = {child["kind"]: child for child in timing["groups"]}
            arcs.append({"type": timing["attributes"].get("timing_type", "combinational"),
                         "clock": timing["attributes"].get("related_pin"), "tables": tables})
        inherited = bus["attributes"] if bus else {}
        pins[name] = {"direction": group["attributes"].get("direction", inherited.get("direction")), "arcs": arcs,
                      "related": {key: group["attributes"].get(key, inherited.get(key))
                                  for key in ("related_power_pin", "related_ground_pin")}}

    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            add_pin(group["args"][0], group, None)
        elif group["kind"] == "bus":
            members = [child for child in group["groups"] if child["kind"] == "pin"]
            if not members:
                raise ParseError(f"{path}: bus {group['args'][0]} has no bit pins")
            for member in members:
                add_pin(member["args"][0], member, group)
    supplies = {group["args"][0]: {"type": group["attributes"].get("pg_type"),
                                   "voltage": group["attributes"].get("voltage_name")}
                for group in cells[0]["groups"] if group["kind"] == "pg_pin"}
    voltages = {}
    for args in library["complex"].get("voltage_map", []):
        if len(args) != 2:
            raise ParseError(f"{path}: voltage_map ({', '.join(args)}) is not a name and a voltage")
        voltages[args[0]] = float(args[1])
    header = {key: library["attributes"].get(key) for key in ("nom_voltage", "nom_temperature")}
    return {"name": library["args"][0], "cell": cells[0]["args"][0], "header": header,
            "pins": pins, "templates": templates, "supplies": supplies, "voltages": voltages}


def arc_value(view, arc, kinds, load=None):
    values = []
    for kind in kinds:
        if kind in arc["tables"]:
            values.append(table_at_load(arc["tables"][kind], view["templates"], load or 0.0))
    if not values:
        raise ParseError(f"arc {arc['type']} to {arc['clock']} has none of {kinds}")
    return max(values)


def find_arc(view, port, kind, clock):
    pin = view["pins"].get(port)
    if pin is None:
        return None
    return next((arc for arc in pin["arcs"] if arc["type"] == kind and arc["clock"] == clock), None)


def kit_header(path):
    with open(path) as stream:
        text = stream.read(200000)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if not match:
            raise ParseError(f"{path}: no {key}")
        found[key] = match.group(1)
    return found


def kit_supply(path, power):
    """The corner's supply voltage and the Liberty's time and capacitance units."""
    with open(path) as stream:
        text = stream.read(200000)
    mapped = re.search(rf"^\s*voltage_map\s*\(\s*{re.escape(power)}\s*,\s*([-\d.]+)\s*\)", text, re.M)
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)\s*;", text, re.M)
    time = re.search(r'^\s*time_unit\s*:\s*"?(\d*)\s*([a-z]+)"?\s*;', text, re.M | re.I)
    load = re.search(r"^\s*capacitive_load_unit\s*\(\s*(\d+)\s*,\s*([a-z]+)\s*\)", text, re.M | re.I)
    if not (mapped or nominal) or not time or not load:
        raise ParseError(f"{path}: no supply voltage, time_unit or capacitive_load_unit")
    return {"voltage": float((mapped or nominal).group(1)),
            "time": f"{time.group(1) or 1}{time.group(2)}".lower(),
            "capacitance": f"{load.group(1)}{load.group(2)}".lower()}


# ---------------------------------------------------------------- DEF and LEF
ORIENT = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """Die box and every pin's direction, use and shapes in um."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ParseError(f"{path}: no PINS section")
    pins = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ParseError(f"{path}: unreadable pin '{statement[:60]}'")
        if "+ POLYGON" in statement or "+ VIA" in statement:
            raise ParseError(f"{path}: pin {statement.split()[1]} has polygons or vias")
        name = layout_db.plain_name(statement.split()[1])
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        parts = statement.split("+ PORT")[1:] or [statement]
        for part in parts:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", part)
            if not place:
                raise ParseError(f"{path}: pin {name} is not placed")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: (?:SPACING|DESIGNRULEWIDTH|MASK) \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part):
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, min(xs) / scale - box[0], min(ys) / scale - box[1],
                               max(xs) / scale - box[0], max(ys) / scale - box[1]))
        if not shapes:
            raise ParseError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (0.0, 0.0, box[2] - box[0], box[3] - box[1]), pins


def lef_origin(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\b(.*?)^\s*END\s+{re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise ParseError(f"{path}: no MACRO {top}")
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.M)
    return (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if abs(x0 - die[0]) <= SHAPE_TOL:
        return "west"
    if abs(x1 - die[2]) <= SHAPE_TOL:
        return "east"
    if abs(y0 - die[1]) <= SHAPE_TOL:
        return "south"
    if abs(y1 - die[3]) <= SHAPE_TOL:
        return "north"
    return "inside"


def shape_text(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})"


def same_shapes(first, second):
    def key(shapes):
        return sorted((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
                      for layer, x0, y0, x1, y1 in shapes)
    left, right = key(first), key(second)
    return len(left) == len(right) and all(
        a[0] == b[0] and all(abs(p - q) <= SHAPE_TOL for p, q in zip(a[1:], b[1:])) for a, b in zip(left, right))


# ---------------------------------------------------------------- netlist and constraints
def port_declarations(path, top):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ParseError(f"{path}: module {top} not found")
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                            module.group(1), re.M):
        for name in names.split(","):
            name = layout_db.plain_name(name)
            if not msb:
                ports[name] = kind.upper()
                continue
            step = -1 if int(msb) >= int(lsb) else 1
            for index in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{index}]"] = kind.upper()
    if not ports:
        raise ParseError(f"{path}: no port declarations")
    return ports


def session_constraints(path):
    """Clock periods, drivers and the clock of each port's external delay."""
    clocks, ports, drivers = {}, {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)", line)
            period = re.search(r"-period\s+([-\d.]+)", line)
            if not name or not period:
                raise ParseError(f"{path}:{number}: unreadable create_clock")
            clocks[name.group(1)] = float(period.group(1))
        elif words[0] in ("set_driving_cell", "set_input_transition"):
            drivers.append(f"line {number}: {words[0]}")
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^\s}\]]+)\}?\]|\{?([^\s}]+)\}?)", line)
            targets = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*$", line)
            if not clock or not targets:
                raise ParseError(f"{path}:{number}: unreadable {words[0]}")
            direction = "INPUT" if words[0] == "set_input_delay" else "OUTPUT"
            for port in targets.group(1).strip("{}").split():
                ports[layout_db.plain_name(port)] = (direction, clock.group(1) or clock.group(2))
    return clocks, ports, drivers


# ---------------------------------------------------------------- hand-off constraints
SDC_COMMANDS = {
    "current_design", "current_instance", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_groups", "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "group_path",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing",
    "set_driving_cell", "set_drive", "set_input_transition", "set_load", "set_fanout_load",
    "set_port_fanout_number", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_min_capacitance", "set_timing_derate", "set_operating_conditions", "set_wire_load_model",
    "set_wire_load_mode", "set_wire_load_min_block_size", "set_wire_load_selection_group",
    "set_resistance", "set_max_time_borrow", "set_clock_gating_check", "set_data_check",
    "set_ideal_network", "set_ideal_latency", "set_ideal_transition", "set_min_pulse_width",
    "set_max_area", "set_voltage",
}
OBJECT_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
                  "get_lib_pins", "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
FILE_NAME = re.compile(r"\.(sdc|tcl|lib|db|spef|def|lef|v|sv|gz)$")
DECIMAL   = re.compile(r"(?<![\w.])(-?\d+\.\d+)(?![\w.])")


def sdc_statements(path):
    """(line, text) of each command, continued lines joined and blanks collapsed."""
    statements, pending, start = [], "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        text = " ".join((pending + line).split())
        pending = ""
        if text and not text.startswith("#"):
            statements.append((start, text))
    if pending:
        raise ParseError(f"{path}: ends inside a continued line")
    if not statements:
        raise ParseError(f"{path}: no constraints")
    return statements


def outside_braces(text):
    """The text with every braced word removed, so that names are not read as commands;
    None where the braces do not pair up on the line."""
    kept, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                return None
        elif depth == 0:
            kept.append(char)
    return None if depth else "".join(kept)


def standalone_faults(path, statements, units):
    """Anything that reads another file, needs this machine or leaves the units open."""
    faults, declared = [], {}
    for number, text in statements:
        where = f"{path.name}:{number}"
        bare = outside_braces(text)
        if bare is None:
            faults.append(f"{where}: braces open across lines, which no constraint needs")
            continue
        command = bare.split()[0]
        if command not in SDC_COMMANDS:
            faults.append(f"{where}: {command} is not a constraint")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in OBJECT_QUERIES:
                faults.append(f"{where}: [{query}] is not an object query")
        if "$" in bare:
            faults.append(f"{where}: substitutes a variable")
        for word in re.split(r"[\s\[\]\"]+", bare):
            if word.startswith(("/", "~", "./", "../")) or FILE_NAME.search(word):
                faults.append(f"{where}: names the path {word}")
        for word in " ".join(re.findall(r"\{([^{}]*)\}", text)).split():
            if word.startswith(("/", "~")):
                faults.append(f"{where}: names the path {word}")
        if command == "set_units":
            words = text.split()
            declared.update({key[1:]: value.lower() for key, value in zip(words[1::2], words[2::2])})
    for quantity in ("time", "capacitance"):
        value = declared.get(quantity)
        if value is None:
            faults.append(f"{path.name}: set_units gives no {quantity} unit")
        elif ("1" + value if not value[0].isdigit() else value) != units[quantity]:
            faults.append(f"{path.name}: {quantity} in {value}, the kit Liberty's unit is {units[quantity]}")
    return faults


def canonical(statements):
    """Each constraint once, numbers to 0.001 of the file's unit. Units and
    commands other than constraints are left to the stand-alone item."""
    found = {}
    for number, text in statements:
        if text.split()[0] == "set_units" or text.split()[0] not in SDC_COMMANDS:
            continue
        found.setdefault(DECIMAL.sub(lambda match: f"{float(match.group(1)):.3f}", text), number)
    return found


def statement_target(text):
    ports = re.findall(r"\[get_ports \{([^}]*)\}\]", text)
    return f"{text.split()[0]} {ports[-1]}" if ports else text[:60]


def port_settings(statements):
    """Per port: delays as {(direction, clock, bound): value}, driving cell and load."""
    delays, drivers, loads = {}, {}, {}
    for number, text in statements:
        command = text.split()[0]
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]\s*$", text)
        if command not in ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load"):
            continue
        if not ports:
            raise ParseError(f"line {number}: {command} without a port at its end")
        port = layout_db.plain_name(ports[0])
        if command in ("set_input_delay", "set_output_delay"):
            value = re.match(r"\S+ (-?[\d.]+) ", text)
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", text)
            bounds = [bound for bound in ("min", "max") if f" -{bound} " in text] or ["min", "max"]
            if not value or not clock:
                raise ParseError(f"line {number}: unreadable {command}")
            direction = "INPUT" if command == "set_input_delay" else "OUTPUT"
            for bound in bounds:
                delays.setdefault(port, {})[(direction, clock.group(1), bound)] = float(value.group(1))
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", text)
            if not cell:
                raise ParseError(f"line {number}: set_driving_cell without -lib_cell")
            drivers[port] = cell.group(1).strip("{}")
        else:
            load = re.search(r"(-?[\d.]+) \[get_ports", text)
            if not load:
                raise ParseError(f"line {number}: unreadable set_load")
            loads[port] = float(load.group(1))
    return delays, drivers, loads


def clock_settings(statements):
    clocks = {}
    for number, text in statements:
        command = text.split()[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", text)
            period = re.search(r"-period (-?[\d.]+)", text)
            if not name or not period:
                raise ParseError(f"line {number}: unreadable create_clock")
            clocks.setdefault(name.group(1).strip("{}"), {})["period"] = float(period.group(1))
        elif command == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty -(setup|hold) (-?[\d.]+) \{?([^\s}]+)\}?$", text)
            if not match:
                raise ParseError(f"line {number}: unreadable set_clock_uncertainty")
            clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
    return clocks


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ParseError(f"{path}:{number}: expected corner, side, scope and slack")
        figures[tuple(fields[:3])] = None if fields[3] == "none" else float(fields[3])
    if not figures:
        raise ParseError(f"{path}: no figures")
    return figures


def config_entries(path):
    """[[timing.clock]], [[timing.port]] and [[inserted]] entries, included file first."""
    settings = tomllib.loads(Path(path).read_text())
    clocks, ports, inserted = [], [], []
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_clocks, more_ports, more_inserted = config_entries(Path(name))
        clocks += more_clocks
        ports += more_ports
        inserted += more_inserted
    clocks += settings.get("timing", {}).get("clock", [])
    ports += settings.get("timing", {}).get("port", [])
    inserted += settings.get("inserted", [])
    return clocks, ports, inserted


def budgets_in_ns(clocks, ports):
    """Port budgets given as a share of the period, in ns of the first named
    clock of each mode, which is the core clock that the shares follow."""
    converted = []
    for entry in ports:
        entry = dict(entry)
        for share, bound in (("input_pct", "input_ns"), ("output_pct", "output_ns")):
            if share not in entry:
                continue
            modes = entry.get("modes")
            clock = next((clock for clock in clocks if clock["name"] != "*"
                          and (modes is None or set(modes) & set(clock.get("modes", modes)))), None)
            if clock is None:
                raise ParseError(f"no clock for the share of {entry['name']}")
            entry[bound] = [clock["period_ns"] * value / 100 for value in entry.pop(share)]
        converted.append(entry)
    return converted


def name_matches(pattern, name):
    if not any(char in pattern for char in "*?"):
        return pattern == name
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def entry_for(entries, name, mode, key=None):
    chosen = [entry for entry in entries
              if mode in entry.get("modes", [mode]) and (key is None or key in entry)]
    exact = [entry for entry in chosen if entry["name"] == name]
    return next(iter(exact), None) or next((entry for entry in chosen if name_matches(entry["name"], name)), None)


# ---------------------------------------------------------------- checks
def check_files(report, handoff, top, extraction):
    expected = [handoff / "gds" / f"{top}.gds", handoff / "lef" / f"{top}.lef",
                handoff / "netlist" / f"{top}.v"]
    expected += [handoff / "sdc" / f"{top}_{mode}.sdc" for mode in MODES]
    expected += [handoff / "lib" / f"{top}_{corner}.lib" for corner in CORNERS]
    spefs = [handoff / "spef" / f"{top}_{corner}.spef" for corner in CORNERS]
    missing = [str(path.relative_to(handoff)) for path in expected + spefs
               if not path.is_file() or path.stat().st_size == 0]
    report.add("files", not missing, f"{len(expected) + len(spefs) - len(missing)} of {len(expected) + len(spefs)}",
               f"missing: {', '.join(missing)}" if missing else "GDS, LEF, netlist, SDC of both modes, "
               "Liberty and SPEF of each corner")
    if missing:
        raise ParseError("views missing, nothing further is judged")

    digest = hashlib.sha256(Path(extraction).read_bytes()).hexdigest()
    differ = [path.name for path in spefs if hashlib.sha256(path.read_bytes()).hexdigest() != digest]
    design = []
    for path in spefs:
        with open(path, errors="replace") as stream:
            if not re.search(rf'^\*DESIGN\s+"{re.escape(top)}"', stream.read(2000), re.M):
                design.append(path.name)
    report.add("spef", not differ and not design, f"{len(spefs) - len(differ)} of {len(spefs)} equal",
               "; ".join([f"{name} differs from the extraction" for name in differ] +
                         [f"{name} names another design" for name in design])
               or "each corner's file is the extraction with the kit's one set of rules")


def check_ports(report, ports, supplies, lef_pins, views, handoff_ports):
    faults = []
    for name, direction in ports.items():
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"{name} not in the LEF")
        elif pin["direction"] != direction:
            faults.append(f"{name} {pin['direction']} in the LEF")
        for corner, view in views.items():
            found = view["pins"].get(name)
            if found is None:
                faults.append(f"{name} not in the {corner} Liberty")
            elif (found["direction"] or "").upper() != direction:
                faults.append(f"{name} {found['direction']} in the {corner} Liberty")
        if handoff_ports.get(name) != direction:
            faults.append(f"{name} {handoff_ports.get(name, 'missing')} in the hand-off netlist")
    extra = [f"{name} in the LEF only" for name in lef_pins if name not in ports and name not in supplies]
    for corner, view in views.items():
        extra += [f"{name} in the {corner} Liberty only" for name in view["pins"]
                  if name not in ports and name not in supplies]
    extra += [f"{name} in the hand-off netlist only" for name in handoff_ports if name not in ports]
    report.add("ports", not faults and not extra, f"{len(ports)} ports",
               "; ".join((faults + extra)[:6]) or
               f"each in the LEF, the {', '.join(views)} Liberty and the netlist with its direction")


def check_outline(report, lef_size, die):
    width, height = die[2] - die[0], die[3] - die[1]
    ok = abs(lef_size[0] - width) <= SHAPE_TOL and abs(lef_size[1] - height) <= SHAPE_TOL
    report.add("outline", ok, f"{lef_size[0]:.3f} x {lef_size[1]:.3f}", f"DIEAREA {width:.3f} x {height:.3f} um")


def check_pin_shapes(report, pins, lef_pins, origin, die):
    faults, edges = [], {}
    for name, pin in sorted(pins.items()):
        lef = lef_pins.get(name)
        if lef is None:
            faults.append(f"{name} has no LEF pin")
            continue
        lef_shapes = [(layer, x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])
                      for layer, x0, y0, x1, y1 in lef["rects"]]
        if pin["use"] in ("POWER", "GROUND"):
            if (lef["use"] or "SIGNAL") != pin["use"] or not same_shapes(lef_shapes, pin["shapes"]):
                faults.append(f"{name}: LEF {lef['use']} with {len(lef_shapes)} shapes, "
                              f"DEF {pin['use']} with {len(pin['shapes'])}")
            continue
        routed = {(shape[0], edge_of(shape, die)) for shape in pin["shapes"]}
        abstract = {(shape[0], edge_of(shape, die)) for shape in lef_shapes}
        for layer, edge in routed:
            edges[edge] = edges.get(edge, 0) + 1
        if routed != abstract or not same_shapes(lef_shapes, pin["shapes"]):
            faults.append(f"{name}: LEF {', '.join(shape_text(shape) for shape in lef_shapes[:2])} "
                          f"against DEF {', '.join(shape_text(shape) for shape in pin['shapes'][:2])}")
    signal = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    figure = " ".join(f"{edge[0].upper()} {count}" for edge, count in sorted(edges.items()))
    report.add("pins", not faults, figure or "none",
               "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
               if faults else f"{signal} signal pins and {len(pins) - signal} supplies: "
               "each LEF shape on the layer, edge and place of the routed pin")


def check_sessions(report, sessions, config_clocks):
    faults = []
    for corner, (clocks, ports, drivers) in sessions.items():
        faults += [f"{corner} {driver}" for driver in drivers]
        for entry in config_clocks:
            if FUNCTIONAL_MODE not in entry.get("modes", [FUNCTIONAL_MODE]) or entry["name"] == "*":
                continue
            period = clocks.get(entry["name"])
            if period is None or abs(period - 1000 * entry["period_ns"]) > 0.01:
                faults.append(f"{corner} {entry['name']} period {period}, expected {1000 * entry['period_ns']:.0f}")
        if not ports:
            faults.append(f"{corner} times no port")
    report.add("sessions", not faults, f"{len(sessions)} sessions",
               "; ".join(faults[:4]) or "each view from the functional constraints of its own session, "
               "with no driving cell or input transition")


def listed(faults, shown=4):
    return "; ".join(faults[:shown]) + (f" and {len(faults) - shown} more" if len(faults) > shown else "")


def compare_statements(mine, theirs, label):
    ours, other = canonical(mine), canonical(theirs)
    faults = []
    for side, missing in (("only in the hand-off file", set(ours) - set(other)),
                          (f"only in {label}", set(other) - set(ours))):
        if missing:
            targets = sorted(statement_target(text) for text in missing)
            faults.append(f"{len(missing)} {side} ({', '.join(targets[:3])})")
    return faults


def check_standalone(report, mode, path, statements, units):
    faults = standalone_faults(path, statements, units)
    report.add(f"sdc.{mode}.standalone", not faults, f"{len(statements)} commands",
               listed(faults) or f"constraint commands only, no file, variable or path of this machine, "
               f"units as the kit Liberty's ({units['time']}, {units['capacitance']})")


CASE_ON = re.compile(r"set_case_analysis ([01]) \[(get_ports|get_pins) \{([^}]*)\}\]$")


def moved_constants(statements, session):
    """The statements of each side less the case analysis that the writing
    session moves from a port to the pins of its buffer tree, so that no clock
    gate input is held (OpenSTA passes no rising edge through such a gate),
    and the count of ports and pins moved. That the move keeps every other
    constant is judged from the figures read back."""
    ours, theirs = canonical(statements), canonical(session)
    only_ours = {text for text in ours if text not in theirs}
    only_theirs = {text for text in theirs if text not in ours}
    pins = [text for text in only_ours if (match := CASE_ON.match(text)) and match.group(2) == "get_pins"]
    ports = [text for text in only_theirs if (match := CASE_ON.match(text)) and match.group(2) == "get_ports"]
    if not pins or not ports:
        return statements, session, 0, 0
    moved = set(pins) | set(ports)
    kept = [(number, text) for number, text in statements if text not in moved]
    kept_session = [(number, text) for number, text in session if text not in moved]
    count = sum(len(CASE_ON.match(text).group(3).split()) for text in pins)
    return kept, kept_session, len(ports), count


def check_signoff_constraints(report, mode, statements, session, ports, config_clocks, config_ports):
    kept, kept_session, moved_ports, moved_pins = moved_constants(statements, session)
    faults = compare_statements(kept, kept_session, "the session's constraints")

    clocks = clock_settings(statements)
    if not clocks:
        faults.append("no clock")
    for name, clock in sorted(clocks.items()):
        entry = entry_for(config_clocks, name, mode)
        if entry is None:
            faults.append(f"{name} has no {mode} entry in the sign-off configuration")
            continue
        least_hold, least_setup = (1000 * value for value in entry["uncertainty_ns"])
        if clock.get("period", float("inf")) > 1000 * entry["period_ns"] + 0.001:
            faults.append(f"{name} period {clock.get('period')}, the specification's {1000 * entry['period_ns']:g}")
        if clock.get("setup", 0.0) < least_setup - 0.001 or clock.get("hold", 0.0) < least_hold - 0.001:
            faults.append(f"{name} uncertainty {clock.get('setup')} and {clock.get('hold')}, "
                          f"at least {least_setup:g} and {least_hold:g}")

    delays, drivers, loads = port_settings(statements)
    for port, direction in sorted(ports.items()):
        if direction == "INPUT":
            entry = entry_for(config_ports, port, mode, "driver")
            if port not in drivers:
                faults.append(f"{port} has no driving cell")
            elif entry and drivers[port] != entry["driver"]:
                faults.append(f"{port} driven by {drivers[port]}, sign-off's {entry['driver']}")
        else:
            entry = entry_for(config_ports, port, mode, "load_ff")
            if port not in loads:
                faults.append(f"{port} has no load")
            elif entry and abs(loads[port] - entry["load_ff"]) > 0.001:
                faults.append(f"{port} load {loads[port]:g}, sign-off's {entry['load_ff']:g}")
    for port, settings in sorted(delays.items()):
        for (direction, clock, bound), value in sorted(settings.items()):
            key = "input_ns" if direction == "INPUT" else "output_ns"
            entry = entry_for(config_ports, port, mode, key)
            if clock not in clocks:
                faults.append(f"{port} delayed from {clock}, which is no clock")
            if entry is None:
                continue
            least, most = (1000 * value for value in entry[key])
            if (bound == "min" and value > least + 0.001) or (bound == "max" and value < most - 0.001):
                faults.append(f"{port} {key[:-3]} -{bound} {value:g}, the specification's {least:g} to {most:g}")
    count = sum(len(settings) for settings in delays.values())
    moved = (f"; the constant of {moved_ports} port held on {moved_pins} pins of its buffer tree instead, "
             f"clock gate inputs left free" if moved_ports else "")
    report.add(f"sdc.{mode}.signoff", not faults, f"{count} port delays",
               listed(faults) or f"{len(clocks)} clocks and every constraint as a session read {mode}.sdc "
               f"the way sign-off does; periods, uncertainty, port budgets, drivers and loads as specified"
               f"{moved}")


def check_readback(report, mode, statements, readback, figures, reread):
    faults = compare_statements(statements, readback, "the file read back")
    for key, value in sorted(figures.items()):
        other = reread.get(key, "missing")
        if other == "missing" or (value is None) != (other is None) or \
                (value is not None and abs(value - other) > 0.01):
            what = "slack" if key[1] in ("max", "min") else "count"
            unit = " ps" if key[1] in ("max", "min") else ""
            faults.append(f"{' '.join(key)} {what} {value}{unit}, read back {other}")
    faults += [f"{' '.join(key)} only read back" for key in sorted(set(reread) - set(figures))]
    worst = {side: min((value for (corner, kind, scope), value in figures.items()
                        if kind == side and value is not None), default=float("nan")) for side in ("max", "min")}
    corners = {key[0] for key in figures if key[1] in ("max", "min")}
    report.add(f"sdc.{mode}.readback", not faults, f"{worst['max']:+.1f} / {worst['min']:+.1f} ps",
               listed(faults) or f"a fresh session read the file alone: the same constraints, the same "
               f"worst setup and hold slack, in and out, at {len(corners)} corners, and the same "
               f"constants on every cell other than buffers, inverters and clock gates")


def check_clocked(report, mode, reread):
    """Every register clocked when the file is read alone in OpenSTA."""
    values = {}
    for scope in ("registers", "unclocked", "gate_inputs_held"):
        value = reread.get(("all", "clock", scope))
        if value is None:
            raise ParseError(f"the {mode} file read back gives no count of {scope.replace('_', ' ')}")
        values[scope] = int(value)
    faults = []
    if values["registers"] <= 0:
        faults.append("no register found")
    if values["unclocked"]:
        faults.append(f"{values['unclocked']} of {values['registers']} registers unclocked")
    if values["gate_inputs_held"]:
        faults.append(f"{values['gate_inputs_held']} clock gate inputs held constant")
    report.add(f"sdc.{mode}.clocked", not faults, f"{values['unclocked']} of {values['registers']} unclocked",
               listed(faults) or f"read alone in OpenSTA, the file clocks every one of {values['registers']} "
               f"registers and holds no clock gate input constant")


def check_supplies(report, corner, view, supplies, kit):
    faults = []
    powers = [name for name, use in supplies.items() if use == "POWER"]
    grounds = [name for name, use in supplies.items() if use == "GROUND"]
    for name, use in sorted(supplies.items()):
        expected = "primary_power" if use == "POWER" else "primary_ground"
        voltage = kit["voltage"] if use == "POWER" else 0.0
        pg_pin = view["supplies"].get(name)
        if name in view["pins"]:
            faults.append(f"{name} is a plain pin")
        if pg_pin is None:
            faults.append(f"{name} has no pg_pin")
            continue
        if pg_pin["type"] != expected:
            faults.append(f"{name} pg_type {pg_pin['type']}, expected {expected}")
        mapped = view["voltages"].get(pg_pin["voltage"])
        if mapped is None or abs(mapped - voltage) > 1e-6:
            faults.append(f"{name} at {mapped} V by voltage_map, the kit's {corner} corner at {voltage:g} V")
    faults += [f"pg_pin {name} is no supply of the routed block" for name in view["supplies"] if name not in supplies]
    unrelated = [name for name, pin in sorted(view["pins"].items()) if name not in supplies and
                 (pin["related"]["related_power_pin"] not in powers or
                  pin["related"]["related_ground_pin"] not in grounds)]
    if unrelated:
        faults.append(f"{len(unrelated)} pins without related_power_pin and related_ground_pin "
                      f"({', '.join(unrelated[:3])})")
    related = sum(1 for name in view["pins"] if name not in supplies) - len(unrelated)
    report.add(f"supplies.{corner}", not faults, f"{len(view['supplies'])} pg_pins, {related} pins",
               listed(faults) or f"{', '.join(powers)} at {kit['voltage']:g} V and {', '.join(grounds)} as "
               f"primary supplies, and every signal pin related to both")


def check_arcs(report, corner, view, clocked, unread):
    faults, counted = [], {"INPUT": 0, "OUTPUT": 0}
    for port, (direction, clock) in sorted(clocked.items()):
        if direction == "INPUT" and port in unread:
            continue
        kind = "setup_rising" if direction == "INPUT" else "rising_edge"
        if find_arc(view, port, kind, clock) is None:
            faults.append(f"{port} has no {kind} arc to {clock}")
        else:
            counted[direction] += 1
    report.add(f"arcs.{corner}", not faults, f"{counted['INPUT']} in, {counted['OUTPUT']} out",
               "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
               if faults else f"setup and clock-to-output arcs to each port's clock, "
               f"{len(unread)} unread inputs without ({', '.join(sorted(unread)[:5])})")


def check_corners(report, views, kits, clocked, load):
    worst, faults = {}, []
    outputs = [(port, clock) for port, (direction, clock) in clocked.items() if direction == "OUTPUT"]
    for corner, view in views.items():
        for key, value in kits[corner].items():
            if view["header"].get(key) is None or abs(float(view["header"][key]) - float(value)) > 1e-6:
                faults.append(f"{corner} {key} {view['header'].get(key)}, the kit's {value}")
        arcs = [find_arc(view, port, "rising_edge", clock) for port, clock in outputs]
        worst[corner] = max(arc_value(view, arc, ("cell_rise", "cell_fall"), load) for arc in arcs if arc)
    ordered = all(worst[slow] > worst[fast] for slow, fast in zip(CORNERS, CORNERS[1:]))
    if not ordered:
        faults.append("clock-to-output does not fall from SS to FF, so a view took another corner's delays")
    report.add("corners", not faults, ", ".join(f"{corner} {value:.1f}" for corner, value in worst.items()),
               "; ".join(faults) or f"worst clock-to-output (ps) at {load:g} fF, and the kit's voltage and "
               "temperature in each view")


# The parent clocks its port registers between the view's earliest and latest
# insertion delay after the clock pin, so an input is judged with the latest
# and an output with the earliest. Scan ports carry data only in shift mode
# and are judged against its period and budget.
#   setup + latest insertion + budget + uncertainty <= period
#   clock-to-output at the port's load - earliest insertion + budget + uncertainty <= period
def check_budgets(report, view, clocked, unread, config_clocks, config_ports, inserted):
    scan_patterns = [pattern for entry in inserted for pattern in entry.get("ports", [])]
    latency = {}
    groups = {}
    for port, (direction, clock) in sorted(clocked.items()):
        if direction == "INPUT" and port in unread:
            continue
        scan = next((pattern for pattern in scan_patterns if name_matches(pattern, port)), None)
        mode = SHIFT_MODE if scan else FUNCTIONAL_MODE
        bound = "input_ns" if direction == "INPUT" else "output_ns"
        entry = entry_for(config_ports, port, mode, bound)
        clock_entry = entry_for(config_clocks, clock, mode)
        if entry is None or clock_entry is None:
            raise ParseError(f"no {mode} budget or clock for {port}")
        stem = (scan or entry["name"]).split("_")[0]
        key = f"budget.{stem}_{'in' if direction == 'INPUT' else 'out'}"

        if clock not in latency:
            early = find_arc(view, clock, "min_clock_tree_path", None)
            late = find_arc(view, clock, "max_clock_tree_path", None)
            if early is None or late is None:
                raise ParseError(f"{BUDGET_CORNER} Liberty gives no insertion delay for {clock}")
            latency[clock] = (arc_value(view, early, ("cell_rise",)), arc_value(view, late, ("cell_rise",)))
        early, late = latency[clock]

        budget = 1000 * entry[bound][1]
        period = 1000 * clock_entry["period_ns"]
        uncertainty = 1000 * clock_entry["uncertainty_ns"][1]
        if direction == "INPUT":
            arc = find_arc(view, port, "setup_rising", clock)
            if arc is None:
                continue
            value = arc_value(view, arc, ("rise_constraint", "fall_constraint"))
            used = value + late + budget + uncertainty
            formula = f"setup {value:.1f} + insertion {late:.1f}"
            unbalanced = period - (value + budget + uncertainty)
        else:
            arc = find_arc(view, port, "rising_edge", clock)
            if arc is None:
                continue
            load = entry.get("load_ff", 0.0)
            value = arc_value(view, arc, ("cell_rise", "cell_fall"), load)
            used = value - early + budget + uncertainty
            formula = f"clock to output {value:.1f} at {load:g} fF - insertion {early:.1f}"
            unbalanced = period - (value + budget + uncertainty)
        margin = period - used
        record = groups.setdefault(key, {"count": 0, "worst": None})
        record["count"] += 1
        if record["worst"] is None or margin < record["worst"][0]:
            record["worst"] = (margin, f"{port}: {formula} + budget {budget:.0f} + uncertainty "
                                       f"{uncertainty:.0f} <= {period:.0f} ({mode}); "
                                       f"unbalanced parent {unbalanced:.1f}")

    expected = {f"budget.{entry['name'].split('_')[0]}_{'in' if bound == 'input_ns' else 'out'}"
                for entry in config_ports for bound in ("input_ns", "output_ns")
                if bound in entry and entry["name"] != "*" and FUNCTIONAL_MODE in entry.get("modes", [])}
    for key in sorted(expected - set(groups)):
        report.add(key, False, "no port", "no clocked port of this group has an arc")
    for key, record in groups.items():
        margin, detail = record["worst"]
        count = record["count"]
        report.add(key, margin >= 0, f"margin {margin:.1f} ps", f"{count} port{'s' if count > 1 else ''}, worst {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--session", required=True, type=Path,
                        help="folder of session_CORNER.sdc, and session_MODE and readback_MODE .sdc and .tsv")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the routed block")
    parser.add_argument("--extraction", required=True, type=Path, help="SPEF of the routed block")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration")
    parser.add_argument("--kit-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--top", default="piautos_cce")
    options = parser.parse_args()

    def body(report):
        top, handoff = options.top, options.handoff
        check_files(report, handoff, top, options.extraction)

        lef = layout_db.read_lef(layout_db.kit_lef_files())
        netlist = layout_db.read_verilog(options.netlist, top, lef)
        ports = {name: port["direction"] for name, port in netlist.ports.items()}
        unread = {name for name, port in netlist.ports.items()
                  if port["direction"] == "INPUT" and not netlist.loads.get(netlist.resolve(port["net"]))}

        die, pins = def_pins(options.def_file)
        supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        routed_ports = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
        if routed_ports != ports:
            differ = sorted(set(routed_ports.items()) ^ set(ports.items()))
            raise ParseError(f"the DEF and the final netlist disagree on ports: {differ[:4]}")

        abstract = layout_db.read_lef([handoff / "lef" / f"{top}.lef"]).get(top)
        if abstract is None or abstract["size"] is None:
            raise ParseError(f"the LEF has no sized MACRO {top}")
        views = {corner: library_view(handoff / "lib" / f"{top}_{corner}.lib") for corner in CORNERS}
        handoff_ports = port_declarations(handoff / "netlist" / f"{top}.v", top)

        check_ports(report, ports, supplies, abstract["pins"], views, handoff_ports)
        check_outline(report, abstract["size"], die)
        check_pin_shapes(report, pins, abstract["pins"], lef_origin(handoff / "lef" / f"{top}.lef", top), die)

        sessions = {}
        for corner in CORNERS:
            path = options.session / f"session_{corner}.sdc"
            if not path.is_file():
                raise ParseError(f"no constraints of the {corner} session ({path})")
            sessions[corner] = session_constraints(path)
        config_clocks, config_ports, inserted = config_entries(options.config)
        config_ports = budgets_in_ns(config_clocks, config_ports)
        check_sessions(report, sessions, config_clocks)

        for corner in CORNERS:
            check_arcs(report, corner, views[corner], sessions[corner][1], unread)

        power = next((name for name, use in supplies.items() if use == "POWER"), None)
        if power is None:
            raise ParseError("the routed DEF has no power pin")
        kits, kit_supplies = {}, {}
        for item in options.kit_lib:
            corner, _, path = item.partition("=")
            kits[corner] = kit_header(path)
            kit_supplies[corner] = kit_supply(path, power)
        if set(kits) != set(CORNERS):
            raise ParseError(f"--kit-lib gives {sorted(kits)}, expected {list(CORNERS)}")

        for mode in MODES:
            try:
                handed = handoff / "sdc" / f"{top}_{mode}.sdc"
                statements = sdc_statements(handed)
                check_standalone(report, mode, handed, statements, kit_supplies[BUDGET_CORNER])
                check_signoff_constraints(report, mode, statements,
                                          sdc_statements(options.session / f"session_{mode}.sdc"),
                                          ports, config_clocks, config_ports)
                check_readback(report, mode, statements, sdc_statements(options.session / f"readback_{mode}.sdc"),
                               read_figures(options.session / f"session_{mode}.tsv"),
                               read_figures(options.session / f"readback_{mode}.tsv"))
                check_clocked(report, mode, read_figures(options.session / f"readback_{mode}.tsv"))
            except (OSError, ParseError) as error:
                report.error(f"sdc.{mode}", f"{type(error).__name__}: {error}")

        for corner in CORNERS:
            check_supplies(report, corner, views[corner], supplies, kit_supplies[corner])
        load = max(entry.get("load_ff", 0.0) for entry in config_ports if "output_ns" in entry)
        check_corners(report, views, kits, sessions[BUDGET_CORNER][1], load)
        check_budgets(report, views[BUDGET_CORNER], sessions[BUDGET_CORNER][1], unread,
                      config_clocks, config_ports, inserted)

    check_report.run(check_report.Report("views"), body)


if __name__ == "__main__":
    main()
