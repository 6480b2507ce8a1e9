#!/usr/bin/env python3
"""Spodumene-MRE ECO 2 picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", required=True, help="file with the changed nets' names")
parser.add_argument("--used", required=True, help="file with the used spares' names")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco2 picture: FAIL {message}")


changed = set(open(args.nets).read().split())
used = set(open(args.used).read().split())
if not changed or not used:
    fail("no changed nets or no used spares")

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

# Read the cells and the changed nets' wiring
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
cells = []
wires = []
with open(args.def_path) as def_file:
    section = None
    net = None
    for line in def_file:
        if line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            found = component.match(line)
            if found:
                name, master = found.group(1), found.group(2)
                cells.append((name, master, int(found.group(4)), int(found.group(5)), found.group(6)))
        elif section == "NETS":
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if net not in changed:
                continue
            layer = None
            last = None
            for token in re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|ROUTED|NEW|M\d", line):
                if token in ("ROUTED", "NEW"):
                    last = None
                elif re.fullmatch(r"M\d", token):
                    layer = token
                    last = None
                else:
                    x, y = token.strip("()").split()[:2]
                    point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                    if last is not None and layer:
                        wires.append((layer, last, point))
                    last = point
if not wires:
    fail(f"no wiring of the changed nets in {args.def_path}")

# Draw the window around the new wiring: logic, registers, the capture registers, spares and the
# used spares, then the wiring by layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco2")
kinds = ["macro", "logic", "spare", "capture", "used", "M2", "M3", "M4", "M5", "M6", "M7"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
window = db.Box()
for layer, start, end in wires:
    window += db.Box(*start, *end)
window = window.enlarged(8000, 8000)
drawn = 0
for name, master, x, y, orient in cells:
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = (round(size * 1000) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if not box.overlaps(window):
        continue
    if name in used:
        kind = "used"
    elif name.startswith("spare_"):
        kind = "spare"
    elif name.startswith(("u_editor.cap_ttl_edit", "u_editor.cap_ttl_place", "u_editor.cap_profile\\[53\\]")):
        kind = "capture"
    elif master.startswith(("fakeram", "fakeregfile")):
        kind = "macro"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(box & window)
    drawn += 1
for kind in ("used", "capture"):
    grown = db.Region(top.shapes(layers[kind])).sized(400)
    top.shapes(layers[kind]).clear()
    top.shapes(layers[kind]).insert(grown)
for layer, start, end in wires:
    if layer in layers:
        top.shapes(layers[layer]).insert(db.Path([db.Point(*start), db.Point(*end)], 250, 125, 125))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
colours = {"macro": 0xb0c4de, "logic": 0xe0e0e0, "spare": 0xf0b0b0, "capture": 0x2060c0, "used": 0xd00000,
           "M2": 0x00a000, "M3": 0xe08000, "M4": 0x8000c0, "M5": 0x008080, "M6": 0x806000, "M7": 0x404040}
for kind, layer in layers.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
view.save_image(args.out, 1400, 1000)
print(f"eco2 picture: {drawn} cells and {len(wires)} wire segments of {len(changed)} nets drawn in {args.out}")
