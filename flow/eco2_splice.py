#!/usr/bin/env python3
"""ECO 2 wiring splice"""

import argparse
import sys

parser = argparse.ArgumentParser(description="put the routed changed nets into the changed netlist's DEF")
parser.add_argument("--netlist", required=True, help="DEF of the changed netlist, the changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--nets", required=True, help="file with the changed nets' names, one a line")
parser.add_argument("--out", required=True, help="DEF to write")
args = parser.parse_args()


def fail(message):
    print(f"eco2 splice: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def net_entries(lines, path):
    """Start and end line of each net of the NETS section, and the section's bounds."""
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
    return entries, start, end


def connections(text):
    head = text.split("+", 1)[0]
    return head.split()[2:]


names = [name for name in open(args.nets).read().split() if name]
if not names:
    fail(f"{args.nets} names no net")
netlist = read_lines(args.netlist)
routed = read_lines(args.routed)
netlist_entries, _, _ = net_entries(netlist, args.netlist)
routed_entries, _, _ = net_entries(routed, args.routed)
print(f"eco2 splice: {len(netlist_entries)} nets in {args.netlist}, {len(routed_entries)} in {args.routed}")

replacements = {}
for name in names:
    if name not in netlist_entries or name not in routed_entries:
        fail(f"net {name} is missing from {args.netlist if name not in netlist_entries else args.routed}")
    first, last = netlist_entries[name]
    old = "".join(netlist[first:last])
    first, last = routed_entries[name]
    new = "".join(routed[first:last])
    if connections(old) != connections(new):
        fail(f"net {name} connects other pins in the two files")
    if "+ ROUTED" in old:
        fail(f"net {name} is still routed in {args.netlist}")
    routed_text = "ROUTED" in new
    replacements[name] = new
    print(f"eco2 splice: {name}: {len(connections(new)) // 4} pins, "
          f"{'routed, ' + str(new.count('NEW') + 1) + ' segments' if routed_text else 'no wiring (one pin)'}")

with open(args.out, "w") as handle:
    index = 0
    spans = sorted((netlist_entries[name][0], netlist_entries[name][1], name) for name in names)
    for first, last, name in spans:
        handle.writelines(netlist[index:first])
        handle.write(replacements[name])
        index = last
    handle.writelines(netlist[index:])
print(f"eco2 splice: wrote {args.out} with {len(names)} nets from {args.routed}")
