#!/usr/bin/env python3
"""Spodumene-MRE floorplan picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
parser.add_argument("--macros", type=int, default=22, help="number of SRAM macros the layout must hold")
args = parser.parse_args()


def fail(message):
    sys.exit(f"floorplan picture: FAIL {message}")


def read_lines(path):
    try:
        with open(path) as source:
            yield from source
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Macro roles by instance name, with the colours of each role (fill, frame)
ROLES = [
    (r"u_walker\.u_group(\d+)\.", "Group table {}", "group", 0xcfe0f3, 0x2b5f9e),
    (r"u_walker\.u_node(\d+)\.", "Node bank {}", "node", 0xd3ecd0, 0x2f7a4a),
    (r"u_prune\.u_vlan(\d+)\.", "VLAN map {}", "vlan", 0xfbe3c4, 0xb05a1a),
    (r"u_prune\.u_pstate(\d+)\.", "Port state {}", "pstate", 0xe6dcf7, 0x6340a8),
    (r"u_editor\.u_hdr(\d+)\.", "Header {}", "header", 0xfaf3c0, 0x9a7512),
    (r"u_editor\.u_prof\.", "Profile", "profile", 0xd3f0ef, 0x23716f),
    (r"u_editor\.u_desc\.", "Descriptor", "descriptor", 0xf9d9e5, 0xa3306e),
]
STATION = re.compile(r"u_editor\.g_station\\?\[\d+\\?\]\.")
CHANNELS = ["Ingress strip", "Walker channel", "Prune channel", "Editor channel", "East strip"]

# Read the site, cell and macro sizes
sizes = {}
for path in args.lef:
    master = None
    for line in read_lines(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
print(f"floorplan picture: {len(sizes)} site, cell and macro sizes read from {len(args.lef)} LEF files", flush=True)

# Read the outline, rows, macros and station cells. Routing is not needed, so reading stops at the
# end of COMPONENTS.
dbu = None
die = None
rows = []
macros = []
stations = []
statement = ""
in_components = False
components_closed = False
point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
for line in read_lines(args.def_path):
    words = line.split()
    if not words:
        continue
    if not in_components:
        if words[0] == "UNITS" and len(words) >= 4:
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            found = re.match(rf"DIEAREA\s+{point}\s+{point}", line.strip())
            if found:
                die = db.Box(*(int(value) for value in found.groups()))
        elif words[0] == "ROW":
            if dbu is None or len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                fail(f"cannot read the row {' '.join(words[:2])} in {args.def_path}")
            site = sizes.get(words[2])
            if site is None:
                fail(f"no LEF size for row site {words[2]}")
            x, y = int(words[3]), int(words[4])
            across, up, step_x, step_y = (int(words[index]) for index in (7, 9, 11, 12))
            rows.append(db.Box(x, y, x + (across - 1) * step_x + round(site[0] * dbu),
                               y + (up - 1) * step_y + round(site[1] * dbu)))
        elif words[0] == "COMPONENTS":
            in_components = True
        continue
    if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
        components_closed = True
        break
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
    placed = re.search(rf"\+\s+(?:PLACED|FIXED)\s+{point}\s+(\S+)", statement)
    statement = ""
    if not found:
        continue
    name, master = found.groups()
    kind = "macro" if master.startswith(("fakeram", "fakeregfile")) else "station" if STATION.match(name) else None
    if kind is None:
        continue
    if not placed:
        fail(f"{kind} {name} is not placed in {args.def_path}")
    cell = (name, master, int(placed.group(1)), int(placed.group(2)), placed.group(3))
    (macros if kind == "macro" else stations).append(cell)

# Check what was read
if dbu is None or die is None:
    fail(f"no UNITS or DIEAREA in {args.def_path}")
if not components_closed:
    fail(f"the COMPONENTS section of {args.def_path} is missing or cut short")
if not rows:
    fail(f"no rows in {args.def_path}")
if len(macros) != args.macros:
    fail(f"{len(macros)} SRAM macros in {args.def_path}, expected {args.macros}")
if not stations:
    fail(f"no beat-bus station cells (u_editor.g_station) in {args.def_path}")
print(f"floorplan picture: {len(rows)} rows, {len(macros)} macros and {len(stations)} station cells read from {args.def_path}", flush=True)


def footprint(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = (round(size * dbu) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# Set up the picture's layout, one layer for each kind of shape
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("floorplan")
styles = {
    "rows": (0xe4e4e4, 0xe4e4e4, 0),
    "core": (0x707070, 0x707070, 0),
    "die": (0x000000, 0x000000, 0),
    "station": (0xd00000, 0xd00000, 0),
}
for _, _, role, fill, frame in ROLES:
    styles[role] = (fill, frame, 2)
styles["text"] = (0x202020, 0x202020, 0)
styles["channel"] = (0x606060, 0x606060, 0)
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
generator = db.TextGenerator.default_generator()
micron = dbu


def band(box, width):
    outer = db.Region(box)
    return outer - outer.sized(-width)


def text(string, height, vertical=False):
    shapes = generator.text(string, layout.dbu, height / micron / generator.dheight())
    if vertical:
        shapes.transform(db.Trans(db.Trans.R90))
    return shapes


def place(shapes, center):
    box = shapes.bbox()
    return shapes.moved(center.x - box.center().x, center.y - box.center().y)


# Shade the standard-cell rows and draw the core and die outlines
core = db.Box()
for row in rows:
    core += row
top.shapes(layers["rows"]).insert(db.Region(rows).merged())
top.shapes(layers["core"]).insert(band(core, round(0.3 * micron)))
top.shapes(layers["die"]).insert(band(die, round(0.5 * micron)))

# Outline and label each macro by its role, across the macro where the label fits
label_height = 3.6 * micron
columns = []
for name, master, x, y, orient in macros:
    for pattern, label, role, _, _ in ROLES:
        found = re.match(pattern, name)
        if found:
            break
    else:
        fail(f"no role known for macro {name}")
    box = footprint(master, x, y, orient)
    columns.append((box.left, box.right))
    top.shapes(layers[role]).insert(box)
    string = label.format(*found.groups())
    shapes = text(string, label_height)
    vertical = shapes.bbox().width() > box.width() - 2 * micron and box.height() > box.width()
    room = (box.height() if vertical else box.width()) - 2 * micron
    if vertical:
        shapes = text(string, label_height, vertical)
    length = shapes.bbox().height() if vertical else shapes.bbox().width()
    if length > room:
        shapes = text(string, label_height * room / length, vertical)
    top.shapes(layers["text"]).insert(place(shapes, box.center()))

# Mark the station cells, each grown to show at this scale
station_cells = db.Region([footprint(*cell[1:]) for cell in stations])
top.shapes(layers["station"]).insert(station_cells.sized(round(0.6 * micron)).merged())

# Name the channels between the macro columns, west to east, under the die. A gap narrower than
# 8 um is a keep-out between two columns, not a channel.
columns.sort()
gaps = []
edge = core.left
for left, right in columns:
    if left - edge >= 8 * micron:
        gaps.append((edge, left))
    edge = max(edge, right)
if core.right - edge >= 8 * micron:
    gaps.append((edge, core.right))
if len(gaps) != len(CHANNELS):
    fail(f"{len(gaps)} channels between the macro columns, expected {len(CHANNELS)}")
channel_y = die.bottom - 4 * micron
for (left, right), name in zip(gaps, CHANNELS):
    shapes = place(text(name, 3.3 * micron), db.Point((left + right) // 2, channel_y))
    box = shapes.bbox()
    shift = max(die.left - box.left, 0) + min(die.right - box.right, 0)
    top.shapes(layers["channel"]).insert(shapes.moved(shift, 0))

# Draw the legend under the channel names
legend_y = die.bottom - 13 * micron
swatch = round(4 * micron)
x = die.left
entries = [
    ("die", "Die and core"),
    ("rows", "Standard-cell rows"),
    ("header", "SRAM macro"),
    ("station", f"Beat-bus station, {len(stations)} cells"),
]
for kind, string in entries:
    box = db.Box(x, legend_y - swatch // 2, x + swatch, legend_y + swatch // 2)
    if kind == "die":
        top.shapes(layers["die"]).insert(band(box, round(0.5 * micron)))
        top.shapes(layers["core"]).insert(band(box.enlarged(-round(1.0 * micron)), round(0.3 * micron)))
    else:
        top.shapes(layers[kind]).insert(box)
    shapes = text(string, 3.3 * micron)
    shapes = shapes.moved(x + swatch + round(1.5 * micron) - shapes.bbox().left, legend_y - shapes.bbox().center().y)
    top.shapes(layers["text"]).insert(shapes)
    x = shapes.bbox().right + round(6 * micron)

# Add a 50 um scale bar at the legend's east end
bar = round(50 * micron)
bar_left = die.right - bar
top.shapes(layers["text"]).insert(db.Box(bar_left, legend_y - round(0.3 * micron), die.right, legend_y + round(0.3 * micron)))
for end in (bar_left, die.right - round(0.6 * micron)):
    top.shapes(layers["text"]).insert(db.Box(end, legend_y - round(1.5 * micron), end + round(0.6 * micron), legend_y + round(1.5 * micron)))
top.shapes(layers["text"]).insert(place(text("50 um", 3.3 * micron), db.Point(bar_left + bar // 2, legend_y + round(3.5 * micron))))
if x > bar_left:
    fail("the legend runs into the scale bar")

# Render the picture at the requested width
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
for kind, layer in layers.items():
    fill, frame, width = styles[kind]
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
target = db.Box(die.left, legend_y - 4 * micron, die.right, die.top).enlarged(2 * micron, 2 * micron).to_dtype(layout.dbu)
height = round(args.width * target.height() / target.width())
try:
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)
except RuntimeError as error:
    fail(f"cannot write {args.out}: {error}")
print(f"floorplan picture: {args.out} written, {args.width} x {height} px")
