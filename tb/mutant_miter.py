#!/usr/bin/env python3
# ============================================================================
# mutant_miter.py: sources of the descriptor mutant miter build
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

# Sign-off mutant 9 holds s2_valid at 1 in the scan unit's descriptor valid.
MUTATED_FILE = "rtl/cce_scan.sv"
ORIGINAL = "scan_desc_valid <= s2_valid & s2_end & !s2_bad;"
MUTATED = "scan_desc_valid <= 1'b1 & s2_end & !s2_bad;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    (out / "mutant").mkdir(parents=True, exist_ok=True)
    design = json.loads(pathlib.Path("design.json").read_text())
    files = [name for name in design["files"] if name.startswith("rtl/")]
    top = design["top"]

    # Module names of the design
    modules = []
    for name in files:
        modules += re.findall(r"^\s*module\s+(\w+)", pathlib.Path(name).read_text(), re.M)
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")

    # The original top under another name, so that the miter can take its place
    text = pathlib.Path(f"rtl/{top}.sv").read_text()
    renamed, count = re.subn(rf"^(\s*module\s+){top}\b", rf"\g<1>{top}_original", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutant_miter: no single module {top} in rtl/{top}.sv")
    (out / f"{top}_original.sv").write_text(renamed)

    # A copy of every design file with its modules renamed, and the mutation
    # in the scan unit
    for name in files:
        text = pathlib.Path(name).read_text()
        if name == MUTATED_FILE:
            if text.count(ORIGINAL) != 1:
                sys.exit(f"mutant_miter: '{ORIGINAL}' is not found once in {name}")
            text = text.replace(ORIGINAL, MUTATED)
        text = pattern.sub(lambda match: match.group(1) + "_mutant", text)
        (out / "mutant" / pathlib.Path(name).name).write_text(text)

    print(f"mutant_miter: {len(files)} files in {out / 'mutant'}, {MUTATED_FILE}: {MUTATED}")


if __name__ == "__main__":
    main()
