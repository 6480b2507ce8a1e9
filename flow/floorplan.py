#!/usr/bin/env python3
"""Spodumene-MRE floorplan plan"""

import json
import math
import os
import re
import sys

netlist_path, plan_path = sys.argv[1:3]
env = os.environ


def read_lef(paths):
    sizes, outputs = {}, {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    outputs[name] = set()
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[name].add(pin)
    return sizes, outputs


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


# Read the cell sizes and output pins
cell_size, cell_outputs = read_lef(env["CELL_LEF"].split())
macro_size, macro_outputs = read_lef(env["MACRO_LEF"].split())

# Read the netlist's instances and their nets
instances = []
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
with open(netlist_path) as netlist:
    text = netlist.read()
for chunk in text.split(";"):
    found = statement.match(chunk)
    if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
        continue
    master, name = found.group(1), found.group(2).lstrip("\\")
    if master not in cell_size and master not in macro_size:
        continue
    pins = {pin: re.findall(r"[\\\w.$\[\]]+", nets) for pin, nets in connection.findall(found.group(3))}
    instances.append((master, name, pins))

# Give each named cell its unit, and each made-up one the unit of the first register or macro that it feeds
def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else None


driver = {}
for index, (master, name, pins) in enumerate(instances):
    outputs = cell_outputs.get(master) or macro_outputs.get(master, set())
    for pin, nets in pins.items():
        if pin in outputs:
            for net in nets:
                driver[net] = index
unit = [unit_of(name) for _, name, _ in instances]
frontier = [index for index, value in enumerate(unit) if value]
while frontier:
    following = []
    for index in frontier:
        master, _, pins = instances[index]
        outputs = cell_outputs.get(master) or macro_outputs.get(master, set())
        for pin, nets in pins.items():
            if pin in outputs:
                continue
            for net in nets:
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    following.append(source)
    frontier = following

unit_area = {}
macros = {}
for index, (master, name, pins) in enumerate(instances):
    if master in macro_size:
        macros[name] = master
    else:
        width, height = cell_size[master]
        key = unit[index] or "top"
        unit_area[key] = unit_area.get(key, 0.0) + width * height

cell_area = sum(unit_area.values())
macro_area = sum(macro_size[master][0] * macro_size[master][1] for master in macros.values())
print(f"floorplan: {len(macros)} macros, {macro_area:.0f} um2; standard cells {cell_area:.0f} um2")
for unit, area in sorted(unit_area.items()):
    print(f"floorplan:   {unit:16s} {area:9.0f} um2")

def role_of(name):
    parts = name.split(".")
    return parts[-2] if len(parts) >= 2 else name


by_role = {role_of(name): name for name in macros}
expected = [f"u_group{i}" for i in range(4)] + [f"u_node{i}" for i in range(8)] + \
           ["u_vlan0", "u_vlan1", "u_pstate0", "u_pstate1"] + \
           [f"u_hdr{i}" for i in range(4)] + ["u_desc", "u_prof"]
missing = [role for role in expected if role not in by_role]
if missing or len(by_role) != len(macros):
    sys.exit(f"floorplan: macros missing or unknown: {missing} {sorted(macros)}")


def size(role):
    return macro_size[macros[by_role[role]]]


# The core outline was sized at RTL freeze from the synthesized area at the starting utilization and
# aspect ratio, and is now held at CORE_WIDTH by CORE_HEIGHT. Without those settings it is sized
# again: the macro columns run the core's full height, flush with its edges, so the height is at
# least the tallest column, and a taller core keeps the area and grows the aspect ratio instead.
# The sides snap to 2.16 um (rows of 0.27 um, M4 tracks of 0.048 um) and 0.432 um (sites of 0.054 um,
# M5 tracks), and macros to M4 tracks in y, so that their pins sit on tracks, and to sites in x.
utilization = float(env["CORE_UTILIZATION"]) / 100
aspect = float(env["CORE_ASPECT"])
margin = float(env["CORE_MARGIN"])
keepout = float(env["MACRO_KEEPOUT"])
y_step = 2.16
x_step = 0.432
columns = {
    "group": [f"u_group{i}" for i in range(4)],
    "node A": [f"u_node{i}" for i in range(4)],
    "node B": [f"u_node{i}" for i in range(4, 8)],
    "VLAN": ["u_vlan0", "u_vlan1"],
    "header west": ["u_desc", "u_hdr0", "u_hdr3", "u_prof"],
}
tallest = max(sum(size(role)[1] for role in roles) for roles in columns.values())
core_area = (cell_area + macro_area) / utilization
core_height = max(snap(math.sqrt(core_area / aspect), y_step), snap_up(tallest, y_step))
core_width = snap(core_area / core_height, x_step)

# Hold the frozen outline
if env.get("CORE_WIDTH") and env.get("CORE_HEIGHT"):
    core_width = float(env["CORE_WIDTH"])
    core_height = float(env["CORE_HEIGHT"])
    if abs(core_width / x_step - round(core_width / x_step)) > 1e-6 or \
       abs(core_height / y_step - round(core_height / y_step)) > 1e-6:
        sys.exit(f"floorplan: core {core_width} x {core_height} um is off the {x_step} x {y_step} um grid")
    if core_height < tallest:
        sys.exit(f"floorplan: core height {core_height} um is below the tallest column, {tallest:.1f} um")
print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.0f} um2,"
      f" {100 * (cell_area + macro_area) / (core_width * core_height):.1f}% utilization,"
      f" aspect {core_width / core_height:.2f}, tallest column {tallest:.1f} um")


