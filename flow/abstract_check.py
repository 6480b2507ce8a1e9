"""Block abstract read-back check"""

import argparse
import bisect
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Read the block's abstract back and hold it to the routed DEF.")
parser.add_argument("--lef", required=True, help="abstract LEF")
parser.add_argument("--tech-lef", required=True, help="technology LEF")
parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the abstract was written from")
parser.add_argument("--reserved-step", type=int, required=True, help="every how many M7 tracks the chip takes")
parser.add_argument("--macro", default="mre")
args = parser.parse_args()

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]
RESERVED = "M7"
SUPPLY = ["M8", "M9"]
SHOWN = 8
MOST_BOXES = 100000

misses = 0


def report(rule, problems, summary):
    """Print one summary line for a rule, with its first misses."""
    global misses
    if problems:
        misses += len(problems)
        print(f"abstract check: MISS {rule}: {len(problems)} misses")
        for problem in problems[:SHOWN]:
            print(f"abstract check: MISS {rule}: {problem}")
        if len(problems) > SHOWN:
            print(f"abstract check: MISS {rule}: and {len(problems) - SHOWN} more")
    else:
        print(f"abstract check: PASS {rule}: {summary}")


def um(value):
    return f"{value / dbu:.3f}"


def box_text(box):
    return "(" + " ".join(um(value) for value in box) + ")"


def edge_of(box, width, height):
    sides = []
    if box[0] <= 0:
        sides.append("west")
    if box[2] >= width:
        sides.append("east")
    if box[1] <= 0:
        sides.append("south")
    if box[3] >= height:
        sides.append("north")
    return "+".join(sides) or "inside"


