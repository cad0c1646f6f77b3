#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_compare.py: global-route estimate against extraction, net by net
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from correlate import METALS, plain, routed_lengths  # noqa: E402

PROBE_OHM = 1000.0
PROBE_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CASES = ["zero"] + PROBE_CUTS + ["kit"]
SINK_CLASSES = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 10**6)]
CAP_CLASSES = [(0.0, 5.0), (5.0, 20.0), (20.0, 1e9)]


class InputError(Exception):
    pass


# ---------------------------------------------------------------- SPEF
def elmore(driver, sinks, caps, resistors, net):
    """First moment (s) at each sink, from a driver held at ground."""
    nodes = {driver: 0}
    for node in list(caps) + [n for r in resistors for n in r[:2]] + sinks:
        nodes.setdefault(node, len(nodes))
    count = len(nodes)
    cap = np.zeros(count)
    for node, value in caps.items():
        cap[nodes[node]] += value
    if len(resistors) == count - 1:
        neighbours = [[] for _ in range(count)]
        for first, second, value in resistors:
            neighbours[nodes[first]].append((nodes[second], value))
            neighbours[nodes[second]].append((nodes[first], value))
        parent = [-1] * count
        edge = [0.0] * count
        order, seen = [0], {0}
        for index in order:
            for other, value in neighbours[index]:
                if other not in seen:
                    seen.add(other)
                    parent[other], edge[other] = index, value
                    order.append(other)
        if len(order) == count:
            downstream = cap.copy()
            for index in reversed(order[1:]):
                downstream[parent[index]] += downstream[index]
            delay = np.zeros(count)
            for index in order[1:]:
                delay[index] = delay[parent[index]] + edge[index] * downstream[index]
            return {sink: float(delay[nodes[sink]]) for sink in sinks}
    # Meshes, or a tree split by a missing resistor, take the full solve
    conductance = np.zeros((count, count))
    for first, second, value in resistors:
        a, b = nodes[first], nodes[second]
        g = 1.0 / max(value, 1e-6)
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    reduced = conductance[1:, 1:]
    try:
        delay = np.linalg.solve(reduced, cap[1:])
    except np.linalg.LinAlgError:
        raise InputError(f"net {net}: network is not connected to its driver")
    return {sink: float(delay[nodes[sink] - 1]) for sink in sinks}


