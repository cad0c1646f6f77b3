#!/usr/bin/env python3
# ============================================================================
# leakage_by_flavour.py: power run's leakage by macro and flavour
# ============================================================================

import argparse
import collections
import csv
import pathlib
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def group(cell):
    if cell.startswith("fakeram"):
        return f"macro {cell}"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        return None
    flavour = FLAVOURS[match.group(1)]
    if cell.startswith(PHYSICAL):
        return f"{flavour} fill, decap and taps"
    return f"{flavour} logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=pathlib.Path, help="a sign-off run folder")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    script = args.run / "power" / "power.tcl"
    for path in (table, script):
        if not path.is_file():
            print(f"leakage_by_flavour: {path} is missing", file=sys.stderr)
            return 1

    lines = [line for line in script.read_text().splitlines() if line.startswith("set ::so::libs ")]
    libraries = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', lines[0]) if len(lines) == 1 else []
    if not libraries:
        print(f"leakage_by_flavour: no Liberty list in {script}", file=sys.stderr)
        return 1

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in csv.DictReader(table.open(), delimiter="\t"):
        key = group(row["cell"])
        if key is None:
            print(f"leakage_by_flavour: cell {row['cell']} of {row['instance']} has no flavour", file=sys.stderr)
            return 1
        totals[key][0] += 1
        totals[key][1] += float(row["leakage_w"])
        totals[key][2] += float(row["total_w"])

    leakage = sum(entry[1] for entry in totals.values())
    print(f"Power run {args.run}: leakage {leakage * 1e3:.4f} mW")
    print(f"{'Group':34s} {'Cells':>7s} {'Leakage mW':>11s} {'Share':>7s} {'Total mW':>9s}")
    for key in sorted(totals):
        count, leak, total = totals[key]
        print(f"{key:34s} {count:7d} {leak * 1e3:11.4f} {100 * leak / leakage:6.1f}% {total * 1e3:9.3f}")

    print("Liberty read by the power run:")
    for flavour in ("RVT", "LVT", "SLVT"):
        read = [pathlib.Path(path).name for path in libraries if f"_{flavour}_" in path]
        corners = sorted({re.search(r"_(TT|SS|FF)_", name).group(1) for name in read if re.search(r"_(TT|SS|FF)_", name)})
        print(f"  {flavour:5s} {len(read)} files, corners {','.join(corners) or 'none'}: {' '.join(read)}")
    macros = [pathlib.Path(path).name for path in libraries if "_ASAP7_" not in path and "asap7sc7p5t" not in path]
    print(f"  macros {' '.join(macros)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
