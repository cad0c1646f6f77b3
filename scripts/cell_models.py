# ----------------------------------------------------------------------------
# cell_models.py: kit cell models for every flavour, macro stubs
# ----------------------------------------------------------------------------

import os
import re
from pathlib import Path

MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def write_models(out_dir, masters, lef):
    """Write the models that a netlist of these masters needs into out_dir.

    The kit ships models of the RVT cells only. The LVT and SLVT cells have
    the same function, so their models are the RVT modules under the other
    suffix. Macros get stubs whose outputs are unknown, so that a result that
    depends on them shows as X.
    """
    out_dir.mkdir(parents=True, exist_ok=True)
    files, defined = [], set()
    renamed = []
    for name in MODEL_FILES:
        path = MODEL_DIR / name
        if not path.exists():
            raise FileNotFoundError(f"kit model {path} is missing")
        files.append(str(path))
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            defined.add(f"{match.group(1)}_ASAP7_75t_R")
            for suffix in ("L", "SL"):
                renamed.append(match.group(0).replace(f"{match.group(1)}_ASAP7_75t_R",
                                                      f"{match.group(1)}_ASAP7_75t_{suffix}", 1))
                defined.add(f"{match.group(1)}_ASAP7_75t_{suffix}")
    flavours = out_dir / "cells_lvt_slvt.v"
    flavours.write_text("`timescale 1ns/10ps\n" + "\n\n".join(renamed) + "\n")
    files.append(str(flavours))

    stubs = []
    for master in sorted(set(masters) - defined):
        cell = lef.get(master)
        if cell is None:
            raise KeyError(f"no model and no LEF for cell {master}")
        signal_pins = {name: pin for name, pin in cell["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND")}
        if signal_pins and cell["class"] != "BLOCK":
            raise KeyError(f"no model for standard cell {master}")
        buses = {}
        for name, pin in signal_pins.items():
            base, _, index = name.partition("[")
            width = int(index.rstrip("]")) + 1 if index else 1
            direction = buses.get(base, (pin["direction"], 0))[0]
            buses[base] = (direction, max(width, buses.get(base, (None, 0))[1]))
        ports = ", ".join(buses)
        lines = [f"module {master} ({ports});"]
        for base, (direction, width) in sorted(buses.items()):
            range_text = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"  {direction.lower()}{range_text} {base};")
            if direction == "OUTPUT":
                lines.append(f"  assign {base} = 'x;")
        lines.append("endmodule")
        stubs.append("\n".join(lines))
    stub_file = out_dir / "macro_stubs.v"
    stub_file.write_text("`timescale 1ns/10ps\n" + "\n\n".join(stubs) + "\n")
    files.append(str(stub_file))
    return files
