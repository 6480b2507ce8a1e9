#!/usr/bin/env python3
"""ECO 3 wiring splice"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="put the routed changed nets and the branch into the changed netlist's DEF")
parser.add_argument("--start", required=True, help="DEF of the release that the change starts from")
parser.add_argument("--netlist", required=True, help="DEF of the changed netlist, the branch's net with its old wiring")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="file with the changed nets' names, one a line")
parser.add_argument("--branch", required=True, help="net that keeps its wiring and gains the branch")
parser.add_argument("--layers", default="M2-M4", help="lowest and highest metal of the new wiring")
parser.add_argument("--out", required=True, help="DEF to write")
args = parser.parse_args()


def fail(message):
    print(f"eco3 splice: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def net_entries(lines, path):
    """Start and end line of each net of the NETS section."""
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no whole NETS section")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            fail(f"{path} line {index + 1}: no net begins here")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {name} has no end")
        if name in entries:
            fail(f"{path}: net {name} is written twice")
        entries[name] = (first, index + 1)
        index += 1
    return entries


def split_entry(text, where):
    """Header with the connections, and the list of routed segments."""
    body = text.strip()
    if not body.endswith(";"):
        fail(f"{where} does not end with ';'")
    body = body[:-1]
    if "+ ROUTED" not in body:
        return body.strip(), []
    head, routing = body.split("+ ROUTED", 1)
    if "+" in routing:
        fail(f"{where} has a statement after its wiring, which the splice does not take")
    segments = [" ".join(segment.split()) for segment in routing.split(" NEW ")]
    return head.strip(), segments


def connections(head):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return sorted(pins)


def level(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail(f"layer {name} is not a metal")
    return int(match.group(1))


bottom, top = (level(name) for name in args.layers.split("-"))


def check_layers(name, segments):
    """A new wire lies on the allowed metals, and a new via joins two of them or a cell pin below."""
    for segment in segments:
        words = segment.split()
        layer = level(words[0])
        via = words[-1] if not words[-1].endswith(")") else None
        if via is None and not bottom <= layer <= top:
            fail(f"net {name}: wire on {words[0]} outside {args.layers}: {segment}")
        if via is not None and not (bottom - 1 <= layer and layer + 1 <= top):
            fail(f"net {name}: via {via} from {words[0]} outside {args.layers}: {segment}")


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


names = [name for name in open(args.nets).read().split() if name]
if not names or args.branch not in names:
    fail(f"{args.nets} names no net, or not the branch's net {args.branch}")
start = read_lines(args.start)
netlist = read_lines(args.netlist)
routed = read_lines(args.routed)
start_entries = net_entries(start, args.start)
netlist_entries = net_entries(netlist, args.netlist)
routed_entries = net_entries(routed, args.routed)
print(f"eco3 splice: {len(netlist_entries)} nets in {args.netlist}, {len(routed_entries)} in {args.routed}")

# The routing session's tap pin on the branch's held wiring
text = "".join(routed)
match = re.search(r"^\s*- eco3_tap \+ NET (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                  r".*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.S | re.M)
if not match or match.group(1) != args.branch:
    fail(f"{args.routed} has no tap pin on {args.branch}")
tap_layer = match.group(2)
dx0, dy0, dx1, dy1, px, py = (int(value) for value in match.groups()[2:])
tap = (px + dx0, py + dy0, px + dx1, py + dy1)
print(f"eco3 splice: tap on {tap_layer} ({tap[0]} {tap[1]}) ({tap[2]} {tap[3]})")

replacements = {}
for name in names:
    for entries, path in ((netlist_entries, args.netlist), (routed_entries, args.routed)):
        if name not in entries:
            fail(f"net {name} is missing from {path}")
    first, last = netlist_entries[name]
    old_head, old_segments = split_entry("".join(netlist[first:last]), f"net {name} in {args.netlist}")
    first, last = routed_entries[name]
    new_head, new_segments = split_entry("".join(routed[first:last]), f"net {name} in {args.routed}")
    check_layers(name, new_segments)

    if name != args.branch:
        if connections(old_head) != connections(new_head):
            fail(f"net {name} connects other pins in the two files")
        if old_segments:
            fail(f"net {name} is still routed in {args.netlist}")
        replacements[name] = "".join(routed[slice(*routed_entries[name])])
        print(f"eco3 splice: {name}: {len(connections(new_head))} pins, "
              f"{str(len(new_segments)) + ' segments' if new_segments else 'no wiring (one pin)'}")
        continue

    # The branch's net: its 2.1 segments exactly, then the branch from the tap
    if name not in start_entries:
        fail(f"net {name} is missing from {args.start}")
    first, last = start_entries[name]
    _, start_segments = split_entry("".join(start[first:last]), f"net {name} in {args.start}")
    if old_segments != start_segments:
        fail(f"net {name}: its wiring in {args.netlist} is not its wiring in {args.start}")
    session = [pin for pin in connections(new_head) if pin != ("PIN", "eco3_tap")]
    if len(session) != len(connections(new_head)) - 1:
        fail(f"net {name} does not reach the tap pin in {args.routed}")
    if not set(session) < set(connections(old_head)):
        fail(f"net {name}: the session's pins {session} are not among the netlist's")
    if not new_segments:
        fail(f"net {name} has no branch in {args.routed}")
    points = [tuple(int(value) for value in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(
        segment.replace("*", "") for segment in new_segments))]
    if not any(inside(point, tap) for point in points):
        fail(f"net {name}: no point of the branch lies on the tap")
    # Keep both files' lines as written, so that the DEF reads back and writes out the same
    old_lines = netlist[slice(*netlist_entries[name])]
    new_lines = routed[slice(*routed_entries[name])]
    if not old_lines[1].lstrip().startswith("+ ROUTED") or not new_lines[1].lstrip().startswith("+ ROUTED"):
        fail(f"net {name}: the wiring does not begin on the line after the pins")
    if not old_lines[-1].endswith(" ;\n") or not new_lines[-1].endswith(" ;\n"):
        fail(f"net {name}: the last line does not end with ' ;'")
    old_lines[-1] = old_lines[-1][:-len(" ;\n")] + "\n"
    new_lines[1] = new_lines[1].replace("+ ROUTED", "NEW", 1)
    replacements[name] = "".join(old_lines + new_lines[1:])
    print(f"eco3 splice: {name}: {len(connections(old_head))} pins, {len(start_segments)} segments of {args.start} "
          f"unchanged, {len(new_segments)} segments of branch from the tap to {', '.join(' '.join(pin) for pin in session)}")

with open(args.out, "w") as handle:
    index = 0
    spans = sorted((netlist_entries[name][0], netlist_entries[name][1], name) for name in names)
    for first, last, name in spans:
        handle.writelines(netlist[index:first])
        handle.write(replacements[name])
        index = last
    handle.writelines(netlist[index:])
print(f"eco3 splice: wrote {args.out} with {len(names)} nets from {args.routed}, the branch joined to {args.branch}")
