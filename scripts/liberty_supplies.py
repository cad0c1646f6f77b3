#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_supplies.py: supply pins of a block timing view
# ----------------------------------------------------------------------------
# Run: liberty_supplies.py VIEW OUT --kit-lib KIT [--power VDD] [--ground VSS]

import argparse
import re
import sys
from pathlib import Path


class ParseError(Exception):
    pass


# ---------------------------------------------------------------- reading
# A simple or complex attribute may end at the line's end instead of a
# semicolon, as the timer's own reader allows. The timing model writer
# leaves out the one after the cell's area, which is added here.
QUOTED  = r'"(?:[^"\\\n]|\\.)*"'
ARGS    = rf'\(((?:{QUOTED}|[^()"])*)\)'
SKIP    = re.compile(r"(?:\s|\\\n|/\*.*?\*/)*", re.S)
CLOSE   = re.compile(r"\}[ \t]*;?")
GROUP   = re.compile(rf"([A-Za-z_][\w.]*)[ \t]*{ARGS}[ \t]*\{{")
COMPLEX = re.compile(rf"([A-Za-z_][\w.]*)[ \t]*{ARGS}[ \t]*(;?)(?=[ \t]*(?:;|\n|$))")
SIMPLE  = re.compile(rf"([A-Za-z_][\w.]*)[ \t]*:[ \t]*({QUOTED}|[^;{{}}\"\n]*?)[ \t]*(;?)(?=[ \t]*(?:\n|$))")


def parse(text, path):
    """The library group as a tree whose items keep their place in the text."""
    root = {"type": "group", "kind": None, "args": "", "items": [], "start": 0, "end": len(text)}
    stack = [root]
    position = 0
    while True:
        position = SKIP.match(text, position).end()
        if position >= len(text):
            break
        line = text.count("\n", 0, position) + 1
        if match := CLOSE.match(text, position):
            if len(stack) == 1:
                raise ParseError(f"{path}:{line}: closing brace without a group")
            stack.pop()["end"] = match.end()
        elif match := GROUP.match(text, position):
            group = {"type": "group", "kind": match.group(1), "args": match.group(2).strip(), "items": [],
                     "start": position, "open": match.end(), "line": line}
            stack[-1]["items"].append(group)
            stack.append(group)
        elif match := COMPLEX.match(text, position):
            stack[-1]["items"].append({"type": "complex", "name": match.group(1), "args": match.group(2).strip(),
                                       "start": position, "end": match.end(), "closed": bool(match.group(3)),
                                       "bare_end": match.end(2) + 1})
        elif match := SIMPLE.match(text, position):
            stack[-1]["items"].append({"type": "simple", "name": match.group(1), "value": match.group(2),
                                       "start": position, "end": match.end(), "closed": bool(match.group(3)),
                                       "bare_end": match.end(2)})
        else:
            raise ParseError(f"{path}:{line}: unreadable Liberty: {text[position:position + 60].splitlines()[0]!r}")
        position = match.end()
    if len(stack) != 1:
        raise ParseError(f"{path}: group {stack[-1]['kind']} of line {stack[-1]['line']} is never closed")
    libraries = [item for item in root["items"] if item["type"] == "group" and item["kind"] == "library"]
    if len(root["items"]) != 1 or len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group and nothing beside it")
    return libraries[0]


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def groups(parent, kind):
    return [item for item in parent["items"] if item["type"] == "group" and item["kind"] == kind]


def attribute(parent, name):
    return next((item for item in parent["items"] if item["type"] == "simple" and item["name"] == name), None)


def value(parent, name):
    item = attribute(parent, name)
    return unquote(item["value"]) if item else None


def indent_at(text, position):
    start = text.rfind("\n", 0, position) + 1
    return re.match(r"[ \t]*", text[start:]).group(0)


