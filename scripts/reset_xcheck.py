#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py: four-state reset check of the RTL top
# ----------------------------------------------------------------------------

import sys

sys.dont_write_bytecode = True

import argparse
import shlex
import subprocess
from pathlib import Path

import check_report

TESTS = ["core", "apb", "core_power_up", "apb_power_up"]
BENCH = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", type=Path, default=sorted(Path("rtl").glob("*.sv")))
    parser.add_argument("--models", nargs="*", type=Path, default=sorted(Path("tb/models").glob("*.sv")))
    parser.add_argument("--top-file", type=Path, default=Path("rtl/piautos_cce.sv"),
                        help="file that must hold the top, so that a missing top fails")
    parser.add_argument("--work", type=Path, default=Path("build/reset_xcheck"))
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {top} and {files} in place of the top and file list")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    def body(report):
        if not options.top_file.exists():
            raise FileNotFoundError(f"the top {options.top_file} is missing")
        if options.top_file.resolve() not in [path.resolve() for path in options.rtl]:
            raise ValueError(f"{options.top_file} is not among the RTL files")
        options.work.mkdir(parents=True, exist_ok=True)
        file_list = options.work / "files.f"
        sources = [path.resolve() for path in options.models + options.rtl] + [BENCH]
        file_list.write_text("\n".join(str(path) for path in sources) + "\n")

        for test in TESTS:
            command = options.simulate.format(top="reset_xcheck_tb", files=shlex.quote(str(file_list)))
            log = options.work / f"{test}.log"
            with open(log, "w") as handle:
                result = subprocess.run(shlex.split(command) + [f"+test={test}", f"+seed={options.seed}"],
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=900)
            lines = log.read_text(errors="replace").splitlines()
            verdicts = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
            findings = [line.strip() for line in lines if "XCHECK" in line and "PASS" not in line
                        and not line.startswith("XCHECK FAIL")]
            ok = result.returncode == 0 and verdicts == [f"XCHECK PASS {test}"]
            if ok:
                detail = ""
            elif verdicts:
                detail = f"{findings[0][:110] if findings else verdicts[0]}; see {log}"
            else:
                detail = f"no verdict (exit {result.returncode}); see {log}"
            report.add(test, ok, "known" if ok else "unknown" if verdicts else "not run", detail)

    check_report.run(check_report.Report("reset_xcheck"), body)


if __name__ == "__main__":
    main()
