#!/usr/bin/env python3
"""ECO 2 before-and-after table"""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="table the capture registers' timing before and after ECO 2")
parser.add_argument("tables", nargs="+", help="TSV files of flow/eco2_paths.tcl")
args = parser.parse_args()

rows = {}
for path in args.tables:
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows[(row["layout"], row["sdc"], row["corner"], row["kind"], row["object"])] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"eco2 table: FAIL cannot read {path}: {error}")

keys = sorted({(sdc, corner, kind, name) for layout, sdc, corner, kind, name in rows})
failed = 0
print(f"{'SDC':<22} {'corner':<6} {'figure':<14} {'object':<40} {'2.1':>9} {'2.2':>9} {'change':>8}")
for sdc, corner, kind, name in keys:
    before = rows.get(("2.1", sdc, corner, kind, name))
    after = rows.get(("2.2", sdc, corner, kind, name))
    if after is None:
        print(f"eco2 table: FAIL no 2.2 figure for {kind} {name} at {corner} under {sdc}")
        failed += 1
        continue
    change = "" if before is None else f"{after - before:+8.1f}"
    text = "-" if before is None else f"{before:9.1f}"
    print(f"{sdc:<22} {corner:<6} {kind:<14} {name:<40} {text:>9} {after:9.1f} {change:>8}")
    if kind.endswith("slack_ps"):
        if after < 0:
            print(f"eco2 table: FAIL {name} has {after:.1f} ps of {kind[:-3]} at {corner} under {sdc}")
            failed += 1
if failed:
    sys.exit(1)
print("eco2 table: pass, every slack positive")
