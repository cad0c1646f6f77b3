#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# status_route_test.py: test change for the metal-only route
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import hashlib
import re
from pathlib import Path

import def_routing
import layout_db

SHORT_NETS  = 7
MEDIUM_NETS = 2
LOWER       = {"M1", "M2", "M3", "M4", "M5"}
UPPER       = {"M6", "M7"}


def order_key(name):
    return hashlib.sha256(name.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for patched.def and changed_nets.txt")
    parser.add_argument("--upper", action="store_true", help="also take a net that is routed on M6")
    options = parser.parse_args()

    text = Path(options.start).read_text()
    layers, via_layers = def_routing.read_tech(options.tech_lef)
    via_layers.update(def_routing.def_vias(text)[0])
    dbu = def_routing.units(text)
    nets = def_routing.read_nets(text)
    lef = layout_db.read_lef(layout_db.kit_lef_files())
    masters, places = {}, {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)", text, re.M):
        name = layout_db.plain_name(match.group(1))
        masters[name] = match.group(2)
        places[name] = (int(match.group(3)), int(match.group(4)))

    def direction(instance, pin):
        cell = lef.get(masters.get(instance, ""))
        return cell["pins"][pin]["direction"] if cell and pin in cell["pins"] else None

    # ------------------------------------------------------------ candidates
    # Plain signal nets between cells, with their length and layers
    candidates = {}
    for name, net in nets.items():
        if net.use not in (None, "SIGNAL") or len(net.connections) < 2:
            continue
        if any(connection[0] == "PIN" or masters.get(layout_db.plain_name(connection[0]), "").startswith("fakeram")
               for connection in net.connections):
            continue
        lengths = def_routing.wire_length(def_routing.net_elements(net, layers, via_layers), dbu)
        candidates[name] = (sum(lengths.values()), set(lengths))

    def pick(count, test):
        chosen = sorted((name for name, (length, used) in candidates.items() if test(length, used)), key=order_key)
        if len(chosen) < count:
            raise SystemExit(f"status_route_test: only {len(chosen)} candidates for {count} nets")
        return chosen[:count]

    picked = []
    picked += [("short", name) for name in pick(SHORT_NETS, lambda length, used: 1 <= length <= 5 and used <= {"M2", "M3"})]
    picked += [("medium", name) for name in
               pick(MEDIUM_NETS, lambda length, used: 15 <= length <= 40 and used <= LOWER and "M5" in used)]
    lower_only = [name for name, (length, used) in candidates.items() if used <= LOWER]
    picked.append(("long", max(lower_only, key=lambda name: candidates[name][0])))
    if options.upper:
        picked += [("upper", name) for name in
                   pick(1, lambda length, used: 20 <= length <= 60 and "M6" in used and "M7" not in used)]

    # ------------------------------------------------------------ connectivity edit
    # One load moves from a net to another net whose driver has the same cell,
    # the nearest such pair of two-load nets on M2 and M3 at least 2 um apart.
    taken = {name for _, name in picked}
    by_driver = {}
    for name, (length, used) in candidates.items():
        net = nets[name]
        if name in taken or not used <= {"M2", "M3"}:
            continue
        drivers = [c for c in net.connections if direction(layout_db.plain_name(c[0]), c[1]) == "OUTPUT"]
        loads = [c for c in net.connections if direction(layout_db.plain_name(c[0]), c[1]) == "INPUT"
                 and not c[1].startswith("CLK") and not masters[layout_db.plain_name(c[0])].startswith(("SDF", "DFF", "ICG"))]
        if len(drivers) == 1 and len(loads) == 2 == len(net.connections) - 1:
            by_driver.setdefault(masters[layout_db.plain_name(drivers[0][0])], []).append((name, drivers[0], loads))
    best = None
    for master, group in sorted(by_driver.items()):
        group = sorted(group, key=lambda item: order_key(item[0]))[:300]
        for gaining in group:
            on_gaining = {layout_db.plain_name(c[0]) for c in nets[gaining[0]].connections}
            for losing in group:
                load = losing[2][0]
                if gaining is losing or layout_db.plain_name(load[0]) in on_gaining:
                    continue
                here = places[layout_db.plain_name(gaining[1][0])]
                there = places[layout_db.plain_name(load[0])]
                distance = abs(here[0] - there[0]) + abs(here[1] - there[1])
                if distance >= 2 * dbu and (best is None or distance < best[0]):
                    best = (distance, gaining[0], losing[0], load)
    if best is None:
        raise SystemExit("status_route_test: no pair of nets for the connectivity edit")
    distance, gaining, losing, load = best
    picked += [("gains a pin", gaining), ("loses a pin", losing)]

    # ------------------------------------------------------------ patched DEF
    start, end, _ = def_routing.section_span(text, "NETS")
    body = text[start:end]
    changed = {name for _, name in picked}
    pieces, position = [], 0
    for match in re.finditer(r"^[ \t]*-[ \t]+(\S+)(.*?)[ \t];[ \t]*\n", body, re.S | re.M):
        name = layout_db.plain_name(match.group(1))
        if name not in changed:
            continue
        net = nets[name]
        connections = [c for c in net.connections if not (name == losing and c == load)]
        if name == gaining:
            connections.append(load)
        line = f"    - {net.name} " + " ".join(f"( {' '.join(c)} )" for c in connections)
        line += f" + USE {net.use or 'SIGNAL'}" + (f" + NONDEFAULTRULE {net.rule}" if net.rule else "") + " ;\n"
        pieces += [body[position:match.start()], line]
        position = match.end()
    pieces.append(body[position:])
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "patched.def").write_text(text[:start] + "".join(pieces) + text[end:])
    (out / "changed_nets.txt").write_text("".join(nets[name].name + "\n" for _, name in picked))

    lines = ["kind\tnet\tlength_um\tlayers"]
    for kind, name in picked:
        length, used = candidates[name]
        lines.append(f"{kind}\t{nets[name].name}\t{length:.2f}\t{' '.join(sorted(used))}")
    lines.append(f"moved load\t{' '.join(load)}\t{distance / dbu:.2f}\tfrom {nets[losing].name} to {nets[gaining].name}")
    (out / "test_change.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