def read_spef(path):
    """Per net: total C (F), total R (ohm), probe ohms at pins and in the
    route, and the Elmore delay of every sink."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "*C_UNIT":
                    c_scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                    continue
                if key == "*R_UNIT":
                    r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                    continue
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if section == "names" and key.startswith("*") and key[1:].isdigit():
                    names[key] = plain(words[1])
                    continue
                if key == "*D_NET":
                    if c_scale is None or r_scale is None:
                        raise InputError("units missing")
                    net = {"name": plain(names.get(words[1], words[1])), "pins": {},
                           "caps": {}, "res": [], "total_c": float(words[2]) * c_scale}
                    section = "net"
                    continue
                if key in ("*CONN", "*CAP", "*RES"):
                    section = key
                    continue
                if key == "*END":
                    nets[net["name"]] = summarize(net)
                    net, section = None, None
                    continue
                if section == "*CONN" and key in ("*I", "*P"):
                    pin = node_name(words[1], names)
                    nets_pins = net["pins"]
                    is_port = key == "*P"
                    direction = words[2]
                    # A top input port drives the net, and an output port loads it
                    drives = (direction == "I") if is_port else (direction == "O")
                    nets_pins[pin] = "driver" if drives else "sink"
                    continue
                if section == "*CAP":
                    if len(words) == 3:
                        node = node_name(words[1], names)
                        net["caps"][node] = net["caps"].get(node, 0.0) + float(words[2]) * c_scale
                    elif len(words) == 4:
                        # Coupling is taken to ground at the net's own node
                        first, second = node_name(words[1], names), node_name(words[2], names)
                        own = first if belongs(first, net, names) else second
                        net["caps"][own] = net["caps"].get(own, 0.0) + float(words[3]) * c_scale
                    else:
                        raise InputError("capacitor line")
                    continue
                if section == "*RES":
                    if len(words) != 4:
                        raise InputError("resistor line")
                    net["res"].append((node_name(words[1], names), node_name(words[2], names),
                                       float(words[3]) * r_scale))
                    continue
                if key.startswith("*") or section in (None, "names"):
                    continue
                raise InputError("line outside any section")
            except (InputError, ValueError, KeyError, IndexError) as error:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if net is not None:
        raise InputError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise InputError(f"{path}: no net")
    return nets


def node_name(word, names):
    if ":" in word:
        head, tail = word.rsplit(":", 1)
        return plain(names.get(head, head)) + ":" + tail
    return plain(names.get(word, word))


def belongs(node, net, names):
    name = net["name"]
    return node.startswith(name + ":") or node in net["pins"] or node == name


def summarize(net):
    drivers = [pin for pin, kind in net["pins"].items() if kind == "driver"]
    sinks = [pin for pin, kind in net["pins"].items() if kind == "sink"]
    pins = set(net["pins"])
    total_r = sum(value for _, _, value in net["res"])
    probe_pin = probe_route = 0.0
    probe_driver = 0.0
    for first, second, value in net["res"]:
        if value < 0.9 * PROBE_OHM:
            continue
        count = round(value / PROBE_OHM, 1)
        if first in drivers or second in drivers:
            probe_driver += count
        elif first in pins or second in pins:
            probe_pin += count
        else:
            probe_route += count
    delays = {}
    if len(drivers) == 1 and sinks and net["res"]:
        delays = elmore(drivers[0], sinks, net["caps"], net["res"], net["name"])
    return {"total_c": net["total_c"], "total_r": total_r, "sinks": len(sinks),
            "drivers": len(drivers), "probe": (probe_driver, probe_pin, probe_route),
            "delay": delays}


def read_case(path):
    return str(path), read_spef(path)


# ---------------------------------------------------------------- guides
def guide_lengths(path, gcell, units):
    """Wire length by layer of each net's guides, gcell centre to centre."""
    nets = {}
    name, boxes = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if name is None:
                    raise InputError(f"{path}:{number}: guide without a net")
                boxes = dict.fromkeys(METALS, 0.0)
            elif words == [")"]:
                nets[name] = boxes
                name, boxes = None, None
            elif boxes is None and len(words) == 1:
                name = plain(words[0])
            elif boxes is not None and len(words) == 5 and words[4] in boxes:
                x1, y1, x2, y2 = (int(word) for word in words[:4])
                span = max(x2 - x1, y2 - y1)
                boxes[words[4]] += max(span - gcell, 0) / units
            else:
                raise InputError(f"{path}:{number}: cannot read guide line '{line.strip()}'")
    if not nets:
        raise InputError(f"{path}: no guide")
    return nets


def def_grid(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    steps = re.findall(r"GCELLGRID [XY] \d+ DO \d+ STEP (\d+)", text)
    if not steps:
        raise InputError(f"{def_path}: no GCELLGRID")
    return int(steps[0]), units


# ---------------------------------------------------------------- comparison
def kit_vias(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2)) * 1e3
    missing = [cut for cut in PROBE_CUTS if cut not in values]
    if missing:
        raise InputError(f"{path}: no resistance for {', '.join(missing)}")
    return values


