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


WRITTEN = []


def write_if_changed(path, text):
    WRITTEN.append(path)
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
    parser.add_argument("--settings", required=True, type=Path, help="the kit's settings")
    parser.add_argument("--block", required=True, type=Path, help="the block's macros and extra don't-use cells")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--platform-dir", type=Path)
    options = parser.parse_args()

    settings = tomllib.loads(options.settings.read_text())
    block = tomllib.loads(options.block.read_text())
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
    macros = block.get("macros", {}).get("names", [])
    macro_views = settings["macro_views"]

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
        header, properties, sites, blocks = lef_body(kit_file(macro_views["lef"].format(name=macro)).read_text())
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
            source = kit_file(macro_views["liberty"].format(name=macro))
            target = out / "lib" / corner / source.name
            write_if_changed(target, source.read_text())
            files.append(target)
        libraries[corner] = files

    # ------------------------------------------------------------ cell lists
    lists = settings["lists"]
    block_dont_use = block.get("lists", {}).get("dont_use", [])
    suffix = {flavour: kit["cell_suffix"].format(tag=tag) for flavour, tag in flavours.items()}
    bases = {flavour: [name.removesuffix(suffix[flavour]) for name in names] for flavour, names in cells.items()}
    main_flavour = next(iter(flavours))

    def lef_name(flavour):
        return kit["cell_lef"].format(tag=flavours[flavour])

    def across(label, patterns, keep=(), chosen_flavours=None):
        """Kit cells that the patterns name. A pattern that names no cell
        stops the run, because a misspelt entry would drop out unseen."""
        chosen_flavours = chosen_flavours or list(flavours)
        result = []
        for pattern in patterns:
            if not any(expand([pattern], bases[flavour]) for flavour in chosen_flavours):
                sys.exit(f"make_tech: {label} names '{pattern}', which is no cell of the kit in "
                         f"{', '.join(chosen_flavours)} ({', '.join(lef_name(flavour) for flavour in chosen_flavours)})")
        for flavour in chosen_flavours:
            picked = [base for base in expand(patterns, bases[flavour]) if base not in keep]
            result.extend(base + suffix[flavour] for base in picked)
        return result

    def single(label, base, flavour=main_flavour):
        name = base + suffix[flavour]
        if name not in cells[flavour]:
            sys.exit(f"make_tech: {label} names '{base}', which is no cell of the kit in {flavour} "
                     f"({lef_name(flavour)})")
        return name

    def entry(key, source=options.settings):
        return f"{source} [lists] {key}"

    keep = set(lists["dont_use_keep"])
    across(entry("dont_use_keep"), keep)
    across(entry("dont_use", options.block), block_dont_use)
    dont_use = across(entry("dont_use"), lists["dont_use"] + block_dont_use, keep=keep)
    synthesis_dont_use = sorted(set(dont_use) | set(across(entry("synthesis_dont_use"), lists["synthesis_dont_use"])))
    clock_tree = across(entry("clock_tree"), lists["clock_tree"], chosen_flavours=lists["clock_tree_flavours"])
    hold = across(entry("hold"), lists["hold"], chosen_flavours=lists["hold_flavours"])
    fill = [single(entry("fill"), base, flavour) for flavour in flavours for base in lists["fill"]]
    tie = {"high": single(entry("tie_high"), lists["tie_high"]), "low": single(entry("tie_low"), lists["tie_low"])}
    tap = single(entry("tap"), lists["tap"])

    barred = set(dont_use)
    for key, names in (("clock_tree", clock_tree), ("hold", hold)):
        if barred & set(names):
            sys.exit(f"make_tech: {entry(key)} holds don't-use cells: {sorted(barred & set(names))}")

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

    # tech.mk names the output folder, so it is left out of the hashes.
    outputs = sorted(set(path for path in WRITTEN if path.name != "tech.mk"))
    manifest = {
        "settings": {str(options.settings): digest(options.settings), str(options.block): digest(options.block)},
        "platform": str(platform),
        "macros": macros,
        "inputs": {str(path): digest(path) for path in sorted(set(inputs))},
        "outputs": {str(path.relative_to(out)): digest(path) for path in outputs},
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
