#!/usr/bin/env python3
# Deliberate bad input for the RC correlation: one endpoint under 100 ps of
# global-route slack made to lose 40 ps more on extraction, and one just
# above it 80 ps more.
# ----------------------------------------------------------------------------
# correlation_lossy_endpoint.py: extracted endpoints with two large losses
# ----------------------------------------------------------------------------
# Run: python3 tests/faults/correlation_lossy_endpoint.py GRT_TSV EXTRACTED_TSV OUT_DIR
#      then rcx/correlate.py with --extracted OUT_DIR, which must fail on the
#      loss under 100 ps and on the share above it.

import csv
import sys
from pathlib import Path

estimates_path, extracted_path, out_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
estimates = {row["endpoint"]: float(row["slack"]) for row in csv.DictReader(estimates_path.open(), delimiter="\t")}
rows = list(csv.DictReader(extracted_path.open(), delimiter="\t"))

targets = {}
for row in rows:
    slack = estimates.get(row["endpoint"])
    if slack is None:
        continue
    band = "near" if 30.0 <= slack < 100.0 else "far" if 100.0 <= slack < 120.0 else None
    if band and band not in targets:
        targets[band] = row["endpoint"]
if len(targets) != 2:
    sys.exit(f"correlation_lossy_endpoint: no endpoint in each band of {estimates_path}")

extra = {targets["near"]: 40.0, targets["far"]: 80.0}
for row in rows:
    if row["endpoint"] in extra:
        row["arrival"] = f"{float(row['arrival']) + extra[row['endpoint']]:.3f}"
        row["slack"] = f"{float(row['slack']) - extra[row['endpoint']]:.3f}"
        print(f"correlation_lossy_endpoint: {row['endpoint']} loses {extra[row['endpoint']]:g} ps more")

out_dir.mkdir(parents=True, exist_ok=True)
target = out_dir / extracted_path.name
with target.open("w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=rows[0].keys(), delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
