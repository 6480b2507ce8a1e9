#!/usr/bin/env python3
"""Router DRC of the change"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="judge the router's DRC report of the change's box")
parser.add_argument("--nets", required=True, help="file with the changed nets' names, one a line")
parser.add_argument("--box-of", metavar="DEF", help="print the box around the changed nets' wiring in DEF, widened by 2 um")
parser.add_argument("--report", help="report of the router's check")
parser.add_argument("--log", help="log of the session that wrote it")
parser.add_argument("--start-report", help="report of the same check in the same box of the start")
parser.add_argument("--start-log", help="log of the session that wrote it")
args = parser.parse_args()


def fail(message):
    print(f"eco3 drc: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def violations_of(report, log):
    """Each violation is a type line, a sources line and a box line."""
    box = re.search(r"^eco3 drc: box (.*) \(database units\)", read(log), re.M)
    if not box:
        fail(f"{log} names no box: the check did not run")
    found = []
    for block in [block for block in read(report).split("violation type: ") if block.strip()]:
        lines = block.strip().splitlines()
        if len(lines) != 3 or not lines[1].strip().startswith("srcs:") or "bbox" not in lines[2]:
            fail(f"unparsed violation in {report}: {' / '.join(lines)}")
        found.append((lines[0].strip(), frozenset(re.findall(r"net:(\S+)", lines[1])), lines[2].strip()))
    return box.group(1), found


names = set(read(args.nets).split())
if not names:
    fail(f"{args.nets} names no net")

if args.box_of:
    text = read(args.box_of)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{args.box_of} has no UNITS or NETS section")
    xs, ys, seen = [], [], set()
    for entry in section.group(1).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        seen.add(words[1])
        last = None
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        routing = re.sub(r"RECT \( [^)]* \)", "", routing)
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", routing):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            xs.append(x)
            ys.append(y)
            last = (x, y)
    if seen != names:
        fail(f"nets not in {args.box_of}: {' '.join(sorted(names - seen))}")
    if not xs:
        fail(f"no changed net has wiring in {args.box_of}")
    margin = 2 * int(units.group(1))
    print(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    sys.exit(0)
if not (args.report and args.log and args.start_report and args.start_log):
    fail("give the two reports and their logs, or --box-of")
box, final = violations_of(args.report, args.log)
start_box, start = violations_of(args.start_report, args.start_log)
if box != start_box:
    fail(f"the start was checked in box {start_box}, the change in {box}")

# The change may bring no violation of its own, and may take none away from the nets it leaves alone
changed = [violation for violation in final if violation[1] & names]
others = sorted(violation for violation in final if not violation[1] & names)
before = sorted(violation for violation in start if not violation[1] & names)
for kind, sources, place in changed:
    print(f"eco3 drc: {kind} of {', '.join(sorted(sources))}, {place}")
print(f"eco3 drc: box {box}: {len(final)} violations after the change, {len(changed)} on changed nets; "
      f"{len(start)} before it")
print(f"eco3 drc: {len(others)} violations between unchanged nets, {len(before)} of them before the change")
if changed:
    fail(f"{len(changed)} violations touch a changed net")
if others != before:
    fail("the violations between unchanged nets differ from the start's")
print("eco3 drc: PASS, no violation touches a changed net, and the others are the start's")
