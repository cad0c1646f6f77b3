#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py: turn top-level ports of a netlist into wires
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True, type=Path)
    options = parser.parse_args()

    text = options.netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(options.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: module {options.top} not found in {options.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]

    # The port stays as a net of the same name, so its driver keeps its load.
    for port in options.port:
        if port not in ports:
            sys.exit(f"remove_ports: {port} is not a port of {options.top}")
        ports.remove(port)
        start = header.end()
        body = text[start:]
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
        text = text[:start] + body

    new_header = f"module {options.top} ({', '.join(ports)});"
    text = text[:header.start()] + new_header + text[header.end():]
    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)


if __name__ == "__main__":
    main()
