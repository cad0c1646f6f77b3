#!/usr/bin/env python3
# ============================================================================
# status_design.py: design descriptions of the patched source copy
# ============================================================================

import argparse
import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    if any(path.startswith(prefix) for prefix in COPIED):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="copy of the sources, relative to the project root")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("designs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    for source in args.designs:
        design = json.loads(source.read_text())
        design["files"] = [moved(path, args.copy) for path in design["files"]]
        design["bench"]["files"] = [moved(path, args.copy) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"], args.copy)
        for path in design["files"] + design["bench"]["files"] + [design["model"]]:
            if not pathlib.Path(path).is_file():
                print(f"status_design: {source}: {path} is missing", file=sys.stderr)
                return 1
        target = args.out / source.name
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"status_design: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
