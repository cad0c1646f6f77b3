#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_excerpts.py: worst and known-risk paths of a sign-off run
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# ---------------------------------------------------------------- units
# Units by instance prefix, and interfaces by port prefix
UNITS = [
    ("u_frag_in",    "fragment input"),
    ("u_scan",       "scan"),
    ("u_tile_ctrl",  "tile control"),
    ("u_ptr_coder",  "pointer coder"),
    ("u_residual",   "residual path"),
    ("u_packer",     "packer"),
    ("u_raw_expand", "raw expander"),
    ("u_wb_out",     "writeback out"),
    ("u_apb_regs",   "APB registers"),
    ("u_cfg_cdc",    "config crossing"),
    ("u_rst_",       "reset sync"),
    ("u_color_buf",  "color buffer"),
    ("u_map_buf",    "map buffer"),
    ("u_code_tab",   "code table"),
    ("u_stage_buf",  "staging buffer"),
]

PORTS = [
    ("frag_", "fragment port"),
    ("wb_",   "writeback port"),
    ("apb_",  "APB port"),
    ("scan_", "scan port"),
]

# ---------------------------------------------------------------- stages
# Each register is given the cycle whose work it captures, counted from R,
# the cycle of the map and color read. The code table words are registered
# in R+2, the coding step is R+3 and the residual path takes R+3 to R+6, so
# chunks are registered in R+7 and merged in R+8.
STAGES = {
    "u_tile_ctrl": [
        (r"(rd_|issued_|enc_buf)", "R read"),
        (r"(tile_|check_|slot_ready|desc_)", "tile set-up"),
        (r"(stage_state|drain_next|record_)", "drain phase"),
        (r"(scan_buf|pair_)", "scan hand-off"),
        (r"", "control"),
    ],
    "u_ptr_coder": [
        (r"(map_valid|map_buf|map_first|map_last|map_column0)", "R read"),
        (r"(word_|issue_|left_top|map_addr_buf)", "R+1 table read"),
        (r"step_", "R+2 table words"),
        (r"(state|length_state|gather_)", "R+3 coding step"),
        (r"(pair_|hold_split|raw_held|bits_held|prefix_held|esc_len_held)", "R+4 code finish"),
        (r"", "encode"),
    ],
    "u_residual": [
        (r"row_buf", "R read"),
        (r"row_fetch", "R+1 table read"),
        (r"row_step", "R+2 table words"),
        (r"(frag_list|sub_)", "R+3 residual"),
        (r"(minimum|mask|diff_value|second|place_)", "R+4 subtraction"),
        (r"lane_", "R+5 lanes"),
        (r"tree_", "R+6 concatenation"),
        (r"(chunk_|raw_lanes)", "R+7 chunk"),
        (r"", "encode"),
    ],
    "u_packer":     [(r"", "R+8 merge")],
    "u_frag_in":    [(r"", "scan phase")],
    "u_scan":       [(r"", "scan phase")],
    "u_wb_out":     [(r"", "drain phase")],
    "u_apb_regs":   [(r"", "APB")],
    "u_cfg_cdc":    [(r"", "crossing")],
    "u_rst_":       [(r"", "reset")],
    "u_color_buf":  [(r"", "scan write, R read")],
    "u_map_buf":    [(r"", "scan write, R read")],
    "u_code_tab":   [(r"", "R+1 table read")],
    "u_stage_buf":  [(r"", "R+8 write, drain read")],
}

PORT_STAGES = {"frag_": "scan phase", "wb_": "drain phase", "apb_": "APB", "scan_": "test"}

# ---------------------------------------------------------------- known risks
# Endpoints of the known-risk paths, from the RTL. wb_ready reaches only the
# fill count and the output select copies of the writeback queue, and the
# staging read enable follows from the fill count one cycle later. The rest
# are the paths that the 1.25 GHz grade re-pipelined or left closest.
RISKS = [
    ("wb_ready to fill count and output select", r"u_wb_out\.(fill|read_select|select_valid)", r"^wb_ready$"),
    ("staging read address",                     r"u_wb_out\.read_addr\[.*/D$", r""),
    ("staging read enable (ce_in)",              r"u_stage_buf\d\.u_macro/ce_in$", r""),
    ("output select to wb_data",                 r"^wb_data\[", r""),
    ("coding step, next state",                  r"u_ptr_coder\.state\[.*/D$", r""),
    ("coding step, lane 1 state and lengths",    r"u_ptr_coder\.gather_(state1|length1)\[.*/D$", r""),
    ("code finish, split and head bits",         r"u_ptr_coder\.pair_bits_head\[.*/D$", r""),
    ("residual lanes",                           r"u_residual\.lane_result\[.*/D$", r""),
    ("scan range tree",                          r"u_scan\.s2_(min|max)\[.*/D$", r""),
]


def fail(message):
    sys.exit(f"path_excerpts: {message}")


def clean(name):
    """Register name as in the RTL: the synthesis suffix and escapes go."""
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return prefix, unit
    for prefix, interface in PORTS:
        if name.startswith(prefix):
            return prefix, interface
    return "", "top"


def stage_of(name):
    prefix, _ = unit_of(name)
    if prefix in PORT_STAGES:
        return PORT_STAGES[prefix]
    register = name.split(".", 1)[-1]
    for pattern, stage in STAGES.get(prefix, []):
        if re.match(pattern, register):
            return stage
    return "--"


