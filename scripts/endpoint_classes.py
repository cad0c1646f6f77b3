#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py: failing setup endpoints by unit and path class
# ============================================================================

import argparse
import collections
import sys
from pathlib import Path

PORT_CLASSES = (("wb_", "wb_*"), ("frag_", "frag_*"), ("apb_p", "apb_p*"), ("scan_", "scan_*"), ("rst_n", "reset"),
                ("apb_rst_n", "reset"))


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(pin):
    return pin.split(".", 1)[0].split("/", 1)[0]


def port_class(name):
    for prefix, label in PORT_CLASSES:
        if name.startswith(prefix):
            return label
    return None


def path_class(end, start, start_clock, end_clock):
    for name in (end, start):
        if "/" not in name:
            label = port_class(name)
            if label is None:
                raise ValueError(f"port {name} has no class")
            return label
    if "-" not in (start_clock, end_clock) and start_clock != end_clock:
        return "crossing"
    if ".u_macro/" in end or ".u_macro/" in start:
        return "macro"
    return "register"


def read_signoff(path):
    """Setup endpoints of one sign-off timing run (sta.tsv)."""
    clocks = {}
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: sink line with {len(fields)} fields")
            clocks[instance_of(fields[2])] = fields[1]
        elif fields[0] == "slack" and fields[1] == "max":
            if len(fields) != 7 or fields[2] not in ("setup", "output setup", "recovery"):
                raise ValueError(f"{path}:{number}: unread slack line")
            if fields[2] == "recovery":
                continue
            ends.append((fields[5], fields[6], 1000.0 * float(fields[4])))
    found = []
    for end, start, slack in ends:
        start_clock = clocks.get(instance_of(start), "-") if "/" in start else "-"
        end_clock = clocks.get(instance_of(end), "-") if "/" in end else "-"
        found.append((end, start, start_clock, end_clock, slack))
    return found


def read_placed(path):
    """Setup endpoints written after placement (3_place_endpoints_CORNER.tsv)."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["endpoint", "startpoint", "start_clock", "end_clock", "slack"]:
        raise ValueError(f"{path}: not an endpoint file of the placement")
    found = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: {len(fields)} fields")
        found.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FILE, a sign-off sta.tsv or a placement endpoint file")
    parser.add_argument("--below", type=float, default=0.0, help="slack in ps under which an endpoint is listed")
    options = parser.parse_args()

    for run in options.runs:
        label, _, name = run.partition("=")
        path = Path(name)
        if not path.is_file():
            sys.exit(f"endpoint_classes: {path} is missing")
        try:
            ends = read_signoff(path) if path.name == "sta.tsv" else read_placed(path)
            groups = collections.defaultdict(list)
            for end, start, start_clock, end_clock, slack in ends:
                if slack < options.below:
                    kind = path_class(end, start, start_clock, end_clock)
                    unit = unit_of(end) if "/" in end else unit_of(start)
                    groups[(unit, kind)].append((slack, end, start))
        except ValueError as error:
            sys.exit(f"endpoint_classes: {error}")
        if not ends:
            sys.exit(f"endpoint_classes: {path} holds no setup endpoint")

        failing = sum(len(found) for found in groups.values())
        worst = min((slack for *_, slack in ends), default=None)
        print(f"{label}: {len(ends)} endpoints, {failing} under {options.below:g} ps, worst {worst:.1f} ps")
        print(f"  {'unit':<14} {'class':<9} {'count':>6} {'worst (ps)':>10}  worst endpoint  <-  start")
        for (unit, kind), found in sorted(groups.items(), key=lambda item: min(item[1])[0]):
            slack, end, start = min(found)
            print(f"  {unit:<14} {kind:<9} {len(found):>6} {slack:>10.1f}  {end}  <-  {start}")
        print()


if __name__ == "__main__":
    main()
