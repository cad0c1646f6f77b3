#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# status_splice.py: join the changed nets' wiring into the patched DEF
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import re
from pathlib import Path

import def_routing
from layout_db import plain_name

PIN = re.compile(r"\(\s*\S+\s+\S+\s*\)")
WIRING_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def statement_spans(text, section):
    """Span and plain name of every statement of a section, in file order."""
    start, end, _ = def_routing.section_span(text, section)
    spans = {}
    position = start
    for match in re.finditer(r"[ \t];[ \t]*\n", text[start:end]):
        stop = start + match.end()
        name = text[position:stop].split(None, 2)[1]
        spans[plain_name(name)] = (position, stop)
        position = stop
    if text[position:end].strip():
        raise SystemExit(f"status_splice: unreadable end of {section}")
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the netlist edits, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    patched = Path(options.patched).read_text()
    routed = Path(options.routed).read_text()
    changed = [plain_name(line) for line in Path(options.changed).read_text().split()]
    if not changed:
        raise SystemExit(f"status_splice: {options.changed} names no net")

    # ------------------------------------------------------------ wiring of the changed nets
    routed_spans = statement_spans(routed, "NETS")
    patched_spans = statement_spans(patched, "NETS")
    wiring = {}
    for name in changed:
        if name not in routed_spans or name not in patched_spans:
            raise SystemExit(f"status_splice: net {name} is missing from the routed or the patched DEF")
        statement = routed[slice(*routed_spans[name])]
        found = WIRING_START.search(statement)
        if not found and len(PIN.findall(statement.split("+", 1)[0])) < 2:
            continue
        if not found:
            raise SystemExit(f"status_splice: net {name} has no wiring in {options.routed}")
        body = statement[found.start():].rstrip()
        wiring[name] = body[:-1].rstrip()
        if WIRING_START.search(patched[slice(*patched_spans[name])]):
            raise SystemExit(f"status_splice: net {name} already has wiring in {options.patched}")

    # ------------------------------------------------------------ vias
    # A via that the router generated for the changed nets is defined in the
    # scratch DEF only, so its definition is carried over.
    _, lef_vias = def_routing.read_tech(options.tech_lef)
    patched_vias, _ = def_routing.def_vias(patched)
    routed_vias, routed_statements = def_routing.def_vias(routed)
    used = set()
    for name in wiring:
        for word in wiring[name].split():
            if word in routed_vias or word in lef_vias:
                used.add(word)
    added = sorted(via for via in used if via not in lef_vias and via not in patched_vias)

    # ------------------------------------------------------------ splice
    pieces, position = [], 0
    for name in sorted(wiring, key=lambda net: patched_spans[net][0]):
        begin, stop = patched_spans[name]
        statement = patched[begin:stop].rstrip()
        head = statement[:-1].rstrip()
        pieces += [patched[position:begin], head, "\n      ", wiring[name], " ;\n"]
        position = stop
    pieces.append(patched[position:])
    text = "".join(pieces)

    if added:
        match = re.search(r"^VIAS\s+(\d+)\s*;", text, re.M)
        if not match:
            raise SystemExit("status_splice: the patched DEF has no VIAS section for the new vias")
        count = int(match.group(1)) + len(added)
        end = re.search(r"^END VIAS", text, re.M).start()
        definitions = "".join(f"    {routed_statements[via]}\n" for via in added)
        text = text[:match.start()] + f"VIAS {count} ;" + text[match.end():end] + definitions + text[end:]

    Path(options.out).write_text(text)
    print(f"status_splice: {len(changed)} nets joined into {options.out}, {len(added)} vias added")


if __name__ == "__main__":
    main()