def place(name):
    return f"{unit_of(name)[1]}, {stage_of(name)}"


# ---------------------------------------------------------------- reports
def read_paths(report):
    if not report.is_file():
        fail(f"no path report {report}")
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \(", block, re.M)
        pin = re.search(r"^.*[\^v] (\S+) \([^)]*\)\n\s+\S+\s+data arrival time", block, re.M)
        if not (end and group and slack and pin):
            fail(f"a path of {report} lacks its endpoint, group or slack")
        paths.append({"slack": float(slack.group(1)), "group": group.group(1).strip(),
                      "start": clean(start), "end": clean(pin.group(1))})
    if not paths:
        fail(f"{report} holds no path")
    return sorted(paths, key=lambda path: path["slack"])


def read_endpoints(facts, side):
    """Every endpoint's worst slack and its startpoint, from the timing
    step's own record of the run."""
    if not facts.is_file():
        fail(f"no endpoint record {facts}")
    ends = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side and len(fields) >= 7:
            ends.append({"slack": float(fields[4]), "role": fields[2],
                         "end": clean(fields[5]), "start": clean(fields[6])})
    if not ends:
        fail(f"{facts} holds no {side} slack")
    return ends


def print_worst(timing, mode, corner, check, count):
    report = timing / mode / corner / f"{check}.rpt"
    paths = read_paths(report)[:count]
    print(f"{check.capitalize()}, {mode}, {corner}: {count} worst paths ({report.relative_to(timing.parent)})")
    for path in paths:
        print(f"  {path['slack'] * 1000:7.1f} ps  {path['group']:<10}  {path['start']}  ->  {path['end']}")
        print(f"  {'':10}  {'':<10}  {place(path['start'])}  ->  {place(path['end'])}")
    print()


def print_data_hold(timing, mode, corner):
    """The worst hold paths are often scan shift paths, so the worst one that
    ends on a data pin is given as well."""
    facts = timing / mode / corner / "sta.tsv"
    ends = [end for end in read_endpoints(facts, "min") if not end["end"].endswith("/SI")]
    if not ends:
        fail(f"no hold endpoint outside the scan inputs in {facts}")
    worst = min(ends, key=lambda end: end["slack"])
    print(f"Hold, {mode}, {corner}: worst endpoint that is not a scan input ({facts.relative_to(timing.parent)})")
    print(f"  {worst['slack'] * 1000:7.1f} ps  {'':<10}  {worst['start']}  ->  {worst['end']}")
    print(f"  {'':10}  {'':<10}  {place(worst['start'])}  ->  {place(worst['end'])}")
    print()


def print_risks(timing, mode, corner):
    facts = timing / mode / corner / "sta.tsv"
    ends = read_endpoints(facts, "max")
    print(f"Known-risk paths, setup, {mode}, {corner} (worst endpoint of each, {facts.relative_to(timing.parent)})")
    print(f"  {'Path':<42} {'Slack ps':>9} {'Ends':>5}  Worst endpoint  <-  its startpoint")
    for label, end_pattern, start_pattern in RISKS:
        found = [end for end in ends
                 if re.search(end_pattern, end["end"]) and re.search(start_pattern, end["start"])]
        if not found:
            fail(f"no setup endpoint for '{label}' in {facts}")
        worst = min(found, key=lambda end: end["slack"])
        print(f"  {label:<42} {worst['slack'] * 1000:9.1f} {len(found):5d}  {worst['end']}  <-  {worst['start']}")
    print()


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="routed DEF of the build")
    parser.add_argument("--config", type=Path, help="sign-off configuration, whose files.def the layout must be")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    summary = args.run / "report.json"
    if not summary.is_file():
        fail(f"no {summary}")
    report = json.loads(summary.read_text())
    timing = args.run / "timing"

    # The excerpts must come from the layout that is drawn beside them. A
    # frozen check also lists its start DEF, so the layout is looked up by
    # its own path.
    inputs = report.get("inputs", {})
    layout_key = os.path.relpath(os.path.abspath(args.layout))
    if args.config:
        try:
            files_def = tomllib.loads(args.config.read_text())["files"]["def"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"no files.def in {args.config}: {error}")
        if os.path.normpath(files_def) != os.path.normpath(layout_key):
            fail(f"{args.config} signs off {files_def}, not {layout_key}")
    defs = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    read = defs.get(layout_key) or (next(iter(defs.values())) if len(defs) == 1 else None)
    if read is None:
        fail(f"{summary} names no DEF {layout_key} among its inputs ({', '.join(sorted(defs)) or 'none'})")
    if not args.layout.is_file():
        fail(f"no DEF {args.layout}")
    built = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    if built != read:
        fail(f"the sign-off run read another layout than {args.layout} (sha256 {read[:12]}, now {built[:12]})")
    print(f"Sign-off run {os.path.relpath(args.run)}: SIGNOFF {report['verdict']} for {report['top']} "
          f"(signoff {report['version']}), DEF sha256 {read[:12]}")
    print()

    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        fail(f"no timing modes under {timing}")
    for mode in modes:
        print_worst(timing, mode, "SS", "setup", args.count)
        print_worst(timing, mode, "FF", "hold", args.count)
        print_data_hold(timing, mode, "FF")
    print_risks(timing, "func", "SS")


if __name__ == "__main__":
    main()