# Widths of the macro columns, each with a keep-out on both sides. Back-to-back macros stand
# pair_gap apart, because their M4 obstructions are wide metal and need 0.072 um between them.
pair_gap = 0.144
ram64_width = size("u_group0")[0]
vlan_width = size("u_vlan0")[0]
pstate_width = size("u_pstate0")[0]
header_width = size("u_hdr0")[0]
column_width = {
    "group_node": 2 * ram64_width + pair_gap + 2 * keepout,
    "node_vlan": ram64_width + vlan_width + pair_gap + 2 * keepout,
    "pstate": pstate_width + 2 * keepout,
    "header_west": header_width + 2 * keepout,
    "header_east": header_width + 2 * keepout,
}

# Size the east strip for the egress registers and their port buffers at half density
egress_bits = 1 + 1 + 64 + 1024
flop_area = cell_size["DFFHQNx1_ASAP7_75t_L"][0] * cell_size["DFFHQNx1_ASAP7_75t_L"][1]
buffer_area = cell_size["BUFx2_ASAP7_75t_L"][0] * cell_size["BUFx2_ASAP7_75t_L"][1]
east_width = snap_up(max(8.0, 2 * egress_bits * (flop_area + buffer_area) / core_height), x_step)

# Share the rest among the channels by the logic that each holds
channel_units = {
    "ingress": ["u_ingress", "top"],
    "walker": ["u_walker"],
    "prune": ["u_prune", "u_control"],
    "editor": ["u_editor", "u_copy_fifo", "u_slot_tracker"],
}
free_width = core_width - sum(column_width.values()) - east_width
channel_area = {name: sum(unit_area.get(unit, 0.0) for unit in units) for name, units in channel_units.items()}
least = 10.0
if free_width < least * len(channel_area):
    sys.exit(f"floorplan: {free_width:.1f} um left for the channels")
spare = free_width - least * len(channel_area)
total = sum(channel_area.values())
channel_width = {name: snap(least + spare * area / total, x_step) for name, area in channel_area.items()}
channel_width["editor"] += free_width - sum(channel_width.values())

# Hold the frozen channel widths, which place the macro columns and the north pins
if env.get("CHANNEL_WIDTHS"):
    frozen = dict((name, float(width)) for name, _, width in (item.partition("=") for item in env["CHANNEL_WIDTHS"].split()))
    if sorted(frozen) != sorted(channel_width) or abs(sum(frozen.values()) - free_width) > 1e-6:
        sys.exit(f"floorplan: CHANNEL_WIDTHS {env['CHANNEL_WIDTHS']} must give every channel and sum to {free_width:.3f} um")
    for name in channel_width:
        print(f"floorplan:   channel {name:8s} {frozen[name]:7.3f} um held, {channel_width[name]:7.3f} um by its logic")
    channel_width = frozen

# Lay the strips out west to east
order = ["ingress", "group_node", "walker", "node_vlan", "prune", "pstate",
         "header_west", "editor", "header_east", "east"]
widths = {**channel_width, **column_width, "east": east_width}
x0 = margin
strips = {}
for name in order:
    strips[name] = (round(x0, 4), round(x0 + widths[name], 4))
    x0 += widths[name]
for name in order:
    print(f"floorplan:   strip {name:12s} x {strips[name][0]:8.3f} to {strips[name][1]:8.3f}")

core = (margin, margin, margin + core_width, margin + core_height)
die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
middle_y = margin + core_height / 2


def place(role, x, y, orientation, rounding=snap_up):
    return {"name": by_role[role], "x": round(snap_up(x, 0.054), 4),
            "y": round(rounding(y, 0.048), 4), "orientation": orientation}


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def site_of(role):
    return next(site for site in sites if site["name"] == by_role[role])


