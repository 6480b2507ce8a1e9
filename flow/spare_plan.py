#!/usr/bin/env python3
"""Spodumene-MRE spare cluster plan"""

import argparse
import json
import math
import os
import re
import sys

import numpy

CHANNELS = ["ingress", "walker", "prune", "editor", "east"]
REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("plan_path")
parser.add_argument("out_path")
parser.add_argument("--clusters", type=int, required=True)
parser.add_argument("--channel-step", type=float, required=True, help="channel height per cluster at least, um")
parser.add_argument("--reach", type=float, required=True, help="planned distance from a register to a cluster point, um")
parser.add_argument("--footprint", type=float, nargs=2, required=True, help="cluster width and height, um")
args = parser.parse_args()

# Read the placed cells
units = None
cells = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(args.def_path) as def_file:
    in_components = False
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            found = component.match(line)
            if found:
                cells.append((found.group(1), found.group(2), int(found.group(4)), int(found.group(5))))
if not units or not cells:
    sys.exit(f"spare plan: FAIL no units or no placed cells in {args.def_path}")
if any(name.startswith("spare_") for name, _, _, _ in cells):
    sys.exit("spare plan: FAIL the placement already holds spares")

with open(args.plan_path) as plan_file:
    plan = json.load(plan_file)
core = plan["core"]
strips = plan["strips"]
channels = {name: strips[name] for name in CHANNELS}
height = core[3] - core[1]


# Read the macros' boxes, which no cluster may overlap with its keep-out
sizes = {}
for path in os.environ["MACRO_LEF"].split():
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
keepout = plan["keepout"]
macro_boxes = []
for name, master, x, y in cells:
    if master in sizes:
        macro_boxes.append((x / units, y / units, x / units + sizes[master][0], y / units + sizes[master][1]))
if len(macro_boxes) != len(plan["macros"]):
    sys.exit(f"spare plan: FAIL {len(macro_boxes)} macros placed, {len(plan['macros'])} planned")


def nearest_channel(x):
    return min(CHANNELS, key=lambda name: max(channels[name][0] - x, 0.0, x - channels[name][1]))


# Give each logic cell and register to the channel nearest to it, since the macro columns hold no spares
logic = {name: 0 for name in CHANNELS}
registers = {name: [] for name in CHANNELS}
for name, master, x, y in cells:
    if master.startswith(("TAPCELL", "fakeram", "fakeregfile")):
        continue
    point = (x / units, y / units)
    channel = nearest_channel(point[0])
    logic[channel] += 1
    if REGISTER.match(master):
        registers[channel].append(point)
total_logic = sum(logic.values())

# Open points for a cluster: a 2 um grid over the core, clear of the macros and their keep-outs,
# each point in the channel nearest to it
width, tall = args.footprint
xs = numpy.arange(core[0] + width / 2 + 0.5, core[2] - width / 2 - 0.5 + 1e-6, 2.0)
ys = numpy.arange(core[1] + tall / 2 + 0.5, core[3] - tall / 2 - 0.5 + 1e-6, 2.0)
open_points = numpy.array([(x, y) for y in ys for x in xs])
for low_x, low_y, high_x, high_y in macro_boxes:
    clear = (open_points[:, 0] + width / 2 <= low_x - keepout) | (open_points[:, 0] - width / 2 >= high_x + keepout) | \
            (open_points[:, 1] + tall / 2 <= low_y - keepout) | (open_points[:, 1] - tall / 2 >= high_y + keepout)
    open_points = open_points[clear]
open_channel = numpy.array([nearest_channel(x) for x in open_points[:, 0]])
grids = {name: open_points[open_channel == name] for name in CHANNELS}
points = {name: numpy.array(registers[name]).reshape(-1, 2) for name in CHANNELS}
reaches = {name: numpy.abs(grids[name][:, None, 0] - points[name][None, :, 0]) +
                 numpy.abs(grids[name][:, None, 1] - points[name][None, :, 1]) for name in CHANNELS}


def cover(name, reach, count):
    # Cover the registers from south to north, each time with the point that covers the southmost
    # register left and the most others
    covered = reaches[name] <= reach
    left = numpy.ones(len(points[name]), dtype=bool)
    chosen = []
    while left.any() and len(chosen) <= count:
        lowest = int(numpy.flatnonzero(left)[numpy.argmin(points[name][left, 1])])
        gain = numpy.where(covered[:, lowest], covered[:, left].sum(axis=1), -1)
        best = int(numpy.argmax(gain))
        chosen.append(best)
        left &= ~covered[best]
    return chosen if not left.any() and len(chosen) <= count else None


