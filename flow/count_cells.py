#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_cells.py: cell counts, flavour shares and area of a netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_CAP_PCT = 32.0


def lef_sizes(path):
    sizes, name = {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = float(words[1]) * float(words[3])
        elif name and words[:2] == ["END", name]:
            name = None
    return sizes


def instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--json", type=Path)
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    masters = Counter(master for master, _ in instances(options.netlist))
    unknown = sorted(master for master in masters if master not in sizes)
    if unknown:
        sys.exit(f"count_cells: masters without a LEF size: {unknown[:10]}")

    macros = {master: count for master, count in masters.items() if master.startswith("fakeram")}
    cells = {master: count for master, count in masters.items() if master not in macros}
    by_flavour = Counter()
    for master, count in cells.items():
        by_flavour[FLAVOURS.get(master.rsplit("_", 1)[-1], "other")] += count
    flops = sum(count for master, count in cells.items() if re.match(r"(DFF|SDF)", master))
    total = sum(cells.values())
    figures = {
        "label": options.label,
        "cells": total,
        "flops": flops,
        "macros": sum(macros.values()),
        "cell_area_um2": round(sum(sizes[master] * count for master, count in cells.items()), 3),
        "macro_area_um2": round(sum(sizes[master] * count for master, count in macros.items()), 3),
        "flavour_cells": dict(sorted(by_flavour.items())),
        "slvt_pct": round(100.0 * by_flavour["SLVT"] / total, 2) if total else 0.0,
    }

    print(f"Cell report of {options.netlist.name} {options.label}".rstrip())
    print()
    print(f"  {'Standard cells':<22}{figures['cells']:>10}")
    print(f"  {'Flip-flops':<22}{figures['flops']:>10}")
    print(f"  {'Macros':<22}{figures['macros']:>10}")
    print(f"  {'Cell area (um2)':<22}{figures['cell_area_um2']:>10.1f}")
    print(f"  {'Macro area (um2)':<22}{figures['macro_area_um2']:>10.1f}")
    for flavour, count in figures["flavour_cells"].items():
        print(f"  {flavour + ' cells':<22}{count:>10}  {100.0 * count / total:5.1f} %")
    verdict = "within" if figures["slvt_pct"] <= SLVT_CAP_PCT else "OVER"
    print(f"  {'SLVT share':<22}{figures['slvt_pct']:>9.1f}%  {verdict} the {SLVT_CAP_PCT:.0f} % cap")
    print()
    print(f"  {'Master':<32}{'Count':>8}")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master:<32}{count:>8}")

    if options.json:
        options.json.write_text(json.dumps(figures, indent=2) + "\n")
    if figures["slvt_pct"] > SLVT_CAP_PCT:
        sys.exit(f"count_cells: SLVT share {figures['slvt_pct']} % is over the cap")


if __name__ == "__main__":
    main()
