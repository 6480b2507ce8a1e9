#!/usr/bin/env python3
"""Design review runs"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Hold each row of the design review to the run that covers it.")
parser.add_argument("--review", required=True, help="design review table (reStructuredText list-table)")
parser.add_argument("--design", required=True, action="append", help="design file, for the bench runs; once for each sign-off run")
parser.add_argument("--report", required=True, action="append", help="report.json of the whole sign-off run of that design")
args = parser.parse_args()
if len(args.design) != len(args.report):
    sys.exit("review: FAIL each design file needs the report of its own sign-off run")

# Runs of the flow that rows name, by the start of their text, and the sign-off checks that judge each
FLOW_RUNS = [
    ("first synthesis cell count", ["size"]),
    ("first IR run", ["ir"]),
    ("global-route congestion map", ["routing"]),
    ("the integration notes, and the input budget on ``hresetn``", ["sdc", "slack"]),
    ("the frozen check", ["frozen"]),
    ("the mutant proofs", ["mutants"]),
]

# Read the rows: each starts with '* - ' and its fifth cell is the run that covers it
with open(args.review) as review:
    text = review.read()
rows = []
for block in re.split(r"\n   \* - ", text)[1:]:
    cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n     - ", block)]
    if len(cells) != 5:
        sys.exit(f"review: FAIL row '{cells[0]}' has {len(cells)} cells, not 5")
    rows.append(cells)
if len(rows) < 2 or rows[0][0] != "Row":
    sys.exit(f"review: FAIL no table with a header row read from {args.review}")
rows = rows[1:]

# Read each run's bench runs and checks
runs = []
for design_path, report_path in zip(args.design, args.report):
    with open(design_path) as design:
        bench_runs = {}
        for plusargs in json.load(design)["bench"]["plusargs"]:
            found = re.search(r"\+test=(\w+)", plusargs)
            if found:
                bench_runs.setdefault(found.group(1), []).append(",".join(word.lstrip("+") for word in plusargs.split()))
    with open(report_path) as report_file:
        checks = json.load(report_file).get("checks", {})
    runs.append((report_path, bench_runs, checks))


def item_status(checks, check, name):
    for item in checks.get(check, {}).get("items", []):
        if item["name"] == name:
            return item["status"]
    return None


misses = 0
for row, case, severity, fix, covered in rows:
    flow_checks = next((names for start, names in FLOW_RUNS if covered.startswith(start)), None)
    tests = re.findall(r"``(\w+)``", covered)
    seen = []
    if flow_checks:
        for check in flow_checks:
            judged = [(path, checks[check].get("status")) for path, _, checks in runs
                      if check in checks and checks[check].get("status") != "n/a"]
            if not judged:
                seen.append(f"check {check}: judged in no report")
            seen += [f"check {check} in {path}: {status}" for path, status in judged if status != "pass"]
    elif tests:
        for test in tests:
            benches = [(path, bench_runs[test], checks) for path, bench_runs, checks in runs if test in bench_runs]
            if not benches:
                seen.append(f"{test}: not a bench run")
            for path, plusargs, checks in benches:
                for run in plusargs:
                    for check, name in (("bench", f"run/{run}"), ("gatesim", f"synth/{run}"), ("gatesim", f"final/{run}")):
                        status = item_status(checks, check, name)
                        if status != "pass":
                            seen.append(f"{check} {name} in {path}: {status or 'not in the report'}")
    else:
        seen.append(f"'{covered}' names no bench run or known flow run")
    if seen:
        misses += 1
        print(f"review: MISS {row} ({severity}): " + "; ".join(seen))
    else:
        print(f"review: pass {row} ({severity}): {covered}")

if misses:
    print(f"review: FAIL {misses} of {len(rows)} rows not covered by a passing run")
    sys.exit(1)
print(f"review: every one of the {len(rows)} rows is covered by a passing run")