def combine(cases, name):
    """Totals and sink delays of a net with the kit's vias, with vias at zero,
    and the count and Elmore weight of each cut layer's vias."""
    zero, kit = cases["zero"][name], cases["kit"][name]
    counts, weights = {}, {}
    for cut in PROBE_CUTS:
        probe = cases[cut][name]
        counts[cut] = (probe["total_r"] - zero["total_r"]) / PROBE_OHM
        weights[cut] = {}
        for sink, base in zero["delay"].items():
            if sink not in probe["delay"] or sink not in kit["delay"]:
                raise InputError(f"net {name}: sink {sink} missing with {cut} probed")
            weights[cut][sink] = (probe["delay"][sink] - base) / PROBE_OHM
    positions = [sum(cases[cut][name]["probe"][index] for cut in PROBE_CUTS) for index in range(3)]
    return {"total_r": kit["total_r"], "wire_r": zero["total_r"], "total_c": kit["total_c"],
            "delay": kit["delay"], "wire_delay": zero["delay"], "counts": counts,
            "weights": weights, "positions": positions, "sinks": zero["sinks"]}


def net_rows(estimate, extract, routes, guides, table):
    rows = {}
    problems = []
    for name, (lengths, def_counts, is_clock) in routes.items():
        missing = [side for side, cases in (("estimate", estimate), ("extraction", extract))
                   if any(name not in cases[case] for case in CASES)]
        if name not in guides:
            missing.append("guides")
        if missing:
            problems.append(f"{name}: not in {', '.join(missing)}")
            continue
        if not extract["zero"][name]["delay"] or not estimate["zero"][name]["delay"]:
            problems.append(f"{name}: no driver and sink in both networks")
            continue
        est = combine(estimate, name)
        ext = combine(extract, name)
        table_route_c = sum(lengths[m] * table[m][1] for m in METALS if m in table) * 1e-15
        table_guide_c = sum(guides[name][m] * table[m][1] for m in METALS if m in table) * 1e-15
        rows[name] = {"routed": lengths, "guide": guides[name], "def_vias": def_counts,
                      "est": est, "ext": ext, "clock": is_clock,
                      "table_route_c": table_route_c, "table_guide_c": table_guide_c}
    return rows, problems


def share(numerator, denominator):
    return numerator / denominator if denominator else float("nan")


def class_rows(rows, names):
    """Sums over a set of nets, so that ratios weigh large nets fully. Delays
    are taken to the sink with the largest extracted delay."""
    keys = ["route_len", "guide_len", "def_vias", "est_vias", "ext_vias",
            "est_r", "ext_r", "est_wire_r", "ext_wire_r", "est_c", "ext_c", "route_c", "guide_c",
            "est_delay", "ext_delay", "est_wire_delay", "ext_wire_delay"]
    total = dict.fromkeys(keys, 0.0)
    total["nets"] = len(names)
    for name in names:
        row = rows[name]
        est, ext = row["est"], row["ext"]
        worst = max(ext["delay"], key=ext["delay"].get)
        total["route_len"] += sum(row["routed"].values())
        total["guide_len"] += sum(row["guide"].values())
        total["def_vias"] += sum(row["def_vias"][cut] for cut in PROBE_CUTS)
        total["est_vias"] += sum(est["counts"].values())
        total["ext_vias"] += sum(ext["counts"].values())
        for side, values in (("est", est), ("ext", ext)):
            total[f"{side}_r"] += values["total_r"]
            total[f"{side}_wire_r"] += values["wire_r"]
            total[f"{side}_c"] += values["total_c"]
            total[f"{side}_delay"] += values["delay"][worst]
            total[f"{side}_wire_delay"] += values["wire_delay"][worst]
        total["route_c"] += row["table_route_c"]
        total["guide_c"] += row["table_guide_c"]
    return total


TABLE_RULE = ("   ==================  ======  ======  =====  =====  ======  ======  ======  ======"
              "  ======  ======  ======  ======")
TABLE_HEAD = ("   Nets                Count   Guide   Vias   Vias   C       C tab   C tab   Wire R"
              "  R       Wire T  Via T   Elmore")
TABLE_HEAD2 = ("                               /route  est    route  est     route   guides  est   "
               "  est     est     est     est")