def rule_width(layer, box, drawn=None):
    """Width that the spacing rules take for an obstruction: its design rule width, else its drawn width."""
    given = drw.get((layer, box), 0)
    drawn = drawn or box
    return given if given > 0 else min(drawn[2] - drawn[0], drawn[3] - drawn[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def open_regions(die, boxes):
    """Rectangles of the die that no box covers, one per slab between the boxes' x edges."""
    edges = sorted({die[0], die[2]} | {box[0] for box in boxes} | {box[2] for box in boxes})
    edges = [edge for edge in edges if die[0] <= edge <= die[2]]
    by_start = sorted(boxes)
    found = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in by_start[:bisect.bisect_left(by_start, (high,))] if box[2] > low)
        position = die[1]
        for start, end in spans:
            if start > position:
                found.append((low, position, high, start))
            position = max(position, end)
        if position < die[3]:
            found.append((low, position, high, die[3]))
    return found


# Read the outline, M7 tracks, pins and supply straps of the routed DEF
pins = {}
straps = {}
tracks = None
with open(args.def_path) as def_file:
    section = None
    text = []
    net = None
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("TRACKS X") and line.split()[-2] == RESERVED:
            words = line.split()
            tracks = (int(words[2]), int(words[4]), int(words[6]))
        elif line.startswith("PINS"):
            section = "PINS"
        elif line.startswith("END PINS"):
            section = None
        elif line.startswith("SPECIALNETS"):
            section = "SPECIALNETS"
        elif line.startswith("END SPECIALNETS"):
            break
        elif section == "PINS":
            text.append(line)
        elif section == "SPECIALNETS":
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            wire = re.search(r"(?:NEW|ROUTED) (M\d+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if wire and wire.group(1) in SUPPLY:
                half = int(wire.group(2)) // 2
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                straps.setdefault(net, set()).add((wire.group(1), box))

for block in re.split(r"\n\s*- ", "\n" + "".join(text))[1:]:
    name = block.split()[0]
    fields = dict(re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", block))
    shapes = []
    for port in re.split(r"\+ PORT", block)[1:] or [block]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if place.group(3) != "N":
            sys.exit(f"abstract check: FAIL pin {name} is turned {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    pins[name] = {"direction": fields.get("DIRECTION"), "use": fields.get("USE", "SIGNAL"), "shapes": shapes,
                  "net": fields.get("NET", name)}
if tracks is None:
    sys.exit(f"abstract check: FAIL the DEF has no vertical {RESERVED} tracks")
signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
print(f"abstract check: read {args.def_path}, {len(signal_pins)} signal and {len(supply_pins)} supply pins")

# Read the abstract in a reader of its own
db = odb.dbDatabase.create()
odb.read_lef(db, args.tech_lef)
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
odb.read_lef(db, args.lef)
master = db.findMaster(args.macro)
if master is None:
    sys.exit(f"abstract check: FAIL {args.lef} has no macro {args.macro}")
if dbu != def_dbu:
    sys.exit(f"abstract check: FAIL the DEF has {def_dbu} units a micron and the technology {dbu}")
width, height = master.getWidth(), master.getHeight()

# Collect the abstract's shapes
lef_pins = {}
for term in master.getMTerms():
    shapes = []
    for mpin in term.getMPins():
        for box in mpin.getGeometry():
            shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    lef_pins[term.getName()] = {"direction": term.getIoType(), "use": term.getSigType(), "shapes": shapes}
obstructions = {}
drw = {}
for box in master.getObstructions():
    layer = box.getTechLayer().getName()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    obstructions.setdefault(layer, []).append(rect)
    drw[(layer, rect)] = box.getDesignRuleWidth()
obstruction_count = sum(len(boxes) for boxes in obstructions.values())
read_shapes = sum(len(pin["shapes"]) for pin in lef_pins.values()) + obstruction_count
with open(args.lef) as lef:
    written_shapes = sum(1 for line in lef if line.split()[:1] in (["RECT"], ["POLYGON"]))
print(f"abstract check: read {args.lef}, {len(lef_pins)} pins and {obstruction_count} obstructions")

# Count the shapes that the reader took
problems = []
if written_shapes != read_shapes:
    problems.append(f"{written_shapes} shapes in the file, {read_shapes} read")
if master.getPolygonObstructions():
    problems.append(f"{len(master.getPolygonObstructions())} polygon obstructions, which this check does not read")
report("reader", problems, f"all {read_shapes} rectangles read, no polygons")

# Compare the outline with the die
problems = []
if master.getType() != "BLOCK":
    problems.append(f"class {master.getType()}, not BLOCK")
if tuple(master.getOrigin()) != (0, 0):
    problems.append(f"origin {master.getOrigin()}, not 0 0")
if (0, 0, width, height) != die:
    problems.append(f"size {um(width)} x {um(height)} um, the die is {box_text(die)}")
if master.getSymmetryX() or master.getSymmetryY() or master.getSymmetryR90():
    problems.append("a symmetry is given, but the block keeps the chip's tracks at R0 only")
report("size", problems, f"CLASS BLOCK, ORIGIN 0 0, SIZE {um(width)} x {um(height)} um equal to the DEF's die, R0 only")

# Compare each signal pin with the DEF, within one unit
problems = []
for name, pin in sorted(signal_pins.items()):
    lef_pin = lef_pins.get(name)
    if lef_pin is None:
        problems.append(f"pin {name} is missing")
        continue
    if lef_pin["direction"] != pin["direction"] or lef_pin["use"] != pin["use"]:
        problems.append(f"pin {name} is {lef_pin['direction']} {lef_pin['use']}, the DEF has {pin['direction']} {pin['use']}")
    if len(lef_pin["shapes"]) != len(pin["shapes"]):
        problems.append(f"pin {name} has {len(lef_pin['shapes'])} shapes, the DEF {len(pin['shapes'])}")
    for layer, rect in pin["shapes"]:
        match = [shape for shape in lef_pin["shapes"]
                 if shape[0] == layer and all(abs(a - b) <= 1 for a, b in zip(shape[1], rect))]
        if not match:
            found = ", ".join(f"{shape[0]} {edge_of(shape[1], width, height)} {box_text(shape[1])}" for shape in lef_pin["shapes"])
            problems.append(f"pin {name} is at {found}, the DEF has {layer} {edge_of(rect, *die[2:])} {box_text(rect)}")
for name in sorted(set(lef_pins) - set(pins)):
    problems.append(f"pin {name} is not in the DEF")
report("signal pins", problems,
       f"{len(signal_pins)} pins on their DEF layer, edge and rectangle, with their direction and use, and no extra pin")

# Compare the supply pins with the M9 pin straps and the M8 straps of the DEF
problems = []
strap_count = 0
for name, pin in sorted(supply_pins.items()):
    lef_pin = lef_pins.get(name)
    if lef_pin is None:
        problems.append(f"pin {name} is missing")
        continue
    if lef_pin["use"] != pin["use"] or lef_pin["direction"] != pin["direction"]:
        problems.append(f"pin {name} is {lef_pin['direction']} {lef_pin['use']}, the DEF has {pin['direction']} {pin['use']}")
    expected = set(pin["shapes"]) | {shape for shape in straps.get(pin["net"], set()) if shape[0] != "M9"}
    found = set(lef_pin["shapes"])
    strap_count += len(found)
    for layer, rect in sorted(expected - found):
        problems.append(f"pin {name} lacks its {layer} strap {box_text(rect)}")
    for layer, rect in sorted(found - expected):
        problems.append(f"pin {name} has a {layer} shape {box_text(rect)} that is no strap of the DEF")
report("supply pins", problems, f"{', '.join(sorted(supply_pins))} on their {strap_count} M9 and M8 straps")

# Check the layers in use
problems = [f"obstruction on {layer}" for layer in sorted(set(obstructions) - set(OBSTRUCTED + [RESERVED]))]
for name, pin in lef_pins.items():
    allowed = SUPPLY if name in supply_pins else OBSTRUCTED
    problems += [f"pin {name} has a shape on {layer}" for layer, _ in pin["shapes"] if layer not in allowed]
report("layers", problems, f"obstructions on {' '.join(sorted(obstructions))}, supply pins on {' '.join(SUPPLY)}")

# Keep every M7 shape beyond the spacing rule from a chip wire of minimum width on a reserved track
layer = tech.findLayer(RESERVED)
first, count, step = tracks
period = step * args.reserved_step
reserved = list(range(first, first + count * step, period))
chip_half = layer.getWidth() // 2
shapes = [rect for rect in obstructions.get(RESERVED, [])]
shapes += [rect for pin in lef_pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == RESERVED]
buckets = {}
for rect in shapes:
    buckets.setdefault((rect[0] - first) // period, []).append(rect)
problems = []
wide = 0
for rect in shapes:
    # Shapes that touch side by side count as one shape as wide as both
    span = [rect[0], rect[2]]
    bucket = (rect[0] - first) // period
    for other in buckets.get(bucket - 1, []) + buckets[bucket] + buckets.get(bucket + 1, []):
        if other is not rect and other[0] <= span[1] and other[2] >= span[0] and other[1] < rect[3] and other[3] > rect[1]:
            span = [min(span[0], other[0]), max(span[1], other[2])]
    shape_width = rule_width(RESERVED, rect, (span[0], rect[1], span[1], rect[3]))
    if shape_width > layer.getWidth():
        wide += 1
    reach = chip_half + layer.getSpacing(shape_width, 0)
    nearest = bisect.bisect_left(reserved, span[0])
    for track in reserved[max(nearest - 1, 0):nearest + 2]:
        if span[0] < track + reach and span[1] > track - reach:
            problems.append(f"{RESERVED} shape {box_text(rect)} comes within {um(reach - chip_half)} um of a chip wire "
                            f"on the reserved track at x = {um(track)}")
report("reserved M7 tracks", problems,
       f"{len(reserved)} tracks at x = {um(first)} + {um(period)}k clear over the whole height, "
       f"{len(shapes)} M7 shapes, {wide} wider than the minimum")

# Check that M1 to M6 are obstructed but for one minimum spacing around each pin on its layer
problems = []
regions = 0
for layer_name in OBSTRUCTED:
    pullback = tech.findLayer(layer_name).getSpacing()
    holes = []
    for name, pin in signal_pins.items():
        for shape_layer, rect in pin["shapes"]:
            if shape_layer == layer_name:
                grown = (rect[0] - pullback, rect[1] - pullback, rect[2] + pullback, rect[3] + pullback)
                holes.append((max(grown[0], 0), max(grown[1], 0), min(grown[2], width), min(grown[3], height), name))
    regions += len(holes)
    boxes = obstructions.get(layer_name, [])
    if len(boxes) > MOST_BOXES:
        problems.append(f"{layer_name} has {len(boxes)} obstructions, more than the {MOST_BOXES} that this check reads")
        continue
    for box in boxes:
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            problems.append(f"{layer_name} obstruction {box_text(box)} reaches outside the block")
    tech_layer = tech.findLayer(layer_name)
    wide = [box for box in boxes if tech_layer.getSpacing(rule_width(layer_name, box), 0) > pullback]
    if wide:
        problems.append(f"{len(wide)} {layer_name} obstructions, {box_text(wide[0])} the first, count as wide metal and need "
                        f"more spacing than the {um(pullback)} um pull-back, so no pin of the layer can be reached")
    by_x = sorted(holes)
    starts = [hole[0] for hole in by_x]
    for box in boxes:
        for hole in by_x[:bisect.bisect_left(starts, box[2])]:
            if overlaps(box, hole):
                problems.append(f"{layer_name} obstruction {box_text(box)} covers the pull-back of pin {hole[4]}")
    for name, pin in lef_pins.items():
        for shape_layer, rect in pin["shapes"]:
            if shape_layer == layer_name:
                reach = (rect[0] - pullback, rect[1] - pullback, rect[2] + pullback, rect[3] + pullback)
                for box in boxes:
                    if overlaps(box, reach):
                        problems.append(f"{layer_name} obstruction {box_text(box)} comes within {um(pullback)} um of pin {name}")
    for region in open_regions((0, 0, width, height), boxes + [hole[:4] for hole in holes]):
        problems.append(f"{layer_name} is open at {box_text(region)}, outside every pull-back region")
report("M1 to M6 obstructed", problems,
       f"the whole block on every layer but for {regions} pull-back regions, each pin grown by its layer's "
       f"spacing ({', '.join(f'{name} {um(tech.findLayer(name).getSpacing())}' for name in ('M4', 'M5', 'M6'))} um), "
       f"and every obstruction spaced as minimum-width metal")

print(f"abstract check: {'FAIL' if misses else 'PASS'}, {misses} misses")
sys.exit(1 if misses else 0)
