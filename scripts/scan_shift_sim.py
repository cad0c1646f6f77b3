#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py: shift simulation through every scan chain
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import random
import shlex
import subprocess
from pathlib import Path

import cell_models
import check_report
import layout_db

CHAINS = 16
CLOCKS = ("clk", "apb_clk")
HELD_HIGH = ("rst_n", "apb_rst_n", "scan_en")
ERROR_LIMIT = 20


def expected_chain(chain, length):
    """Polarity of each flop and of scan_out relative to the bit shifted in.

    SDFH has only QN, so each stage inverts on top of any inverter in front
    of its SI. A chain that could not be traced is taken as plain SDFH stages
    with no inverter between them.
    """
    if chain["broken"]:
        inversions, output_inversions = [0] * length, 0
    else:
        inversions, output_inversions = chain["inversions"], chain["output_inversions"]
    polarity, stored = [], 0
    for index, extra in enumerate(inversions):
        stored = (extra if index == 0 else stored ^ 1 ^ extra) & 1
        polarity.append(stored)
    output = (polarity[-1] ^ 1 ^ output_inversions) & 1 if polarity else 0
    return polarity, output


def bits_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def escaped(name):
    return "\\" + name + " "


def write_bench(path, netlist, chains, lengths, seed):
    generator = random.Random(seed)
    longest = max(lengths)
    cycles = 2 * longest + 4
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]

    # Ports
    inputs = sorted({port.split("[")[0] for port, info in netlist.ports.items() if info["direction"] == "INPUT"})
    outputs = sorted({port.split("[")[0] for port, info in netlist.ports.items() if info["direction"] != "INPUT"})
    widths = {}
    for port in netlist.ports:
        base, _, index = port.partition("[")
        widths[base] = max(widths.get(base, 1), int(index.rstrip("]")) + 1 if index else 1)
    for name in inputs:
        value = "'1" if name in HELD_HIGH else "'0"
        lines.append(f"  logic [{widths[name] - 1}:0] {name} = {value};")
    for name in outputs:
        lines.append(f"  wire  [{widths[name] - 1}:0] {name};")
    lines.append("  int errors = 0;")
    lines.append(f"  int chain_errors [{CHAINS}];")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in inputs + outputs)
    lines.append(f"  piautos_cce dut (\n{connections}\n  );")
    lines.append("")

    # Streams and expected outputs
    plans = []
    for chain, length in zip(chains, lengths):
        stream = [generator.randint(0, 1) for _ in range(cycles)]
        polarity, output = expected_chain(chain, length)
        expect = [stream[t - length + 1] ^ output if t >= length - 1 else 0 for t in range(cycles)]
        check = [1 if t >= length - 1 else 0 for t in range(cycles)]
        plans.append((chain, length, stream, polarity, expect, check))
        index = chain["index"]
        lines.append(f"  localparam logic [{cycles - 1}:0] STREAM_{index} = {bits_literal(stream)};")
        lines.append(f"  localparam logic [{cycles - 1}:0] EXPECT_{index} = {bits_literal(expect)};")
        lines.append(f"  localparam logic [{cycles - 1}:0] CHECK_{index}  = {bits_literal(check)};")
    lines.append("")

    # Flop contents after the first full load, for the order of each traced chain
    load_cycle = longest - 1
    lines.append("  task automatic check_flops();")
    for chain, length, stream, polarity, _, _ in plans:
        if chain["broken"]:
            continue
        for position, name in enumerate(chain["flops"]):
            value = (stream[load_cycle - position] ^ polarity[position] ^ 1) & 1
            lines.append(f"    if (dut.{escaped(name)}.QN !== 1'b{value}) begin errors++; chain_errors[{chain['index']}]++; "
                         f"if (errors <= {ERROR_LIMIT}) $display(\"SCAN SHIFT MISMATCH chain {chain['index']} "
                         f"position {position} {name}: %b, expected {value}\", dut.{escaped(name)}.QN); end")
    lines.append("  endtask")
    lines.append("")

    # Shift
    lines.append("  initial begin")
    lines.append("    foreach (chain_errors[index]) chain_errors[index] = 0;")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    for chain, *_ in plans:
        index = chain["index"]
        lines.append(f"      scan_in[{index}] = STREAM_{index}[t];")
    lines.append("      #5;")
    for clock in CLOCKS:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #4;")
    for chain, *_ in plans:
        index = chain["index"]
        lines.append(f"      if (CHECK_{index}[t] && scan_out[{index}] !== EXPECT_{index}[t]) begin errors++; chain_errors[{index}]++; "
                     f"if (errors <= {ERROR_LIMIT}) $display(\"SCAN SHIFT MISMATCH chain {index} cycle %0d: "
                     f"scan_out %b, expected %b\", t, scan_out[{index}], EXPECT_{index}[t]); end")
    lines.append(f"      if (t == {load_cycle}) check_flops();")
    lines.append("      #1;")
    for clock in CLOCKS:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    foreach (chain_errors[index]) $display(\"SCAN SHIFT CHAIN %0d %0d\", index, chain_errors[index]);")
    lines.append("    if (errors == 0) $display(\"SCAN SHIFT PASS\");")
    lines.append("    else $display(\"SCAN SHIFT FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    results = "build/flow/results/asap7/piautos_cce/base"
    parser.add_argument("--netlist", type=Path, default=Path(f"{results}/3_place.v"))
    parser.add_argument("--chains", type=Path,
                        default=Path("build/flow/reports/asap7/piautos_cce/base/scan_chains.txt"))
    parser.add_argument("--work", type=Path, default=Path("build/scan_shift"))
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top} and {files} in place of the top and file list")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    def body(report):
        lef = layout_db.read_lef(layout_db.kit_lef_files())
        netlist = layout_db.read_verilog(options.netlist, "piautos_cce", lef)
        listed = layout_db.read_chain_report(options.chains)
        chains = layout_db.trace_chains(netlist, CHAINS)

        # Structure against the flow's report
        lengths = []
        for chain in chains:
            entry = listed.get(chain["index"])
            traced = len(chain["flops"])
            if entry is None:
                report.add(f"chain{chain['index']}.trace", False, f"{traced} traced", "not in the chain report")
                lengths.append(max(traced, 1))
                continue
            lengths.append(entry["length"])
            ok = not chain["broken"] and traced == entry["length"] and \
                chain["flops"][0] == entry["first"] and chain["flops"][-1] == entry["last"]
            detail = chain["broken"] or ("" if ok else f"report lists {entry['length']} from {entry['first']} "
                                                       f"to {entry['last']}")
            report.add(f"chain{chain['index']}.trace", ok, f"{traced} of {entry['length']}", detail)

        # Simulation
        options.work.mkdir(parents=True, exist_ok=True)
        masters = {instance["master"] for instance in netlist.instances.values()}
        files = cell_models.write_models(options.work / "models", masters, lef)
        bench = options.work / "scan_shift_tb.sv"
        cycles = write_bench(bench, netlist, chains, lengths, options.seed)
        file_list = options.work / "files.f"
        file_list.write_text("\n".join(files + [str(options.netlist.resolve()), str(bench.resolve())]) + "\n")
        command = options.simulate.format(top="scan_shift_tb", files=shlex.quote(str(file_list)))
        log = options.work / "scan_shift.log"
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        output = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in output if line.startswith("SCAN SHIFT PASS") or line.startswith("SCAN SHIFT FAIL")]
        mismatches = [line for line in output if line.startswith("SCAN SHIFT MISMATCH")]
        for line in mismatches[:ERROR_LIMIT]:
            print(line)
        counts = {}
        for line in output:
            words = line.split()
            if line.startswith("SCAN SHIFT CHAIN") and len(words) == 5:
                counts[int(words[3])] = int(words[4])
        finished = result.returncode == 0 and len(verdicts) == 1 and len(counts) == CHAINS
        for chain, length in zip(chains, lengths):
            ok = finished and counts.get(chain["index"]) == 0
            detail = f"{counts.get(chain['index'], 'unknown')} mismatches, see {log}" if finished \
                else f"no verdict (exit {result.returncode}), see {log}"
            report.add(f"chain{chain['index']}.shift", ok, f"{cycles} cycles", "" if ok else detail)

    check_report.run(check_report.Report("scan_shift"), body)


if __name__ == "__main__":
    main()
