#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# status_route_check.py: nets and layers moved by the metal-only route
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import re
from collections import Counter
from pathlib import Path

import def_routing
from layout_db import plain_name

ROUTE_LAYERS = ("M2", "M3", "M4", "M5")
ROUTE_VIAS   = ("V1", "V2", "V3", "V4")
OPEN_LAYERS  = ("M1",) + ROUTE_LAYERS + ROUTE_VIAS
SHOWN        = 20


class Layout:
    def __init__(self, path, layers, lef_vias):
        self.path = path
        self.text = Path(path).read_text()
        self.dbu = def_routing.units(self.text)
        self.via_layers = dict(lef_vias)
        self.via_layers.update(def_routing.def_vias(self.text)[0])
        self.nets = def_routing.read_nets(self.text)
        self.special = def_routing.read_nets(self.text, "SPECIALNETS")
        self.layers = layers

    def wiring(self, net):
        return def_routing.net_elements(net, self.layers, self.via_layers)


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


def outside_nets(text):
    """The DEF's words outside NETS and VIAS, which the splice never writes."""
    for section in ("NETS", "VIAS"):
        text = re.sub(rf"^{section}\s+\d+\s*;.*?^END {section}\b", "", text, flags=re.S | re.M)
    return text.split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF that the change starts from")
    parser.add_argument("--patched", required=True, help="DEF with the netlist edits, changed nets unrouted")
    parser.add_argument("--final", required=True, help="DEF that sign-off reads")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    options = parser.parse_args()

    layers, lef_vias = def_routing.read_tech(options.tech_lef)
    start = Layout(options.start, layers, lef_vias)
    patched = Layout(options.patched, layers, lef_vias)
    final = Layout(options.final, layers, lef_vias)
    changed = [plain_name(line) for line in Path(options.changed).read_text().split()]
    failures = []
    out = []

    # ------------------------------------------------------------ changed nets
    # Each changed net is in the patched DEF without wiring, and is routed in
    # the final DEF on M2 to M5, with V1 to V4 between them.
    rows = []
    lengths_total = Counter()
    for name in changed:
        if name not in patched.nets or name not in final.nets:
            failures.append(f"changed net {name} is missing from the patched or the final DEF")
            continue
        if patched.wiring(patched.nets[name]):
            failures.append(f"changed net {name} has wiring in the patched DEF")
        elements = final.wiring(final.nets[name])
        if not elements and len(final.nets[name].connections) >= 2:
            failures.append(f"changed net {name} has no wiring in the final DEF")
        wrong = set()
        for element in elements:
            if element[0] in ("wire", "rect") and element[1] not in ROUTE_LAYERS:
                wrong.add(element[1])
            elif element[0] == "via":
                wrong |= {layer for layer in final.via_layers.get(element[1], ["?"])
                          if layer not in OPEN_LAYERS}
        if wrong:
            failures.append(f"changed net {name} is routed on {' '.join(sorted(wrong))}")
        lengths = def_routing.wire_length(elements, final.dbu)
        lengths_total.update(lengths)
        before = start.wiring(start.nets[name]) if name in start.nets else Counter()
        vias = sum(count for element, count in elements.items() if element[0] == "via")
        rows.append([final.nets[name].name, len(final.nets[name].connections)]
                    + [f"{lengths[layer]:.2f}" for layer in ROUTE_LAYERS]
                    + [f"{sum(lengths.values()):.2f}", vias,
                       f"{sum(def_routing.wire_length(before, start.dbu).values()):.2f}" if name in start.nets else "new"])
    rows.append(["total", ""] + [f"{lengths_total[layer]:.2f}" for layer in ROUTE_LAYERS]
                + [f"{sum(lengths_total.values()):.2f}", "", ""])
    out.append(table("Changed nets, wire length by layer (um)",
                     ["Net", "Pins", *ROUTE_LAYERS, "Total", "Vias", "Before"], rows))

    # ------------------------------------------------------------ clock spacing
    # Sign-off's routing check holds nets with a non-default rule to the
    # LEF's spacing only, so the changed nets' distance to the wider spacing
    # of those nets (the clock roots) is measured here.
    rules = def_routing.nondefault_rules(final.text)
    widths, via_rects = def_routing.read_geometry(options.tech_lef, final.dbu)
    via_rects.update(def_routing.def_via_rects(final.text))
    ruled = {}
    for name, net in final.nets.items():
        if net.rule and name not in changed:
            if net.rule not in rules:
                failures.append(f"net {name} names an unknown rule {net.rule}")
                continue
            rule_widths = {layer: width for layer, (width, _) in rules[net.rule].items()}
            for element in final.wiring(net):
                for shape in def_routing.element_shapes(element, widths, via_rects, rule_widths):
                    if shape[0] in rules[net.rule]:
                        ruled.setdefault(shape[0], []).append((shape, rules[net.rule][shape[0]][1], name))
    closest = None
    for name in changed:
        if name not in final.nets:
            continue
        for element in final.wiring(final.nets[name]):
            for shape in def_routing.element_shapes(element, widths, via_rects, {}):
                for other, spacing, other_name in ruled.get(shape[0], []):
                    gap_x = max(0, other[1] - shape[3], shape[1] - other[3])
                    gap_y = max(0, other[2] - shape[4], shape[2] - other[4])
                    margin = (gap_x ** 2 + gap_y ** 2) ** 0.5 - spacing
                    if closest is None or margin < closest[0]:
                        closest = (margin, name, other_name, shape[0], spacing)
    if closest and closest[0] < 0:
        failures.append(f"changed net {closest[1]} lies {closest[0] + closest[4]:.0f} nm from {closest[2]} on "
                        f"{closest[3]}, under its rule's spacing of {closest[4]} nm")

    # ------------------------------------------------------------ other nets
    # Every other net, special nets included, keeps exactly its start wiring,
    # compared as segments, patches and vias.
    moved, layer_changes = [], Counter()
    changed_set = set(changed)
    for kind, start_nets, final_nets in (("net", start.nets, final.nets), ("special net", start.special, final.special)):
        for name in sorted(set(start_nets) | set(final_nets)):
            before = start.wiring(start_nets[name]) if name in start_nets else Counter()
            after = final.wiring(final_nets[name]) if name in final_nets else Counter()
            rule_before = start_nets[name].rule if name in start_nets else None
            rule_after = final_nets[name].rule if name in final_nets else None
            if before == after and rule_before == rule_after:
                continue
            for element in (before - after) + (after - before):
                for layer in def_routing.element_layers(element, final.via_layers | start.via_layers):
                    layer_changes[layer] += 1
            if kind == "special net" or name not in changed_set:
                moved.append(f"{kind} {name}")
    if moved:
        failures.append(f"{len(moved)} nets beyond the changed nets have other wiring than at the start: "
                        + ", ".join(moved[:SHOWN]) + (" ..." if len(moved) > SHOWN else ""))
    outside = sorted(layer for layer in layer_changes if layer not in OPEN_LAYERS)
    if outside:
        failures.append(f"shapes changed on {' '.join(outside)}")
    rows = [list(item) for item in layers_in_order(layer_changes, layers)]
    out.append(table("Layers whose shapes changed (segments, patches and vias added or removed)",
                     ["Layer", "Shapes"], rows or [["none", 0]]))

    # ------------------------------------------------------------ splice
    # The splice writes wiring only: every net keeps the patched DEF's pins,
    # and the DEF outside the nets and vias is the patched DEF's.
    lost = [name for name in patched.nets if name not in final.nets or
            Counter(patched.nets[name].connections) != Counter(final.nets[name].connections)]
    lost += [name for name in final.nets if name not in patched.nets]
    if lost:
        failures.append(f"{len(lost)} nets have other pins than in the patched DEF: " + ", ".join(lost[:SHOWN]))
    if outside_nets(patched.text) != outside_nets(final.text):
        failures.append("the final DEF differs from the patched DEF outside its nets and vias")

    rows = [["Nets in the final DEF", len(final.nets)],
            ["Special nets in the final DEF", len(final.special)],
            ["Changed nets", len(changed)],
            ["Nets whose wiring changed beyond the changed nets", len(moved)],
            ["Nets with other pins than in the patched DEF", len(lost)],
            ["Least margin to a non-default rule's spacing (nm)",
             f"{closest[0]:.0f} ({closest[1]} to {closest[2]}, {closest[3]})" if closest else "no ruled net"]]
    out.append(table("Nets compared with the start DEF", ["Nets", "Count"], rows))
    out.append("Nets moved beyond the changed nets: " + (", ".join(moved[:SHOWN]) or "none") + ".\n")
    out.append("Layers with changed shapes: " + (" ".join(
        layer for layer, _ in layers_in_order(layer_changes, layers)) or "none") + ".\n")

    print("\n".join(out))
    for failure in failures:
        print(f"status_route_check: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"status_route_check: PASS, {len(changed)} changed nets, no other net moved, "
          f"shapes changed only on {' '.join(OPEN_LAYERS)}")


def layers_in_order(layer_changes, layers):
    order = list(layers)
    return sorted(layer_changes.items(), key=lambda item: order.index(item[0]) if item[0] in order else 99)


if __name__ == "__main__":
    main()