def layout(name, count):
    # Find the least reach that the cover meets with count clusters, by bisection; put any clusters
    # left over as far as possible from the others; then move the cluster nearest to the farthest
    # register wherever that cuts the reach
    grid, reach_of = grids[name], reaches[name]
    if not len(points[name]):
        return list(numpy.linspace(0, len(grid) - 1, count).astype(int)), 0.0
    low_reach, high_reach = 0.0, 2 * (core[3] - core[1])
    chosen = cover(name, high_reach, count)
    while high_reach - low_reach > 0.25:
        middle = (low_reach + high_reach) / 2
        found = cover(name, middle, count)
        if found is None:
            low_reach = middle
        else:
            high_reach, chosen = middle, found
    while len(chosen) < count:
        apart = numpy.min(numpy.abs(grid[:, None, :] - grid[None, chosen, :]).sum(axis=2), axis=1)
        chosen.append(int(numpy.argmax(apart)))
    for _ in range(200):
        reach_now = reach_of[chosen]
        far = int(reach_now.min(axis=0).argmax())
        nearest = int(reach_now[:, far].argmin())
        others = numpy.delete(reach_now, nearest, axis=0).min(axis=0) if count > 1 else numpy.full(len(points[name]), numpy.inf)
        moved = numpy.minimum(reach_of, others[None, :]).max(axis=1)
        best = int(moved.argmin())
        if moved[best] >= reach_now.min(axis=0).max() - 1e-6:
            break
        chosen[nearest] = best
    return chosen, float(reach_of[chosen].min(axis=0).max())


# Give each channel one cluster per channel step of height at least, and as many as its registers
# need to lie within the planned reach; share the rest by each channel's cells. A register that no
# open point reaches within the planned reach, such as one placed deep in a macro column, sets its
# channel's reach instead, with a 1 um margin for the bisection's step, so that the count stays
# bounded.
least = math.ceil(height / args.channel_step)
count = {}
for name in CHANNELS:
    target = args.reach
    if len(points[name]):
        floor = reaches[name].min(axis=0)
        far = int(floor.argmax())
        if floor[far] > args.reach:
            target = float(floor[far]) + 1.0
            print(f"spare plan: {name} register at ({points[name][far][0]:.1f}, {points[name][far][1]:.1f}) lies"
                  f" {floor[far]:.1f} um from the nearest open point, so the channel is laid out for {target:.1f} um")
    count[name] = least
    while layout(name, count[name])[1] > target:
        count[name] += 1
extra = args.clusters - sum(count.values())
if extra < 0:
    print(f"spare plan: the channels need {sum(count.values())} clusters, more than the {args.clusters} planned")
    extra = 0
share = {name: max(0.0, (sum(count.values()) + extra) * logic[name] / total_logic - count[name]) for name in CHANNELS}
scale = extra / sum(share.values()) if sum(share.values()) else 0.0
added = {name: math.floor(share[name] * scale) for name in CHANNELS}
remainders = sorted(CHANNELS, key=lambda name: share[name] * scale - added[name], reverse=True)
for name in remainders[:extra - sum(added.values())]:
    added[name] += 1

# Lay each channel's clusters out
clusters = []
for name in CHANNELS:
    count[name] += added[name]
    chosen, reach = layout(name, count[name])
    print(f"spare plan: {name:8s} {logic[name]:6d} cells {len(points[name]):5d} registers"
          f" {count[name]:3d} clusters, registers within {reach:5.1f} um of a cluster point")
    centres = sorted((tuple(grids[name][index]) for index in chosen), key=lambda point: (point[1], point[0]))
    clusters.extend((name, x, y) for x, y in centres)

# Write the plan for the layout session
with open(args.out_path, "w") as out:
    out.write("# Spare cluster plan, written by flow/spare_plan.py from the global placement\n")
    out.write("set spare_clusters {\n")
    for index, (name, x, y) in enumerate(clusters):
        out.write(f"  {{{index:02d} {name} {x:.3f} {y:.3f}}}\n")
    out.write("}\n")
print(f"spare plan: {len(clusters)} clusters for {total_logic} cells, written to {args.out_path}")
