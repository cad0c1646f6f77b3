#!/usr/bin/env python3
# ============================================================================
# clock_by_stage.py: clock insertion and skew by stage and grade
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

STAGES = ("4_cts", "5_1_grt", "6_final")
GROUPS = ("clk all registers", "clk port registers", "clk macro clock pins", "apb_clk all registers")
ROW = re.compile(r"^(?P<group>[a-z_]+ [a-z ]+?)\s+(?P<pins>\d+)\s+(?P<late>[-\d.]+)\s+(?P<skew>[-\d.]+)\s+"
                 r"(?P<spread>[-\d.]+)\s+(?P<early>[-\d.]+)\s+(?P<early_skew>[-\d.]+)\s+(?P<early_spread>[-\d.]+)$")


def read_report(path):
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("Clock insertion and skew after"):
        raise ValueError(f"{path}: not a clock report of the flow")
    for line in lines[1:]:
        if not line.strip() or line.startswith("group"):
            continue
        if line.startswith("macro clock pin"):
            break
        match = ROW.match(line)
        if match is None:
            raise ValueError(f"{path}: unread line '{line}'")
        rows[match["group"]] = match
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grades", nargs="+", help="LABEL=REPORTS_DIR of a routed build")
    options = parser.parse_args()

    print(f"{'grade':<8} {'stage':<8} {'group':<24} {'late':>7} {'skew':>6} {'early':>7} {'skew':>6}   (ps, SS late, FF early)")
    for grade in options.grades:
        label, _, folder = grade.partition("=")
        for stage in STAGES:
            path = Path(folder) / f"{stage}_clock.rpt"
            if not path.is_file():
                sys.exit(f"clock_by_stage: {path} is missing")
            try:
                rows = read_report(path)
            except ValueError as error:
                sys.exit(f"clock_by_stage: {error}")
            for group in GROUPS:
                row = rows[group]
                print(f"{label:<8} {stage:<8} {group:<24} {float(row['late']):>7.1f} {float(row['skew']):>6.1f} "
                      f"{float(row['early']):>7.1f} {float(row['early_skew']):>6.1f}")


if __name__ == "__main__":
    main()