def class_line(label, total):
    n = max(total["nets"], 1)
    est_via = total["est_delay"] - total["est_wire_delay"]
    ext_via = total["ext_delay"] - total["ext_wire_delay"]
    return (f"   {label:<18}  {total['nets']:>6}  {share(total['guide_len'], total['route_len']):>6.3f}"
            f"  {total['est_vias'] / n:>5.1f}  {total['def_vias'] / n:>5.1f}"
            f"  {share(total['est_c'], total['ext_c']):>6.3f}"
            f"  {share(total['route_c'], total['ext_c']):>6.3f}"
            f"  {share(total['guide_c'], total['ext_c']):>6.3f}"
            f"  {share(total['est_wire_r'], total['ext_wire_r']):>6.3f}"
            f"  {share(total['est_r'], total['ext_r']):>6.3f}"
            f"  {share(total['est_wire_delay'], total['ext_wire_delay']):>6.3f}"
            f"  {share(est_via, ext_via):>6.3f}"
            f"  {share(total['est_delay'], total['ext_delay']):>6.3f}")


def derived_vias(rows, names, kit):
    """Per-cut value that gives the estimate's vias the extraction's share of
    sink delay: kit resistance times extracted over estimated Elmore weight."""
    values = {}
    for cut in PROBE_CUTS:
        est_weight = ext_weight = 0.0
        for name in names:
            row = rows[name]
            for sink, weight in row["ext"]["weights"][cut].items():
                ext_weight += weight
                est_weight += row["est"]["weights"][cut][sink]
        values[cut] = kit[cut] * ext_weight / est_weight if est_weight > 0 else kit[cut]
    return values


