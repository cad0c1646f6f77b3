#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py: parent grid feed points on the M9 straps
# ----------------------------------------------------------------------------

import argparse
import math
import re
from pathlib import Path

# ---------------------------------------------------------------- settings
FEED_PITCH = 40.0             # um, longest step between feed points on a strap
LAYER      = "M9"
NETS       = ("VDD", "VSS")
BEGIN      = "# ---- feed points: written by flow/power_sources.py"
END        = "# ---- end of feed points"


def straps(def_path):
    """Centre lines of the M9 straps of each supply net, in um."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = {net: [] for net in NETS}
    for statement in section.split(";\n"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[1] not in found:
            continue
        net = words[1]
        for index, word in enumerate(words):
            if word != LAYER or index < 1 or words[index - 1] not in ("ROUTED", "NEW", "FIXED"):
                continue
            numbers = []
            cursor = index + 2
            while len(numbers) < 4 and cursor < len(words):
                if words[cursor] not in ("(", ")", "SHAPE", "STRIPE"):
                    numbers.append(words[cursor])
                cursor += 1
            if len(numbers) < 4:
                continue
            x1, y1 = float(numbers[1]), float(numbers[2])
            x2 = x1 if numbers[3] == "*" else float(numbers[3])
            y2_word = words[cursor] if cursor < len(words) else "*"
            y2 = y1 if y2_word in ("*", ")") else float(y2_word)
            found[net].append((x1 / units, y1 / units, x2 / units, y2 / units))
    return found


def feed_points(lines):
    points = []
    for x1, y1, x2, y2 in lines:
        length = abs(x2 - x1) + abs(y2 - y1)
        steps = max(1, math.ceil(length / FEED_PITCH))
        for step in range(steps + 1):
            share = step / steps
            points.append((round(x1 + share * (x2 - x1), 3), round(y1 + share * (y2 - y1), 3)))
    return sorted(set(points))


def toml_block(points):
    lines = [BEGIN]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'    ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF with the power grid")
    parser.add_argument("--toml", required=True, help="configuration whose [power] table takes the points")
    options = parser.parse_args()

    lines = straps(options.def_path)
    for net in NETS:
        if not lines[net]:
            raise SystemExit(f"power_sources: no {LAYER} strap of {net} in {options.def_path}")
    points = {net: feed_points(lines[net]) for net in NETS}

    path = Path(options.toml)
    text = path.read_text()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"power_sources: {path} has no feed point markers in its [power] table")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    path.write_text(head + toml_block(points) + tail)
    print(f"power_sources: {len(lines['VDD'])} VDD and {len(lines['VSS'])} VSS straps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} feed points")


if __name__ == "__main__":
    main()
