#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_record.py: tables of the hold ECO for its run record
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import csv
import hashlib
import re
import statistics
from collections import Counter
from pathlib import Path

import layout_db

MODES = ("func", "shift")


def read_tsv(path):
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"eco_record: missing {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if None in row.values() or None in row:
            raise SystemExit(f"eco_record: unreadable row in {path}")
    return rows


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def net_wires(path):
    """Hash of each net's routing, and the nets that reach an ECO cell's input."""
    text = Path(path).read_text()
    wires, feeding = {}, set()
    for statement in layout_db._def_statements(text, "NETS"):
        words = statement.split()
        name = layout_db.plain_name(words[1])
        head, _, routing = statement.partition("+ ROUTED")
        wires[name] = hashlib.sha256(" ".join(routing.split()).encode()).hexdigest()
        if re.search(r"\(\s*eco_hold_\S+\s+A\s*\)", head):
            feeding.add(name)
    return wires, feeding


def unit_of(endpoint):
    return endpoint.split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="the ECO's build folder")
    parser.add_argument("--start-def", required=True, help="routed DEF of the frozen block")
    parser.add_argument("--final-def", required=True, help="routed DEF after the ECO")
    options = parser.parse_args()
    eco = Path(options.eco)

    rounds = sorted((int(path.name.split("_")[1]), path) for path in eco.glob("round_*") if path.is_dir())
    if not rounds or rounds[0][0] != 0:
        raise SystemExit(f"eco_record: no round_0 in {eco}")
    out = []

    # ------------------------------------------------------------ rounds
    rows, cells = [], []
    for number, folder in rounds[1:]:
        start = eco / f"round_{number - 1}"
        listed = [len(read_tsv(start / f"endpoints_{mode}.tsv")) for mode in MODES]
        added = read_tsv(folder / "eco_cells.tsv")
        places = {row["instance"]: row for row in read_tsv(folder / "eco_places.tsv")}
        removed = (folder / "removed_fill.txt").read_text().split()
        for row in added:
            if row["instance"] not in places:
                raise SystemExit(f"eco_record: {row['instance']} has no place in round {number}")
            cells.append(dict(row, round=number, **{"x": places[row["instance"]]["x"],
                                                    "y": places[row["instance"]]["y"],
                                                    "distance": places[row["instance"]]["distance"]}))
        rows.append([number, listed[0], listed[1], len(added), len(removed)])
    last = rounds[-1][1]
    left = [len(read_tsv(last / f"endpoints_{mode}.tsv")) for mode in MODES]
    rows.append(["after", left[0], left[1], "", ""])
    out.append(table("Endpoints under the margin and cells by round",
                     ["Round", "Under margin, func", "Under margin, shift", "Delay cells", "Fill removed"], rows))

    # ------------------------------------------------------------ cells
    by_type = Counter(cell["cell"] for cell in cells)
    out.append(table("Delay cells by type", ["Cell", "Count"], sorted(by_type.items())))
    by_unit = Counter(unit_of(cell["endpoint"]) for cell in cells)
    rows = []
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        distances = [float(cell["distance"]) for cell in cells if unit_of(cell["endpoint"]) == unit]
        rows.append([unit, count, f"{statistics.median(distances):.2f}", f"{max(distances):.2f}"])
    out.append(table("Delay cells by unit of the endpoint, distance from the load pin (um)",
                     ["Unit", "Cells", "Median", "Largest"], rows))

    # ------------------------------------------------------------ endpoints
    rows = []
    for mode in MODES:
        before = {row["endpoint"]: row for row in read_tsv(eco / f"report_before_{mode}.tsv")}
        after = {row["endpoint"]: row for row in read_tsv(eco / f"report_after_{mode}.tsv")}
        if set(before) != set(after):
            raise SystemExit(f"eco_record: the {mode} reports hold different endpoints")
        for key, label, pick in (("hold_fast", "Hold FF, worst (ps)", min), ("hold_slow", "Hold SS, worst (ps)", min),
                                 ("setup_slow", "Setup SS, worst (ps)", min), ("setup_fast", "Setup FF, worst (ps)", min),
                                 ("slew_max", "Slew, largest (ps)", max), ("net_capacitance", "Net load, largest (fF)", max)):
            first = pick(float(row[key]) for row in before.values())
            second = pick(float(row[key]) for row in after.values())
            rows.append([mode, label, f"{first:.1f}", f"{second:.1f}"])
    out.append(table(f"The {len(before)} endpoints of the ECO, before and after",
                     ["Mode", "Figure", "Base", "ECO"], rows))

    worst = sorted(read_tsv(eco / "report_before_func.tsv"), key=lambda row: float(row["hold_fast"]))[:8]
    after = {row["endpoint"]: row for row in read_tsv(eco / "report_after_func.tsv")}
    kind = {cell["endpoint"]: cell["cell"] for cell in cells}
    rows = [[row["endpoint"], kind.get(row["endpoint"], ""), row["hold_fast"], after[row["endpoint"]]["hold_fast"],
             row["setup_slow"], after[row["endpoint"]]["setup_slow"]] for row in worst]
    out.append(table("Worst endpoints of the base block at FF, functional mode (ps)",
                     ["Endpoint", "Delay cell", "Hold FF base", "Hold FF ECO", "Setup SS base", "Setup SS ECO"], rows))

    # ------------------------------------------------------------ nets
    start, _ = net_wires(options.start_def)
    final, feeding = net_wires(options.final_def)
    new = [name for name in final if name not in start]
    gone = [name for name in start if name not in final]
    changed = [name for name in final if name in start and final[name] != start[name]]
    neighbours = sorted(name for name in changed if name not in feeding)
    rows = [["Nets of the new cells' outputs", len(new)],
            ["Nets that feed a new cell, rerouted", len([name for name in changed if name in feeding])],
            ["Other nets moved by the router", len(neighbours)],
            ["Nets removed", len(gone)]]
    out.append(table("Nets rerouted", ["Nets", "Count"], rows))
    out.append("Other nets moved by the router: " + (", ".join(f"``{name}``" for name in neighbours) or "none") + ".\n")

    print("\n".join(out))


if __name__ == "__main__":
    main()