sites = []

# Stack a column over the core's full height, with the height to spare spread evenly between its
# macros, so that the router can reach the pins at each macro's corners
def column(roles, x, orientation):
    height = sum(size(role)[1] for role in roles)
    gap = (core[3] - core[1] - height) / max(len(roles) - 1, 1)
    y = core[1]
    for role in roles:
        sites.append(place(role, x, y, orientation, snap_down))
        y += size(role)[1] + gap


# Group column pins west, node column A pins east, back to back
x_group = strips["group_node"][0] + keepout
column([f"u_group{i}" for i in range(4)], x_group, "R0")
column([f"u_node{i}" for i in range(4)], site_of("u_group0")["x"] + ram64_width + pair_gap, "MY")

# Node column B pins west, VLAN column pins east, back to back
x_node_b = strips["node_vlan"][0] + keepout
column([f"u_node{i}" for i in range(4, 8)], x_node_b, "R0")
column(["u_vlan0", "u_vlan1"], site_of("u_node4")["x"] + ram64_width + pair_gap, "MY")

# Port-state macros on the east side of the prune channel, pins west, each beside its lane's VLAN map
x_pstate = strips["pstate"][0] + keepout
for lane in range(2):
    vlan = site_of(f"u_vlan{lane}")
    centre = vlan["y"] + size(f"u_vlan{lane}")[1] / 2
    sites.append(place(f"u_pstate{lane}", x_pstate, centre - size(f"u_pstate{lane}")[1] / 2, "R0"))

# Header block: the west pair pins east, the east pair pins west around the editor channel.
# Macro 1 and 2 hold the bytes that leave in the middle of the egress bus, so they face the gap.
header_gap = 20.0
header_height = size("u_hdr0")[1]
x_header_west = strips["header_west"][0] + keepout
x_header_east = strips["header_east"][0] + keepout
west_stack = sum(size(role)[1] for role in columns["header west"])
stack_gap = (core[3] - core[1] - west_stack) / 4
stack_bottom = middle_y - (west_stack + 3 * stack_gap) / 2
sites.append(place("u_hdr0", x_header_west, stack_bottom + size("u_desc")[1] + stack_gap, "MY"))
sites.append(place("u_hdr3", x_header_west, site_of("u_hdr0")["y"] + header_height + stack_gap, "MY"))
sites.append(place("u_hdr1", x_header_east, middle_y - header_gap / 2 - header_height, "R0"))
sites.append(place("u_hdr2", x_header_east, middle_y + header_gap / 2, "R0"))

# Profile north and descriptor south of the west pair, flush with its east edge, facing the channel
east_edge = x_header_west + header_width
sites.append(place("u_prof", east_edge - size("u_prof")[0], site_of("u_hdr3")["y"] + header_height + stack_gap, "MY"))
sites.append(place("u_desc", east_edge - size("u_desc")[0],
                   site_of("u_hdr0")["y"] - stack_gap - size("u_desc")[1], "MY", snap_down))

# Check that every macro lies in the core
for site in sites:
    width, height = macro_size[macros[site["name"]]]
    if site["x"] < core[0] or site["y"] < core[1] or site["x"] + width > core[2] or site["y"] + height > core[3]:
        sys.exit(f"floorplan: {site['name']} at {site['x']} {site['y']} leaves the core")

gap_low = site_of("u_hdr1")["y"] + header_height
gap_high = site_of("u_hdr2")["y"]
plan = {
    "die": die,
    "core": core,
    "strips": strips,
    "macros": sites,
    "keepout": keepout,
    "egress_gap": (gap_low, gap_high),
    "cell_area": cell_area,
    "macro_area": macro_area,
    "utilization": (cell_area + macro_area) / (core_width * core_height),
}
with open(plan_path.replace(".tcl", ".json"), "w") as out:
    json.dump(plan, out, indent=1)

# Write the plan for the layout scripts
with open(plan_path, "w") as out:
    out.write("# Floorplan plan\n")
    out.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
    out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
    out.write(f"set macro_keepout {keepout}\n")
    out.write("set strips [dict create]\n")
    for name, (low, high) in strips.items():
        out.write(f"dict set strips {name} {{{low:.3f} {high:.3f}}}\n")
    out.write("set macro_sites [dict create]\n")
    for site in sites:
        out.write(f"dict set macro_sites {{{site['name']}}} {{{site['x']:.3f} {site['y']:.3f} {site['orientation']}}}\n")
print(f"floorplan: wrote {plan_path}")