# ---------------------------------------------------------------- kit voltage
def kit_voltages(path, power, ground):
    """Voltage of each supply at the kit Liberty's corner."""
    with open(path, errors="replace") as stream:
        text = stream.read(400000)
    mapped = dict(re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)", text, re.M))
    nominal = re.search(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
    if power not in mapped and not nominal:
        raise ParseError(f"{path}: neither voltage_map ({power}, ...) nor nom_voltage")
    return {power: mapped.get(power, nominal.group(1) if nominal else None), ground: mapped.get(ground, "0")}


# ---------------------------------------------------------------- supplies
def supply_edits(text, library, voltages, power, ground):
    """(position, length removed, text inserted) for every change of the view."""
    edits = []

    def walk(node):
        for item in node["items"]:
            if item["type"] == "group":
                walk(item)
            elif not item["closed"]:
                edits.append((item["bare_end"], 0, ";"))
    walk(library)

    cells = groups(library, "cell")
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells in the view, expected one")
    cell = cells[0]
    if any(item["name"] == "voltage_map" for item in library["items"] if item["type"] == "complex"):
        raise ParseError("the view already has a voltage_map")
    if groups(cell, "pg_pin"):
        raise ParseError("the view already has pg_pin groups")

    # voltage map after the operating point
    written = attribute(library, "nom_voltage")
    if written is None or abs(float(unquote(written["value"])) - float(voltages[power])) > 1e-6:
        raise ParseError(f"view written at nom_voltage {written and written['value']}, "
                         f"the kit's corner is at {voltages[power]} V")
    indent = indent_at(text, written["start"])
    lines = "".join(f"\n{indent}voltage_map ({name}, {voltages[name]});" for name in (power, ground))
    edits.append((written["end"], 0, lines))

    # supply pins
    supplies = {power: "primary_power", ground: "primary_ground"}
    for name, kind in supplies.items():
        found = [item for item in groups(cell, "pin") if unquote(item["args"]) == name]
        if len(found) != 1:
            raise ParseError(f"{len(found)} pins named {name} in the cell, expected one")
        pin = found[0]
        if groups(pin, "timing") or value(pin, "direction") != "input":
            raise ParseError(f"supply pin {name} has timing or is not an input")
        outer = indent_at(text, pin["start"])
        inner = indent_at(text, pin["items"][0]["start"]) if pin["items"] else outer + "  "
        replacement = (f'pg_pin("{name}") {{\n{inner}voltage_name : "{name}";\n'
                       f"{inner}pg_type : {kind};\n{outer}}}")
        edits.append((pin["start"], pin["end"] - pin["start"], replacement))

    # signal pins
    count = 0

    def relate(pin):
        present = {key: value(pin, key) for key in ("related_power_pin", "related_ground_pin")}
        if any(present.values()):
            raise ParseError(f"pin {unquote(pin['args'])} already has {present}")
        direction = attribute(pin, "direction")
        if direction is not None:
            at, indent = direction["end"], indent_at(text, direction["start"])
        elif pin["items"]:
            at, indent = pin["open"], indent_at(text, pin["items"][0]["start"])
        else:
            raise ParseError(f"pin {unquote(pin['args'])} is empty")
        edits.append((at, 0, f'\n{indent}related_power_pin : "{power}";\n{indent}related_ground_pin : "{ground}";'))

    for item in cell["items"]:
        if item["type"] != "group":
            continue
        if item["kind"] == "pin" and unquote(item["args"]) not in supplies:
            relate(item)
            count += 1
        elif item["kind"] == "bus":
            members = groups(item, "pin")
            if not members:
                raise ParseError(f"bus {unquote(item['args'])} has no bit pins")
            relate(item)
            for member in members:
                relate(member)
            count += len(members)
    return edits, count


def apply(text, edits):
    """The text with every edit made; edits at one place keep their order."""
    edits = sorted(edits, key=lambda edit: edit[0])
    for (first, removed, _), (second, _, _) in zip(edits, edits[1:]):
        if first + removed > second:
            raise ParseError("two changes of the view overlap")
    for position, removed, inserted in reversed(edits):
        text = text[:position] + inserted + text[position + removed:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", type=Path, help="Liberty written by the timing model writer")
    parser.add_argument("out", type=Path)
    parser.add_argument("--kit-lib", required=True, type=Path, help="kit Liberty of the same corner")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    options = parser.parse_args()

    try:
        text = options.view.read_text()
        library = parse(text, options.view)
        voltages = kit_voltages(options.kit_lib, options.power, options.ground)
        edits, count = supply_edits(text, library, voltages, options.power, options.ground)
        text = apply(text, edits)
        parse(text, options.out)
    except (OSError, ValueError, ParseError) as error:
        sys.exit(f"liberty_supplies: {error}")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    print(f"liberty_supplies: {options.out.name}: {options.power} {voltages[options.power]} V, "
          f"{options.ground} {voltages[options.ground]} V, {count} signal pins related to both")


if __name__ == "__main__":
    main()
