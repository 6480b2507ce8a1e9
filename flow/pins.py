#!/usr/bin/env python3
"""Spodumene-MRE pin plan"""

import json
import re
import sys

netlist_path, plan_path, pins_path = sys.argv[1:4]
with open(plan_path) as source:
    plan = json.load(source)

# Track grids from the kit's make_tracks (offset, pitch) in um, counted from the die's origin
tracks = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}


def nearest_track(layer, value):
    offset, pitch = tracks[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


# Read the ports and expand the buses, lowest bit first
ports = {}
with open(netlist_path) as netlist:
    for line in netlist:
        found = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if found:
            name = found.group(5)
            if found.group(2):
                low, high = sorted((int(found.group(3)), int(found.group(4))))
                ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[name] = [name]
        elif line.strip().startswith(("wire", "assign")):
            break


def bits(*names):
    return [bit for name in names for bit in ports[name]]


die = plan["die"]
core = plan["core"]
strips = plan["strips"]
placed = {}


def side_column(names, x, centre, step):
    """Alternate M4 and M6 up an east or west edge, south to north, centred on y."""
    first = centre - step * (len(names) - 1) / 2
    for index, name in enumerate(names):
        layer = "M4" if index % 2 == 0 else "M6"
        placed[name] = (layer, x, nearest_track(layer, first + index * step))


def north_row(names, centre, step=0.096):
    """Place M5 pins west to east along the north edge, centred on x."""
    first = centre - step * (len(names) - 1) / 2
    for index, name in enumerate(names):
        placed[name] = ("M5", nearest_track("M5", first + index * step), die[3])


# West edge: ingress, spread over 60% of the core's height to spread the port registers
ingress = bits("ing_valid", "ing_ready", "ing_last", "ing_desc", "ing_data")
west_step = round(0.6 * (core[3] - core[1]) / len(ingress) / 0.064) * 0.064
side_column(ingress, die[0], (core[1] + core[3]) / 2, max(west_step, 0.128))

# East edge: the egress bus in the egress queue's order, centred on the gap between the east header macros.
# Consecutive pins are one M6 pitch apart, so pins of one layer are two tracks apart.
egress = bits("eg_credit", "eg_valid", "eg_desc", "eg_hdr")
gap_low, gap_high = plan["egress_gap"]
side_column(egress, die[2], (gap_low + gap_high) / 2, 0.064)

# North edge: the drop vector above the walker channel, where its register sits
north_row(bits("eqm_drop"), sum(strips["walker"]) / 2)

# North edge, middle: clk at the centre of the long axis so that the tree's branches are even,
# rst_n beside it for its synchronizer, scan to the west and the AHB-Lite slave to the east
middle = (die[0] + die[2]) / 2
north_row(["clk"], middle)
north_row(["rst_n"], middle - 0.192)
scan = bits("scan_en", "scan_in", "scan_out")
north_row(scan, middle - 0.384 - 0.096 * (len(scan) + 1) / 2)
ahb = bits("hclk", "hresetn", "hsel", "htrans", "hwrite", "hsize", "hburst", "hprot", "hready",
           "haddr", "hwdata", "hreadyout", "hresp", "hrdata")
north_row(ahb, middle + 0.384 + 0.096 * (len(ahb) + 1) / 2)

# Check that every port has one place and that no two share one
unplaced = [bit for name in ports for bit in ports[name] if bit not in placed]
if unplaced:
    sys.exit(f"pins: no place for {len(unplaced)} ports, such as {unplaced[:5]}")
if len(set(placed.values())) != len(placed):
    sys.exit("pins: two ports share a place")
for name, (layer, x, y) in placed.items():
    if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
        sys.exit(f"pins: {name} at {x} {y} lies outside the die")

with open(pins_path, "w") as out:
    out.write("# Pin plan\n")
    for name, (layer, x, y) in placed.items():
        out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
with open(pins_path.replace(".tcl", ".json"), "w") as out:
    json.dump(placed, out)
print(f"pins: {len(placed)} placed, egress from y {placed[egress[0]][2]:.3f} to {placed[egress[-1]][2]:.3f}")
