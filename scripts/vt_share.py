#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed DEF, against the hand-off limit."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit-pct", type=float, default=28.0)
args = parser.parse_args()

component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
counts = {"SL": 0, "L": 0, "R": 0}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = component.match(line)
        if not match:
            continue
        master = match.group(1)
        # fill, taps and decaps are not logic
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if flavor:
            counts[flavor.group(1)] += 1

total = sum(counts.values())
if total == 0:
    print(f"vt share: no standard cells found in {args.def_file}")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
print(f"vt share: {counts['SL']} SLVT of {total} cells ({share:.1f}%), LVT {counts['L']}, RVT {counts['R']}, limit {args.limit_pct:.0f}%")
sys.exit(0 if share <= args.limit_pct else 1)
