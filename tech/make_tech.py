#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_tech.py: technology set-up generated from the installed kit
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write_if_changed(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


# ---------------------------------------------------------------- LEF
def lef_body(text):
    """Header lines, property definitions, site and macro blocks of a LEF."""
    lines = text.splitlines()
    header, properties, site, macros = [], [], [], []
    block, name, kind = [], None, None
    for line in lines:
        stripped = line.strip()
        if kind is None:
            if re.match(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR)\b", stripped):
                header.append(stripped)
            elif stripped == "PROPERTYDEFINITIONS":
                kind, block = "properties", []
            elif stripped.startswith("SITE "):
                kind, name, block = "site", stripped.split()[1], [line]
            elif stripped.startswith("MACRO "):
                kind, name, block = "macro", stripped.split()[1], [line]
            continue
        if kind == "properties":
            if stripped == "END PROPERTYDEFINITIONS":
                properties.extend(block)
                kind = None
            else:
                block.append(line)
            continue
        block.append(line)
        if stripped == f"END {name}":
            (site if kind == "site" else macros).append((name, "\n".join(block)))
            kind, name = None, None
    return header, properties, site, macros


def split_tech(text):
    """The technology LEF up to END LIBRARY, and where its properties end."""
    body = text[: text.rindex("END LIBRARY")].rstrip() + "\n"
    return body


def merge_properties(tech, extra):
    present = set(re.findall(r"^\s*(\w+\s+\w+)\s", tech, re.M))
    missing = [line for line in extra if " ".join(line.split()[:2]) not in present]
    if not missing:
        return tech
    marker = "END PROPERTYDEFINITIONS"
    if marker in tech:
        return tech.replace(marker, "\n".join(missing) + "\n" + marker, 1)
    return tech + "PROPERTYDEFINITIONS\n" + "\n".join(missing) + "\nEND PROPERTYDEFINITIONS\n"


# ---------------------------------------------------------------- lists
def expand(patterns, bases):
    chosen = []
    for base in bases:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            chosen.append(base)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--platform-dir", type=Path)
    options = parser.parse_args()

    settings = tomllib.loads(options.settings.read_text())
    kit = settings["kit"]
    platform = options.platform_dir or Path(os.environ["FLOW_HOME"]) / "platforms" / kit["platform"]
    out = options.out
    inputs = []

    def kit_file(relative):
        path = platform / relative
        if not path.exists():
            sys.exit(f"make_tech: kit file {path} is missing")
        inputs.append(path)
        return path

    flavours = settings["flavours"]
    macros = settings["macros"]["names"]

    # ------------------------------------------------------------ merged LEF
    tech_text = split_tech(kit_file(kit["tech_lef"]).read_text())
    site_block, cell_blocks, extra_properties = None, [], []
    cells = {}
    for flavour, tag in flavours.items():
        header, properties, sites, blocks = lef_body(kit_file(kit["cell_lef"].format(tag=tag)).read_text())
        if site_block is None and sites:
            site_block = sites[0][1]
        cell_blocks.extend(text for _, text in blocks)
        cells[flavour] = [name for name, _ in blocks]
    for macro in macros:
        header, properties, sites, blocks = lef_body(kit_file(settings["macros"]["lef"].format(name=macro)).read_text())
        extra_properties.extend(properties)
        cell_blocks.extend(text for name, text in blocks if name == macro)
        if macro not in [name for name, _ in blocks]:
            sys.exit(f"make_tech: {macro} has no MACRO block")
    if site_block is None:
        sys.exit("make_tech: no SITE in the cell LEFs")

    tech_text = merge_properties(tech_text, extra_properties)
    library_header = "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n"
    properties = ("PROPERTYDEFINITIONS\n" + "\n".join(extra_properties) + "\nEND PROPERTYDEFINITIONS\n"
                  if extra_properties else "")
    cells_text = (library_header + properties + "\n" + site_block + "\n\n"
                  + "\n\n".join(cell_blocks) + "\n\nEND LIBRARY\n")
    merged_text = tech_text + "\n" + site_block + "\n\n" + "\n\n".join(cell_blocks) + "\n\nEND LIBRARY\n"
    tech_only = tech_text + "\nEND LIBRARY\n"

    write_if_changed(out / "lef" / "tech.lef", tech_only)
    write_if_changed(out / "lef" / "cells.lef", cells_text)
    write_if_changed(out / "lef" / "merged.lef", merged_text)

    # ------------------------------------------------------------ Liberty
    libraries = {}
    for corner in settings["corners"]:
        files = []
        for flavour in flavours:
            for group, date in settings["groups"].items():
                name = None
                for gz in (".gz", ""):
                    candidate = platform / kit["liberty"].format(group=group, flavour=flavour, corner=corner,
                                                                 date=date, gz=gz)
                    if candidate.exists():
                        name = candidate
                        break
                if name is None:
                    sys.exit(f"make_tech: no {group} {flavour} {corner} Liberty in the kit")
                inputs.append(name)
                target = out / "lib" / corner / name.name.removesuffix(".gz")
                write_if_changed(target, read_text(name))
                files.append(target)
        for macro in macros:
            source = kit_file(settings["macros"]["liberty"].format(name=macro))
            target = out / "lib" / corner / source.name
            write_if_changed(target, source.read_text())
            files.append(target)
        libraries[corner] = files

    # ------------------------------------------------------------ cell lists
    lists = settings["lists"]
    suffix = {flavour: f"_ASAP7_75t_{tag}" for flavour, tag in flavours.items()}
    bases = {flavour: [name.removesuffix(suffix[flavour]) for name in names] for flavour, names in cells.items()}
    main_flavour = next(iter(flavours))

    def full(flavour_names, flavour):
        return [name + suffix[flavour] for name in flavour_names]

    def across(patterns, keep=(), chosen_flavours=None):
        result = []
        for flavour in chosen_flavours or flavours:
            picked = [base for base in expand(patterns, bases[flavour]) if base not in keep]
            result.extend(full(picked, flavour))
        return result

    def single(base, flavour=main_flavour):
        name = base + suffix[flavour]
        if name not in cells[flavour]:
            sys.exit(f"make_tech: {name} is not in the kit")
        return name

    dont_use = across(lists["dont_use"], keep=set(lists["dont_use_keep"]))
    synthesis_dont_use = sorted(set(dont_use) | set(across(lists["synthesis_dont_use"])))
    clock_tree = across(lists["clock_tree"], chosen_flavours=lists["clock_tree_flavours"])
    hold = across(lists["hold"], chosen_flavours=lists["hold_flavours"])
    fill = [single(base, flavour) for flavour in flavours for base in lists["fill"]]
    tie = {"high": single(lists["tie_high"]), "low": single(lists["tie_low"])}
    tap = single(lists["tap"])

    every_cell = {name for names in cells.values() for name in names}
    for label, names in (("dont_use", dont_use), ("clock_tree", clock_tree), ("hold", hold), ("fill", fill)):
        stray = [name for name in names if name not in every_cell]
        if stray:
            sys.exit(f"make_tech: {label} names cells outside the kit: {stray}")
    barred = set(dont_use)
    for label, names in (("clock_tree", clock_tree), ("hold", hold)):
        if barred & set(names):
            sys.exit(f"make_tech: {label} holds don't-use cells: {sorted(barred & set(names))}")

    lists_dir = out / "lists"
    for label, names in (("dont_use", dont_use), ("synthesis_dont_use", synthesis_dont_use),
                         ("clock_tree", clock_tree), ("hold", hold), ("fill", fill),
                         ("tie", [tie["high"], tie["low"]]), ("tap", [tap])):
        write_if_changed(lists_dir / f"{label}.txt", "\n".join(names) + "\n")

    # ------------------------------------------------------------ make include
    gds = [str(kit_file(kit["cell_gds"].format(tag=tag))) for tag in flavours.values()]
    make_lines = [
        "# generated by tech/make_tech.py",
        f"TECH_SITE          := {kit['site']}",
        f"TECH_LEF_TECH      := {out / 'lef' / 'tech.lef'}",
        f"TECH_LEF_CELLS     := {out / 'lef' / 'cells.lef'}",
        f"TECH_LEF_MERGED    := {out / 'lef' / 'merged.lef'}",
        f"TECH_GDS           := {' '.join(gds)}",
    ]
    for corner, files in libraries.items():
        make_lines.append(f"TECH_LIB_{corner:<11}:= {' '.join(str(path) for path in files)}")
    make_lines += [
        f"TECH_DONT_USE      := {' '.join(dont_use)}",
        f"TECH_SYNTH_DONT_USE := {' '.join(synthesis_dont_use)}",
        f"TECH_CLOCK_TREE    := {' '.join(clock_tree)}",
        f"TECH_HOLD          := {' '.join(hold)}",
        f"TECH_FILL          := {' '.join(fill)}",
        f"TECH_TIE_HIGH      := {tie['high']} H",
        f"TECH_TIE_LOW       := {tie['low']} L",
        f"TECH_TAP           := {tap}",
        f"TECH_MACROS        := {' '.join(macros)}",
    ]
    write_if_changed(out / "tech.mk", "\n".join(make_lines) + "\n")

    manifest = {
        "settings": str(options.settings),
        "platform": str(platform),
        "inputs": {str(path): digest(path) for path in sorted(set(inputs))},
        "counts": {
            "cells": {flavour: len(names) for flavour, names in cells.items()},
            "dont_use": len(dont_use),
            "clock_tree": len(clock_tree),
            "hold": len(hold),
            "fill": len(fill),
        },
    }
    write_if_changed(out / "manifest.json", json.dumps(manifest, indent=2) + "\n")


if __name__ == "__main__":
    main()
