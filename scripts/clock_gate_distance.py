#!/usr/bin/env python3
# ============================================================================
# clock_gate_distance.py: distance of each clock gate to its bank
# ============================================================================

import argparse
import collections
import re
import statistics

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_netlist(path):
    drivers, loads, cells = {}, collections.defaultdict(list), {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        cells[name] = master
        for pin, net in PIN.findall(body):
            net = net.strip().lstrip("\\")
            if pin in ("Y", "GCLK", "Q", "QN"):
                drivers[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return drivers, loads, cells


def bank(gate, drivers, loads, cells):
    """Clock pins of the flops behind a gate, through its sub-tree."""
    nets, flops = [drivers[(gate, "GCLK")]], []
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            if cells[name].startswith(("BUF", "INV")) and pin == "A":
                nets.append(drivers[(name, "Y")])
            elif pin == "CLK":
                flops.append(name)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_path")
    options = parser.parse_args()

    drivers, loads, cells = read_netlist(options.netlist)
    places = {match.group(1).replace("\\", ""): (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
              for match in PLACED.finditer(open(options.def_path).read())}
    gates = sorted(name for name, master in cells.items() if master.startswith("ICG"))
    if not gates:
        raise SystemExit("clock_gate_distance: no clock gate in the netlist")

    rows = []
    for gate in gates:
        flops = [places[flop] for flop in bank(gate, drivers, loads, cells)]
        if not flops or gate not in places:
            raise SystemExit(f"clock_gate_distance: {gate} has no placed bank")
        center_x = statistics.mean(x for x, _ in flops)
        center_y = statistics.mean(y for _, y in flops)
        distance = abs(places[gate][0] - center_x) + abs(places[gate][1] - center_y)
        radius = max(abs(x - center_x) + abs(y - center_y) for x, y in flops)
        rows.append((distance, gate, len(flops), radius))

    rows.sort()
    print(f"{'Gate':<48} {'Flops':>6} {'Distance um':>12} {'Bank radius um':>15}")
    for distance, gate, count, radius in rows:
        print(f"{gate:<48} {count:>6} {distance:>12.1f} {radius:>15.1f}")
    print(f"{len(rows)} gates, distance to the bank's centre median "
          f"{statistics.median(row[0] for row in rows):.1f} um, largest {rows[-1][0]:.1f} um")


if __name__ == "__main__":
    main()
