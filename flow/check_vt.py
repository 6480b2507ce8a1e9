#!/usr/bin/env python3
"""Spodumene-MRE threshold-voltage mix"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Count the standard cells of a DEF by threshold voltage.")
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, in percent of the cells")
args = parser.parse_args()

# Fill and tap cells are not counted, since they hold no logic
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
flavour = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Read the placed components
counts = {"SL": 0, "L": 0, "R": 0}
others = 0
in_components = False
with open(args.def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            in_components = False
            continue
        if in_components and words[0] == "-" and len(words) >= 3:
            master = words[2]
            found = flavour.search(master)
            if found and not physical.match(master):
                counts[found.group(1)] += 1
            elif not found:
                others += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt: FAIL no standard cells read from {args.def_path}")
share = 100.0 * counts["SL"] / total
print(f"vt: {total} logic cells: {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT; {others} macros and others")
if share > args.max_slvt:
    print(f"vt: FAIL SLVT share {share:.2f}% of cells, at most {args.max_slvt:g}%")
    sys.exit(1)
print(f"vt: pass SLVT share {share:.2f}% of cells, at most {args.max_slvt:g}%")
