#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gate_count.py: clock gates and gated flops of a netlist
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import re
from collections import Counter, defaultdict

import layout_db


def clock_path(netlist, net):
    """Root port of a clock net and the clock gates on the way to it."""
    gates = []
    for _ in range(1000):
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gates
        kind, name, _pin = driver
        if kind == "port":
            return name, gates
        master = netlist.master(name)
        if layout_db.BUFFER.match(master) or layout_db.INVERTER.match(master):
            net = netlist.net_of(name, "A")
        elif layout_db.CLOCK_GATE.match(master):
            gates.append(name)
            net = netlist.net_of(name, "CLK")
        else:
            return None, gates
    return None, gates


def register_name(instance):
    """Register of a flop instance: the name without bit index or cell suffix."""
    name = instance.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def logic_depth(netlist, net, depths):
    """Cells between a flop output or port and the net, on the longest way."""
    net = netlist.resolve(net)
    if net in depths:
        return depths[net]
    depths[net] = 0
    driver = netlist.drivers.get(net)
    if driver is not None and driver[0] == "cell" and not netlist.is_flop(driver[1]):
        name = driver[1]
        master = netlist.master(name)
        inputs = [pin_net for pin, pin_net in netlist.instances[name]["pins"].items()
                  if pin_net is not None and netlist.pin_direction(master, pin) == "INPUT"]
        depths[net] = 1 + max((logic_depth(netlist, pin_net, depths) for pin_net in inputs), default=0)
    return depths[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="piautos_cce")
    parser.add_argument("--ungated", metavar="CLOCK", help="list the registers on CLOCK that no gate drives")
    parser.add_argument("--depth", action="store_true", help="list each gate with the logic depth of its enable")
    options = parser.parse_args()

    netlist = layout_db.read_verilog(options.netlist, options.top, layout_db.read_lef(layout_db.kit_lef_files()))

    flops = Counter()
    gated = Counter()
    gates = Counter()
    untraced = []
    ungated_bits = Counter()
    enable_depth = {}
    depths = {}
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if layout_db.CLOCK_GATE.match(master):
            root, _ = clock_path(netlist, instance["pins"].get("CLK"))
            gates[root] += 1
            if options.depth:
                enable_depth[name] = logic_depth(netlist, instance["pins"].get("ENA"), depths)
        elif netlist.is_flop(name):
            root, on_way = clock_path(netlist, instance["pins"].get("CLK"))
            if root is None:
                untraced.append(name)
                continue
            flops[root] += 1
            if on_way:
                gated[root] += 1
            elif root == options.ungated:
                ungated_bits[register_name(name)] += 1

    print(f"{'Clock':<10}{'Gates':>8}{'Flops':>8}{'Gated':>8}{'Share':>9}")
    for root in sorted(flops):
        share = 100.0 * gated[root] / flops[root]
        print(f"{root:<10}{gates[root]:>8}{flops[root]:>8}{gated[root]:>8}{share:>8.1f}%")

    if options.ungated:
        print(f"\nRegisters on {options.ungated} without a gate")
        for register, bits in sorted(ungated_bits.items()):
            print(f"  {bits:>5}  {register}")

    if options.depth:
        print("\nCells on the longest way into each gate's enable")
        for name, depth in sorted(enable_depth.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {depth:>5}  {name}")

    # A flop whose clock does not lead back to a port would be left out of
    # every share above, so the count stops instead.
    if untraced or not flops:
        sys.exit(f"clock_gate_count: {len(untraced)} flops with no clock port, e.g. {untraced[:3]}"
                 if untraced else "clock_gate_count: no flops found")


if __name__ == "__main__":
    main()
