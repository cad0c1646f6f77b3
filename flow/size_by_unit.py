#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# size_by_unit.py: cells and area of each unit beside the plan
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import json
import re
from pathlib import Path

from count_cells import instances, lef_sizes

# The plan's estimate of each unit's cells, made before the first synthesis
PLAN_ESTIMATE = {
    "u_frag_in":    1500,
    "u_scan":       6000,
    "u_tile_ctrl":  1500,
    "u_ptr_coder":  3000,
    "u_residual":  14000,
    "u_packer":     9000,
    "u_raw_expand":  700,
    "u_wb_out":     2500,
    "u_apb_regs":   1500,
    "u_cfg_cdc":     800,
    "wrappers":      200,
}
PLAN_LAYOUT_SHARE = 0.15        # buffers, repair and clock tree on top of synthesis
PLAN_TOTAL        = 48000

WRAPPER  = re.compile(r"^(cce_sram_64x256|cce_sram_64x21|cce_clock_gate|cce_sync|cce_reset_sync)(\$\d+|__\w+)?$")
FLOP     = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "endmodule"}


def read_modules(path):
    """Cell and submodule instances of each module: name -> [(master, instance)]."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.groups()
        statements = re.findall(r"((?:\\\S+\s|[^;\\])*);", body, re.S)
        found = []
        for statement in statements[1:]:
            words = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
            if words and words.group(1) not in KEYWORDS:
                found.append((words.group(1), words.group(2).lstrip("\\")))
        modules[name] = found
    if not modules:
        raise SystemExit(f"size_by_unit: no module in {path}")
    return modules


def tally(entries, modules, sizes, rows, own):
    for master, name in entries:
        if master in modules:
            inner = "wrappers" if WRAPPER.match(master) else own
            tally(modules[master], modules, sizes, rows, inner)
            continue
        if master not in sizes:
            raise SystemExit(f"size_by_unit: {master} ({name}) is neither a module nor a LEF cell")
        row = rows.setdefault(own, {"cells": 0, "flops": 0, "area": 0.0, "macros": 0})
        if master.startswith("fakeram"):
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["area"] += sizes[master]
        row["flops"] += 1 if FLOP.match(master) else 0


def flat_names(path, sizes):
    """Cells and area of the flat netlist, and its cells named after a unit."""
    total = named = named_flops = 0
    area = 0.0
    for master, name in instances(path):
        if master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise SystemExit(f"size_by_unit: {master} ({name}) has no LEF size")
        total += 1
        area += sizes[master]
        if re.match(r"\\?u_\w+[./]", name):
            named += 1
            named_flops += 1 if FLOP.match(master) else 0
    return total, area, named, named_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="netlist that keeps the units as modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--flat", type=Path, help="flat netlist of the same RTL")
    parser.add_argument("--json", type=Path)
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    modules = read_modules(options.netlist)
    if options.top not in modules:
        raise SystemExit(f"size_by_unit: no module {options.top} in {options.netlist}")

    rows = {}
    for master, name in modules[options.top]:
        tally([(master, name)], modules, sizes, rows, name if master in modules else "top level")

    missing = [unit for unit in PLAN_ESTIMATE if unit not in rows]
    if missing:
        raise SystemExit(f"size_by_unit: no cells found for {missing}")

    order = list(PLAN_ESTIMATE) + sorted(unit for unit in rows if unit not in PLAN_ESTIMATE)
    total = {"cells": sum(row["cells"] for row in rows.values()), "flops": sum(row["flops"] for row in rows.values()),
             "area": sum(row["area"] for row in rows.values()), "macros": sum(row["macros"] for row in rows.values())}
    planned = sum(PLAN_ESTIMATE.values())

    print(f"Cells by unit of {options.netlist}")
    print()
    print(f"{'Unit':<14}{'Plan':>8}{'Cells':>8}{'Flops':>8}{'Area um2':>10}{'Cells-plan':>12}{'Cells/plan':>12}")
    for unit in order:
        row = rows[unit]
        plan = PLAN_ESTIMATE.get(unit)
        plan_text = f"{plan:,}" if plan else "-"
        gap = f"{row['cells'] - plan:+,}" if plan else "-"
        ratio = f"{row['cells'] / plan:.2f}" if plan else "-"
        print(f"{unit:<14}{plan_text:>8}{row['cells']:>8,}{row['flops']:>8,}{row['area']:>10.1f}{gap:>12}{ratio:>12}")
    print(f"{'total':<14}{planned:>8,}{total['cells']:>8,}{total['flops']:>8,}{total['area']:>10.1f}"
          f"{total['cells'] - planned:>+12,}{total['cells'] / planned:>12.2f}")
    print()
    print(f"Macros: {total['macros']}. The plan adds {100 * PLAN_LAYOUT_SHARE:.0f}% for layout to its "
          f"{planned:,} cells, {planned * (1 + PLAN_LAYOUT_SHARE):,.0f} in all (about {PLAN_TOTAL:,}).")

    figures = {"units": {unit: rows[unit] for unit in order}, "total": total,
               "plan": PLAN_ESTIMATE, "plan_total": planned}
    if options.flat:
        flat_total, flat_area, named, named_flops = flat_names(options.flat, sizes)
        print(f"Flat netlist: {flat_total:,} cells, {flat_area:.1f} um2. {named:,} carry a unit's name "
              f"({named_flops:,} flops, {named - named_flops} others) and {flat_total - named:,} made-up names.")
        print(f"Kept modules: {total['cells'] - flat_total:+,} cells ({100 * (total['cells'] / flat_total - 1):+.1f}%), "
              f"{total['area'] - flat_area:+.1f} um2 against the flat netlist.")
        figures["flat"] = {"cells": flat_total, "area": round(flat_area, 3), "named": named, "named_flops": named_flops}
    if options.json:
        options.json.write_text(json.dumps(figures, indent=2) + "\n")


if __name__ == "__main__":
    main()
