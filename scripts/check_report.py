# ----------------------------------------------------------------------------
# check_report.py: results, pending rows and verdict of a check
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

PENDING_FILE = Path("signoff/pending")


def pending_rows(prefix, path=PENDING_FILE):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key and key.startswith(prefix + "."):
            rows[key] = reason.strip()
    return rows


class Report:
    """Items of one check. A failing item listed in signoff/pending is open,
    and a listed item that passes fails, so that the row is removed."""

    def __init__(self, name, pending_file=PENDING_FILE):
        self.name = name
        self.items = []
        self.pending = pending_rows(name, pending_file)

    def add(self, key, passed, figure, detail=""):
        self.items.append((f"{self.name}.{key}", bool(passed), str(figure), detail))

    def error(self, key, message):
        self.add(key, False, "not run", message)

    def finish(self):
        passed = failed = open_items = 0
        width = max([len(item[0]) for item in self.items] + [20])
        for key, ok, figure, detail in self.items:
            if ok and key in self.pending:
                verdict, ok = "FAIL", False
                detail = (detail + "; " if detail else "") + "passes but is listed in signoff/pending"
            elif not ok and key in self.pending:
                verdict = "OPEN"
            else:
                verdict = "PASS" if ok else "FAIL"
            print(f"{verdict:<5} {key:<{width}}  {figure:<18} {detail}".rstrip())
            if verdict == "PASS":
                passed += 1
            elif verdict == "OPEN":
                open_items += 1
            else:
                failed += 1
        listed = {item[0] for item in self.items}
        for key in sorted(set(self.pending) - listed):
            print(f"FAIL  {key:<{width}}  {'-':<18} listed in signoff/pending but not measured")
            failed += 1
        if not self.items:
            print(f"FAIL  {self.name:<{width}}  {'-':<18} nothing was measured")
            failed += 1
        print(f"{self.name}: {passed} passed, {failed} failed, {open_items} open")
        return 1 if failed else 0


def run(report, body):
    """Run body(report); a crash is a failed item, never a pass."""
    try:
        body(report)
    except Exception as error:
        report.error("run", f"{type(error).__name__}: {error}")
    sys.exit(report.finish())
