#!/usr/bin/env python3
"""Design review runs"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Hold each row of the design review to the run that covers it.")
parser.add_argument("--review", required=True, help="design review table (reStructuredText list-table)")
parser.add_argument("--design", required=True, action="append", help="design file of one configuration, for its bench runs")
parser.add_argument("--report", required=True, action="append", help="report.json of that configuration's whole sign-off run")
parser.add_argument("--log", action="append", default=[], metavar="CHECK=LOG",
                    help="log of one of the project's own checks, as 'the clock report=build/flow/final/clock_mre_func_slow.log'")
args = parser.parse_args()
if len(args.design) != len(args.report):
    sys.exit("review: FAIL each design file needs the report of its own sign-off run")

# Runs of the flow that rows name, by the start of their text, and the sign-off checks that judge each
FLOW_RUNS = [
    ("first synthesis cell count", ["size"]),
    ("first IR run", ["ir"]),
    ("global-route congestion map", ["routing"]),
    ("the integration notes, and the input budget on ``hresetn``", ["sdc", "slack"]),
    ("the mutant proofs", ["mutants"]),
]

# Sign-off's checks by the terms that rows use for them after "sign-off's"
SIGNOFF_TERMS = [
    (r"port budgets?", "sdc"),
    (r"setup|hold", "slack"),
    (r"clocks?\b(?! report)", "clocks"),
]

# The project's own checks that rows name, by the start of their text, and the line that each of their
# logs must hold
OWN_CHECKS = {
    "the clock report": r"^clock report: \w+ passed$",
    "the spare report": r"^spares: pass \d+ complete clusters",
    "the floorplan check": r"^check: all passed$",
    "the scan shift": r"^scan: PASS \d+ chains$",
}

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

# Read each configuration's bench runs and checks
configs = {}
for design_path, report_path in zip(args.design, args.report):
    with open(design_path) as design:
        bench_runs = {}
        for plusargs in json.load(design)["bench"]["plusargs"]:
            found = re.search(r"\+test=(\w+)", plusargs)
            if found:
                bench_runs.setdefault(found.group(1), []).append(",".join(word.lstrip("+") for word in plusargs.split()))
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        sys.exit(f"review: FAIL no report read from {report_path}: {error}")
    if not report.get("name") or not report.get("checks"):
        sys.exit(f"review: FAIL {report_path} names no configuration or holds no check")
    if report["name"] in configs:
        sys.exit(f"review: FAIL two reports of {report['name']}")
    configs[report["name"]] = dict(path=report_path, bench_runs=bench_runs, checks=report["checks"])
    print(f"review: {report['name']} from {report_path}, {len(bench_runs)} bench runs, {len(report['checks'])} checks")
check_names = {name for config in configs.values() for name in config["checks"]}

# Read the logs of the project's own checks
own_logs = {}
for entry in args.log:
    name, _, path = entry.partition("=")
    if name not in OWN_CHECKS or not path:
        sys.exit(f"review: FAIL '{entry}' is not a log of a known check")
    own_logs.setdefault(name, []).append(path)


def item_status(checks, check, name):
    for item in checks.get(check, {}).get("items", []):
        if item["name"] == name:
            return item["status"]
    return None


def judge_check(check, named):
    """A named configuration must pass the check; otherwise one must judge it and none may fail it."""
    seen = []
    chosen = named or list(configs)
    seen += [f"check {check}: not in the report of {config}" for config in chosen if check not in configs[config]["checks"]]
    judged = [(config, configs[config]["checks"][check].get("status")) for config in chosen
              if configs[config]["checks"].get(check, {}).get("status", "n/a") != "n/a"]
    if named:
        seen += [f"check {check}: not judged in {config}" for config in named if config not in dict(judged)]
    elif not judged:
        seen.append(f"check {check}: judged in no configuration")
    seen += [f"check {check} in {config}: {status}" for config, status in judged if status != "pass"]
    return seen


def judge_bench(test, named):
    """The run must pass on the RTL and both netlists in each configuration that has it, and in each named one."""
    seen = []
    chosen = [config for config in named or configs if test in configs[config]["bench_runs"]]
    if not chosen:
        seen.append(f"{test}: not a bench run of {' or '.join(named or configs)}")
    seen += [f"{test}: not a bench run of {config}" for config in named if config not in chosen]
    for config in chosen:
        for run in configs[config]["bench_runs"][test]:
            for check, name in (("bench", f"run/{run}"), ("gatesim", f"synth/{run}"), ("gatesim", f"final/{run}")):
                status = item_status(configs[config]["checks"], check, name)
                if status != "pass":
                    seen.append(f"{check} {name} in {config}: {status or 'not in the report'}")
    return seen


def judge_own(name):
    """Every log of the check must exist and hold its pass line."""
    if name not in own_logs:
        return [f"{name}: no log given"]
    seen = []
    for path in own_logs[name]:
        try:
            with open(path) as log:
                if not re.search(OWN_CHECKS[name], log.read(), re.M):
                    seen.append(f"{name}: {path} holds no pass")
        except OSError:
            seen.append(f"{name}: no log {path}")
    return seen


def lock_not_compared():
    """The lock check is N/A in every report, as in a clone with no lock beside it: return its reason."""
    states = [config["checks"].get("lock") for config in configs.values()]
    if not all(state and state.get("status") == "n/a" for state in states):
        return None
    return f"the lock check had nothing to compare: no lock beside this clone (N/A in {' and '.join(configs)})"


misses = 0
unjudged = 0
for row, case, severity, fix, covered in rows:
    # Gather what the row names: configurations, flow runs, own checks, bench runs and sign-off checks
    named = [word for word in re.findall(r"``(\w+)``", covered) if word in configs]
    if re.search(r"\b(at both grades|in both configurations)\b", covered):
        named = list(configs)
    flow_checks = next((names for start, names in FLOW_RUNS if covered.startswith(start)), [])
    own_checks = [name for name in OWN_CHECKS if re.search(rf"\b{re.escape(name)}\b", covered)]
    words = [] if flow_checks else [word for word in re.findall(r"``(?:\+test=)?(\w+)``", covered) if word not in configs]
    words += [word for word in re.findall(r"\bthe (\w+) checks?\b", covered) if word in check_names]
    for terms in re.findall(r"\bsign-off's ([^.;]+)", covered):
        words += [check for pattern, check in SIGNOFF_TERMS if re.search(rf"\b({pattern})", terms)]
    # Every bench run of each configuration, each judged in the configurations that have it
    own_runs = []
    if re.search(r"\b(every|all|the other) bench runs?\b", covered):
        own_runs = sorted({test for config in named or configs for test in configs[config]["bench_runs"]})

    # Judge each of them. A lock check that compared nothing leaves its part of the row not judged.
    seen = []
    reasons = []
    for check in flow_checks:
        seen += judge_check(check, named)
    for own_check in own_checks:
        seen += judge_own(own_check)
    for word in dict.fromkeys(words):
        if word == "lock" and lock_not_compared():
            reasons.append(lock_not_compared())
        elif any(word in configs[config]["bench_runs"] for config in named or configs):
            seen += judge_bench(word, named)
        elif word in check_names:
            seen += judge_check(word, named)
        else:
            seen.append(f"{word}: not a bench run or a sign-off check")
    for test in own_runs:
        if test not in words:
            seen += judge_bench(test, [config for config in named or configs if test in configs[config]["bench_runs"]])
    if not (flow_checks or own_checks or words or own_runs):
        seen.append(f"'{covered}' names no bench run, sign-off check or known flow run")
    judged_parts = len(flow_checks) + len(own_checks) + len(dict.fromkeys(words + own_runs)) - len(reasons)
    if seen:
        misses += 1
        print(f"review: MISS {row} ({severity}): " + "; ".join(seen))
    elif reasons and not judged_parts:
        unjudged += 1
        print(f"review: not judged {row} ({severity}): " + "; ".join(reasons))
    else:
        print(f"review: pass {row} ({severity}): {covered}" + "".join(f"; not judged: {reason}" for reason in reasons))

if misses:
    print(f"review: FAIL {misses} of {len(rows)} rows not covered by a passing run")
    sys.exit(1)
if unjudged:
    print(f"review: {len(rows) - unjudged} of the {len(rows)} rows are covered by a passing run, {unjudged} not judged")
else:
    print(f"review: every one of the {len(rows)} rows is covered by a passing run")
