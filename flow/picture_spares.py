#!/usr/bin/env python3
"""Spodumene-MRE spare cluster picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the cell and macro sizes
sizes = {}
for path in args.lef:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Draw macros, logic, registers and spares on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "macro", "logic", "register", "spare"], 1)}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
die = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
spares = 0
with open(args.def_path) as def_file:
    for line in def_file:
        found = die.match(line)
        if found:
            outline = db.Region(db.Box(*(int(value) for value in found.groups())))
            top.shapes(layers["die"]).insert(outline - outline.sized(-300))
            continue
        found = component.match(line)
        if not found:
            continue
        name, master, x, y, orient = found.group(1), found.group(2), int(found.group(4)), int(found.group(5)), found.group(6)
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = (round(size * 1000) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            kind = "spare"
            spares += 1
        elif master.startswith(("fakeram", "fakeregfile")):
            kind = "macro"
        elif master.startswith(("SDFH", "DFF", "ICG")):
            kind = "register"
        else:
            kind = "logic"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
if not spares:
    sys.exit(f"spare picture: no spares in {args.def_path}")

# Spares are drawn one micron wider on each side so that a cluster shows at this scale
grown = db.Region(top.shapes(layers["spare"])).sized(1000)
top.shapes(layers["spare"]).clear()
top.shapes(layers["spare"]).insert(grown)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
colours = {"die": 0x000000, "macro": 0xb0c4de, "logic": 0xd0d0d0, "register": 0x808080, "spare": 0xd00000}
for kind, layer in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1400, 900)
print(f"spare picture: {spares} spare cells drawn in {args.out}")