def read_path_nets(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "net", "kind"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3 or words[2] not in ("clock", "data"):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            nets.setdefault(plain(words[1]), words[2])
    if not nets:
        raise InputError(f"{path}: no path net")
    return nets


def read_table(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+)\s+-resistance (\S+)\s+-capacitance (\S+)", line)
        if match:
            table[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not table:
        raise InputError(f"{path}: no layer values")
    return table


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--probes", required=True, help="folder of estimate_CASE.spef and extract_CASE.spef")
    parser.add_argument("--kit-rc", required=True, help="kit RC file with each cut's resistance")
    parser.add_argument("--table", required=True, help="layer table whose C is set on the lengths")
    parser.add_argument("--paths", nargs="*", default=[], help="worst_paths_CORNER.tsv of the extraction")
    parser.add_argument("--stage-spef", nargs="*", default=[],
                        help="LABEL=PATH estimates of earlier stages, for the clock nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        kit = kit_vias(options.kit_rc)
        table = read_table(options.table)
        gcell, units = def_grid(options.def_path)
        if not Path(options.guides).exists():
            raise InputError(f"{options.guides}: no guide file")
        guides = guide_lengths(options.guides, gcell, units)
        paths = {Path(path).stem.replace("worst_paths_", ""): read_path_nets(path) for path in options.paths}

        stages = dict(item.split("=", 1) for item in options.stage_spef)
        files = [Path(options.probes) / f"{side}_{case}.spef" for side in ("estimate", "extract") for case in CASES]
        files += [Path(path) for path in stages.values()]
        absent = [str(path) for path in files if not path.exists()]
        if absent:
            raise InputError("missing " + ", ".join(absent))
        with ProcessPoolExecutor(max_workers=options.jobs) as pool:
            parsed = dict(pool.map(read_case, files))
        staged = {label: parsed[str(Path(path))] for label, path in stages.items()}
        estimate = {case: parsed[str(Path(options.probes) / f"estimate_{case}.spef")] for case in CASES}
        extract = {case: parsed[str(Path(options.probes) / f"extract_{case}.spef")] for case in CASES}

        routes = routed_lengths(options.def_path, options.tech_lef)
        rows, problems = net_rows(estimate, extract, routes, guides, table)
        if problems:
            raise InputError(f"{len(problems)} nets not on every side, first: " + "; ".join(problems[:5]))
        for label, names in paths.items():
            unknown = [name for name in names if name not in rows]
            if unknown:
                raise InputError(f"{label} paths: {len(unknown)} nets not compared, first {unknown[:3]}")
    except InputError as error:
        sys.exit(f"net_compare: {error}")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_nets(out / "nets.tsv", rows)

    signal = [name for name, row in rows.items() if not row["clock"]]
    clock = [name for name, row in rows.items() if row["clock"]]
    lines = [f"Nets compared: {len(signal)} signal and {len(clock)} clock. Vias at the kit's resistance "
             "on both sides (ohm a cut): " + ", ".join(f"{cut} {kit[cut]:.1f}" for cut in PROBE_CUTS) + ".", ""]
    lines += [TABLE_RULE, TABLE_HEAD, TABLE_HEAD2, TABLE_RULE]
    for low, high in SINK_CLASSES:
        names = [n for n in signal if low <= rows[n]["est"]["sinks"] <= high]
        label = f"{low} sink" if low == high else (f"{low}-{high} sinks" if high < 10**6 else f"{low}+ sinks")
        lines.append(class_line(label, class_rows(rows, names)))
    for low, high in CAP_CLASSES:
        names = [n for n in signal if low <= rows[n]["ext"]["total_c"] * 1e15 < high]
        label = f"{low:g}-{high:g} fF" if high < 1e9 else f"{low:g}+ fF"
        lines.append(class_line(label, class_rows(rows, names)))
    lines.append(class_line("signal, all", class_rows(rows, signal)))
    lines.append(class_line("clock, all", class_rows(rows, clock)))
    for label, names in paths.items():
        for kind in ("clock", "data"):
            chosen = [n for n, k in names.items() if k == kind]
            lines.append(class_line(f"{label} {kind}", class_rows(rows, chosen)))
    lines += [TABLE_RULE, ""]

    lines += ["Vias by place in the net (cut equivalents, signal nets):", ""]
    for side in ("est", "ext"):
        places = [sum(rows[n][side]["positions"][index] for n in signal) for index in range(3)]
        by_cut = {cut: sum(rows[n][side]["counts"][cut] for n in signal) for cut in PROBE_CUTS}
        lines.append(f"   {side}: driver {places[0]:.0f}, sinks {places[1]:.0f}, route {places[2]:.0f}; "
                     + ", ".join(f"{cut} {value:.0f}" for cut, value in by_cut.items()))
    def_by_cut = {cut: sum(rows[n]["def_vias"][cut] for n in signal) for cut in PROBE_CUTS}
    lines.append("   def: " + ", ".join(f"{cut} {value}" for cut, value in def_by_cut.items()))
    lines.append("")
    for label, names in [("signal nets", signal), ("clock nets", clock)] + [
            (f"{label} path nets", list(names)) for label, names in paths.items()]:
        values = derived_vias(rows, names, kit)
        lines.append(f"Derived via values, {label} (ohm a cut): "
                     + ", ".join(f"{cut} {value:.1f}" for cut, value in values.items()))
    lines.append("")
    try:
        lines += clock_lines(rows, clock, staged, extract["kit"])
    except InputError as error:
        sys.exit(f"net_compare: {error}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def clock_lines(rows, clock, staged, extracted):
    """Largest sink delay of each clock trunk, and of the leaf nets, in each
    stage's estimate against extraction (ps)."""
    labels = list(staged) + ["grt"]
    def delay(net, label):
        network = rows[net]["est"] if label == "grt" else staged[label].get(net)
        if network is None or not network["delay"]:
            raise InputError(f"clock net {net} missing from the {label} estimate")
        return max(network["delay"].values()) * 1e12
    trunks = [net for net in clock
              if all(sink.endswith(":A") for sink in extracted[net]["delay"])]
    leaves = [net for net in clock if net not in trunks]
    lines = ["Clock nets, largest sink delay (ps): " + ", ".join(labels) + ", extracted", ""]
    for net in sorted(trunks, key=lambda n: -max(extracted[n]["delay"].values())):
        values = [delay(net, label) for label in labels]
        lines.append(f"   {net:<28} " + "  ".join(f"{v:7.2f}" for v in values)
                     + f"  {max(extracted[net]['delay'].values()) * 1e12:7.2f}")
    ordered = sorted(leaves, key=lambda n: max(extracted[n]["delay"].values()))
    if ordered:
        for tag, net in (("largest leaf", ordered[-1]), ("median leaf", ordered[len(ordered) // 2])):
            values = [delay(net, label) for label in labels]
            lines.append(f"   {tag + ' ' + net:<28} " + "  ".join(f"{v:7.2f}" for v in values)
                         + f"  {max(extracted[net]['delay'].values()) * 1e12:7.2f}")
        for label in labels:
            ratios = sorted(delay(net, label) / max(max(extracted[net]["delay"].values()) * 1e12, 1e-6)
                            for net in leaves if max(extracted[net]["delay"].values()) > 0)
            lines.append(f"   leaf nets, {label} over extracted: median {ratios[len(ratios) // 2]:.3f}, "
                         f"largest {ratios[-1]:.3f} ({len(ratios)} nets)")
    lines.append("")
    return lines


def write_nets(path, rows):
    with open(path, "w") as stream:
        columns = (["net", "clock", "sinks", "route_um", "guide_um"]
                   + [f"route_{m}" for m in METALS[1:7]] + [f"guide_{m}" for m in METALS[1:7]]
                   + [f"def_{c}" for c in PROBE_CUTS] + [f"est_{c}" for c in PROBE_CUTS]
                   + [f"ext_{c}" for c in PROBE_CUTS]
                   + ["est_driver_vias", "est_sink_vias", "est_route_vias",
                      "ext_driver_vias", "ext_sink_vias", "ext_route_vias",
                      "est_r_ohm", "ext_r_ohm", "est_wire_r_ohm", "ext_wire_r_ohm",
                      "est_c_ff", "ext_c_ff", "table_route_c_ff", "table_guide_c_ff",
                      "worst_sink", "est_elmore_ps", "ext_elmore_ps", "est_wire_elmore_ps", "ext_wire_elmore_ps"])
        stream.write("\t".join(columns) + "\n")
        for name, row in sorted(rows.items()):
            est, ext = row["est"], row["ext"]
            worst = max(ext["delay"], key=ext["delay"].get)
            values = ([name, int(row["clock"]), est["sinks"], f"{sum(row['routed'].values()):.2f}",
                       f"{sum(row['guide'].values()):.2f}"]
                      + [f"{row['routed'][m]:.2f}" for m in METALS[1:7]]
                      + [f"{row['guide'][m]:.2f}" for m in METALS[1:7]]
                      + [row["def_vias"][c] for c in PROBE_CUTS]
                      + [f"{est['counts'][c]:.1f}" for c in PROBE_CUTS]
                      + [f"{ext['counts'][c]:.1f}" for c in PROBE_CUTS]
                      + [f"{value:.1f}" for value in est["positions"]]
                      + [f"{value:.1f}" for value in ext["positions"]]
                      + [f"{est['total_r']:.1f}", f"{ext['total_r']:.1f}", f"{est['wire_r']:.1f}",
                         f"{ext['wire_r']:.1f}", f"{est['total_c'] * 1e15:.3f}", f"{ext['total_c'] * 1e15:.3f}",
                         f"{row['table_route_c'] * 1e15:.3f}", f"{row['table_guide_c'] * 1e15:.3f}",
                         worst, f"{est['delay'][worst] * 1e12:.3f}", f"{ext['delay'][worst] * 1e12:.3f}",
                         f"{est['wire_delay'][worst] * 1e12:.3f}", f"{ext['wire_delay'][worst] * 1e12:.3f}"])
            stream.write("\t".join(str(value) for value in values) + "\n")


if __name__ == "__main__":
    main()
