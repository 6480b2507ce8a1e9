#!/usr/bin/env python3
"""Block abstract from the routed DEF"""

import argparse
import bisect
import os
import re
import sys
import time

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(text):
    sys.exit(f"abstract: FAIL {text}")


def place(rect, x, y, orientation="N"):
    """Turn a rectangle about the origin, then move it to (x, y)."""
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y)


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


# Technology LEF

def lef_tokens(path):
    """Return the tokens of a LEF file, with comments dropped and quoted strings kept whole."""
    tokens = []
    with open(path) as lef:
        for line in lef:
            quotes = 0
            for index, character in enumerate(line):
                if character == '"':
                    quotes += 1
                elif character == "#" and quotes % 2 == 0:
                    line = line[:index]
                    break
            tokens.extend(re.findall(r'"[^"]*"|\S+', line))
    # Join the pieces of a quoted string that runs over several lines
    joined = []
    open_string = None
    for token in tokens:
        if open_string is not None:
            open_string += " " + token
            if token.endswith('"'):
                joined.append(open_string)
                open_string = None
        elif token.startswith('"') and (len(token) == 1 or not token.endswith('"')):
            open_string = token
        else:
            joined.append(token)
    return joined


def read_tech(path):
    tokens = lef_tokens(path)
    dbu = 1000
    layers = {}
    vias = {}
    order = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("UNITS", "PROPERTYDEFINITIONS"):
            index += 1
            while tokens[index] != "END":
                end = tokens.index(";", index)
                if tokens[index:index + 2] == ["DATABASE", "MICRONS"]:
                    dbu = int(float(tokens[index + 2]))
                index = end + 1
            index += 2
        elif token in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            index += 2
            while tokens[index] in ("DEFAULT", "Default", "GENERATE"):
                index += 1
            statements = []
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                end = tokens.index(";", index)
                statements.append(tokens[index:end])
                index = end + 1
            index += 2
            if token == "LAYER":
                layers[name] = layer_rules(statements)
                order.append(name)
            elif token == "VIA":
                shapes = []
                layer = None
                for statement in statements:
                    if statement[0] == "LAYER":
                        layer = statement[1]
                    elif statement[0] == "RECT":
                        shapes.append((layer, tuple(round(float(value) * dbu) for value in statement[1:5])))
                vias[name] = shapes
        elif token == "END" and tokens[index + 1] == "LIBRARY":
            break
        else:
            index = tokens.index(";", index) + 1
    for layer in layers.values():
        for key in ("pitch", "width", "spacing"):
            if layer.get(key) is not None:
                layer[key] = round(layer[key] * dbu)
        layer["table"] = [(round(width * dbu), round(spacing * dbu)) for width, spacing in layer["table"]]
    return dbu, layers, order, vias


def layer_rules(statements):
    rules = {"type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "table": []}
    for statement in statements:
        keyword = statement[0]
        if keyword == "TYPE":
            rules["type"] = statement[1]
        elif keyword == "DIRECTION":
            rules["direction"] = statement[1]
        elif keyword == "PITCH":
            rules["pitch"] = float(statement[1])
        elif keyword == "WIDTH":
            rules["width"] = float(statement[1])
        elif keyword == "SPACING" and len(statement) == 2:
            rules["spacing"] = float(statement[1])
        elif keyword == "SPACINGTABLE" and statement[1] == "PARALLELRUNLENGTH":
            # Keep the spacing at the shortest parallel run for each width
            words = statement[2:]
            for row, word in enumerate(words):
                if word == "WIDTH":
                    rules["table"].append((float(words[row + 1]), float(words[row + 2])))
    return rules


def spacing_for(layer, width):
    """Spacing that a shape of this width needs on its layer, taking the table's row at or below it."""
    spacing = layer["spacing"] or 0
    for table_width, table_spacing in layer["table"]:
        if width >= table_width:
            spacing = max(spacing, table_spacing)
    return spacing


# Routed DEF

def def_statements(lines):
    """Join the lines of a DEF section into statements that end with a semicolon."""
    statement = []
    for line in lines:
        words = line.split()
        statement.extend(words)
        if words and words[-1] == ";":
            yield statement
            statement = []


def via_shapes_from_def(words):
    """Shapes of one via of the VIAS section, as (layer, rect) about its origin."""
    shapes = []
    if "VIARULE" in words:
        values = {}
        index = 2
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] not in ("+", ";"):
                    end += 1
                values[key] = words[index + 2:end]
                index = end
            else:
                index += 1
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
        if "PATTERN" in values:
            fail(f"via {words[1]} has a cut pattern, which this script does not read")
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        half_x, half_y = array_x / 2, array_y / 2
        shapes.append((cut, (-half_x, -half_y, half_x, half_y)))
        shapes.append((bottom, (-half_x - bottom_x + offsets[0], -half_y - bottom_y + offsets[1],
                                half_x + bottom_x + offsets[0], half_y + bottom_y + offsets[1])))
        shapes.append((top, (-half_x - top_x + offsets[2], -half_y - top_y + offsets[3],
                             half_x + top_x + offsets[2], half_y + top_y + offsets[3])))
        shapes = [(layer, tuple(round(value + shift) for value, shift in zip(rect, (origin_x, origin_y) * 2)))
                  for layer, rect in shapes]
    else:
        index = 2
        while index < len(words):
            if words[index:index + 2] == ["+", "RECT"]:
                layer = words[index + 2]
                numbers = [int(word) for word in words[index + 3:index + 11] if word not in ("(", ")")]
                shapes.append((layer, tuple(numbers)))
                index += 11
            elif words[index:index + 2] == ["+", "POLYGON"]:
                fail(f"via {words[1]} has a polygon, which this script does not read")
            else:
                index += 1
    return shapes


ROUTE_STARTS = ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD")


def route_shapes(words, widths, vias, special):
    """Wires, patches and vias of one routing statement: [(layer, rect)] and [(via, x, y, orient)]."""
    wires = []
    placed_vias = []
    index = 0
    layer = None
    width = None
    taper = False
    points = []
    while index < len(words):
        word = words[index]
        if word in ROUTE_STARTS:
            layer = words[index + 1]
            index += 2
            points = []
            taper = False
            if special:
                width = int(words[index])
                index += 1
            else:
                width = None
            continue
        if word == "+" or word == ";":
            index += 1
            continue
        if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
            index += 2
            continue
        if word == "TAPER":
            taper = True
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            last = points[-1] if points else (None, None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
            index = end + 1
            if len(points) >= 2:
                wires.append((layer, segment(points[-2], points[-1], width if special else widths(layer, taper), special)))
            continue
        if word == "RECT":
            numbers = [int(value) for value in words[index + 2:index + 6]]
            x, y = points[-1][0], points[-1][1]
            wires.append((layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
            index += 7
            continue
        if word == "VIRTUAL":
            end = words.index(")", index)
            values = words[index + 2:end]
            points = [(int(values[0]), int(values[1]), None)]
            index = end + 1
            continue
        if word == "DO":
            fail("a via array in the routing, which this script does not read")
        # A via, with an optional orientation
        orientation = "N"
        if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
            orientation = words[index + 1]
            index += 1
        if word not in vias:
            fail(f"unknown via {word}")
        placed_vias.append((word, points[-1][0], points[-1][1], orientation))
        index += 1
    return wires, placed_vias


def segment(start, end, width, special):
    """Rectangle of a wire between two points: flush ends for special wiring, else half a width."""
    half = width // 2
    extension_start = 0 if special else (half if start[2] is None else start[2])
    extension_end = 0 if special else (half if end[2] is None else end[2])
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            x1, x2, extension_start, extension_end = x2, x1, extension_end, extension_start
        return (x1 - extension_start, y1 - half, x2 + extension_end, y1 + half)
    if x1 != x2:
        fail(f"a diagonal wire from ({x1} {y1}) to ({x2} {y2})")
    if y1 > y2:
        y1, y2, extension_start, extension_end = y2, y1, extension_end, extension_start
    return (x1 - half, y1 - extension_start, x1 + half, y2 + extension_end)


def read_def(path, tech_layers, tech_vias, top_layers):
    """Read what the abstract needs: outline, tracks, pins, supply straps and the upper layers' shapes."""
    design = {"name": None, "dbu": None, "die": None, "tracks": {}, "pins": [], "upper": []}
    vias = dict(tech_vias)
    ndr_widths = {}
    section = None
    buffer = []
    net_ndr = None
    net_name = None
    relevant_vias = set()

    def widths(layer, taper):
        if net_ndr and not taper and (net_ndr, layer) in ndr_widths:
            return ndr_widths[(net_ndr, layer)]
        return tech_layers[layer]["width"]

    def take(words, special):
        wires, placed = route_shapes(words, widths, vias, special)
        for layer, rect in wires:
            if layer in top_layers:
                design["upper"].append((layer, rect, net_name, special, "wire"))
        for name, x, y, orientation in placed:
            for layer, rect in vias[name]:
                if layer in top_layers:
                    design["upper"].append((layer, place(rect, x, y, orientation), net_name, special, "via"))

    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design["name"] = words[1]
                elif head == "UNITS":
                    design["dbu"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if len(numbers) != 4:
                        fail("the die is not a rectangle")
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head == "TRACKS":
                    layer_names = words[words.index("LAYER") + 1:-1]
                    for layer in layer_names:
                        design["tracks"].setdefault((layer, words[1]), (int(words[2]), int(words[4]), int(words[6])))
                elif head in ("VIAS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                    section = head
                    buffer = []
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                if section == "VIAS":
                    for statement in def_statements(buffer):
                        vias[statement[1]] = via_shapes_from_def(statement)
                    relevant_vias = {name for name, shapes in vias.items()
                                     if any(layer in top_layers for layer, _ in shapes)}
                elif section == "PINS":
                    for statement in def_statements(buffer):
                        design["pins"].append(read_pin(statement))
                elif section == "NONDEFAULTRULES":
                    for statement in def_statements(buffer):
                        rule = statement[1]
                        for index, word in enumerate(statement):
                            if word == "LAYER" and statement[index + 2] == "WIDTH":
                                ndr_widths[(rule, statement[index + 1])] = int(statement[index + 3])
                section = None
                continue
            if section in ("VIAS", "PINS", "NONDEFAULTRULES"):
                buffer.append(line)
                continue

            # Routing, one statement a line
            if head == "-":
                net_name = words[1]
                net_ndr = None
            if "NONDEFAULTRULE" in words:
                net_ndr = words[words.index("NONDEFAULTRULE") + 1]
            starts = [position for position, word in enumerate(words) if word in ROUTE_STARTS]
            if not starts:
                continue
            layer = words[starts[-1] + 1]
            if layer in top_layers or any(word in relevant_vias for word in words):
                take(words, section == "SPECIALNETS")
    for key in ("name", "dbu", "die"):
        if design[key] is None:
            fail(f"the DEF has no {key}")
    return design


def read_pin(words):
    pin = {"name": words[1], "net": None, "special": False, "direction": None, "use": None, "ports": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword == "NET":
                pin["net"] = words[index + 2]
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif keyword == "USE":
                pin["use"] = words[index + 2]
            elif keyword == "PORT":
                shapes = []
            elif keyword == "LAYER":
                layer = words[index + 2]
                numbers = [int(value) for value in words[index + 3:index + 15] if re.fullmatch(r"-?\d+", value)][:4]
                shapes.append((layer, tuple(numbers)))
            elif keyword in ("POLYGON", "VIA"):
                fail(f"pin {pin['name']} has a {keyword.lower()} shape, which this script does not read")
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y = int(words[index + 3]), int(words[index + 4])
                orientation = words[index + 6]
                pin["ports"].append([(layer, place(rect, x, y, orientation)) for layer, rect in shapes])
            index += 2
        else:
            index += 1
    if not pin["ports"]:
        fail(f"pin {pin['name']} is not placed")
    return pin


# Geometry

def merge_intervals(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def decompose(box, holes, across_x):
    """Rectangles that cover box less the holes, cut into slabs along one axis and merged."""
    if across_x:
        box = (box[1], box[0], box[3], box[2])
        holes = [(hole[1], hole[0], hole[3], hole[2]) for hole in holes]
    edges = sorted({box[1], box[3]} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    edges = [edge for edge in edges if box[1] <= edge <= box[3]]
    rects = []
    open_rects = {}
    for low, high in zip(edges, edges[1:]):
        covered = merge_intervals((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        free = []
        position = box[0]
        for start, end in covered:
            if start > position:
                free.append((position, min(start, box[2])))
            position = max(position, end)
        if position < box[2]:
            free.append((position, box[2]))
        still_open = {}
        for span in free:
            if span in open_rects:
                still_open[span] = open_rects.pop(span)
            else:
                still_open[span] = low
        for span, start in open_rects.items():
            rects.append((span[0], start, span[1], low))
        open_rects = still_open
    for span, start in open_rects.items():
        rects.append((span[0], start, span[1], box[3]))
    if across_x:
        rects = [(rect[1], rect[0], rect[3], rect[2]) for rect in rects]
    return rects


def cover_layer(die, holes):
    """Obstruction of one layer: a central rectangle and a strip along each edge with pins."""
    holes = [clip(hole, die) for hole in holes]
    depth = {"west": 0, "east": 0, "south": 0, "north": 0}
    for hole in holes:
        if hole[0] == die[0]:
            depth["west"] = max(depth["west"], hole[2] - die[0])
        elif hole[2] == die[2]:
            depth["east"] = max(depth["east"], die[2] - hole[0])
        elif hole[1] == die[1]:
            depth["south"] = max(depth["south"], hole[3] - die[1])
        elif hole[3] == die[3]:
            depth["north"] = max(depth["north"], die[3] - hole[1])
        else:
            fail(f"a pin at {hole} does not touch the outline")
    x1, y1, x2, y2 = die[0] + depth["west"], die[1] + depth["south"], die[2] - depth["east"], die[3] - depth["north"]
    strips = [
        ((die[0], die[1], x1, die[3]), False),
        ((x2, die[1], die[2], die[3]), False),
        ((x1, die[1], x2, y1), True),
        ((x1, y2, x2, die[3]), True),
    ]
    rects = [(x1, y1, x2, y2)]
    for strip, across_x in strips:
        if strip[0] < strip[2] and strip[1] < strip[3]:
            inside = [clip(hole, strip) for hole in holes]
            inside = [hole for hole in inside if hole[0] < hole[2] and hole[1] < hole[3]]
            rects.extend(decompose(strip, inside, across_x))
    return rects


# Abstract

def main():
    parser = argparse.ArgumentParser(description="Write the block's abstract LEF from its routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--tech-lef", required=True, help="technology LEF")
    parser.add_argument("--reserved-step", type=int, required=True, help="every how many M7 tracks the chip takes")
    parser.add_argument("--reserved-layer", default="M7")
    parser.add_argument("--obstructed-layers", default="M1 M2 M3 M4 M5 M6")
    parser.add_argument("--supply-layers", default="M8 M9")
    parser.add_argument("--out", required=True, help="abstract LEF to write")
    args = parser.parse_args()
    started = time.time()

    # Read the technology
    dbu, layers, order, tech_vias = read_tech(args.tech_lef)
    covered_layers = args.obstructed_layers.split()
    supply_layers = args.supply_layers.split()
    reserved_layer = args.reserved_layer
    print(f"abstract: read {args.tech_lef}, {len(order)} layers, {len(tech_vias)} vias")

    # Read the layout. V6 and V7 cuts count as M7 usage, because they land on M7.
    position = order.index(reserved_layer)
    top_layers = {reserved_layer, order[position - 1], order[position + 1]} | set(supply_layers)
    design = read_def(args.def_path, layers, tech_vias, top_layers)
    if design["dbu"] != dbu:
        fail(f"the DEF has {design['dbu']} units a micron and the technology {dbu}")
    die = design["die"]
    if die[:2] != (0, 0):
        fail(f"the die does not start at the origin: {die}")
    print(f"abstract: read {args.def_path}, die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um, "
          f"{len(design['pins'])} pins, {len(design['upper'])} shapes on {' '.join(sorted(top_layers))}")

    # Sort the pins into signal and supply pins
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    supply_pins = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    for pin in signal_pins:
        for port in pin["ports"]:
            for layer, rect in port:
                if layer not in covered_layers:
                    fail(f"pin {pin['name']} is on {layer}, outside the obstructed layers")
                if clip(rect, die) != rect:
                    fail(f"pin {pin['name']} lies outside the die")

    # Collect each supply net's straps on the supply layers, and hold its via landings to them
    straps = {pin["net"]: {layer: set() for layer in supply_layers} for pin in supply_pins}
    for pin in supply_pins:
        for port in pin["ports"]:
            for layer, rect in port:
                if layer not in supply_layers:
                    fail(f"supply pin {pin['name']} has a shape on {layer}")
                straps[pin["net"]][layer].add(rect)
    landings = []
    upper_m7 = []
    for layer, rect, net, special, kind in design["upper"]:
        if layer not in supply_layers:
            upper_m7.append(rect)
        elif not special or net not in straps:
            fail(f"net {net} has a {kind} on {layer}, which only the supply pins may use")
        elif kind == "wire":
            straps[net][layer].add(rect)
        else:
            landings.append((layer, rect, net))
    for layer, rect, net in landings:
        if not any(strap[0] <= rect[0] and strap[1] <= rect[1] and strap[2] >= rect[2] and strap[3] >= rect[3]
                   for strap in straps[net][layer]):
            fail(f"a {net} via on {layer} at {rect} lies outside the net's straps")
    for net, by_layer in straps.items():
        print(f"abstract: {net} pin on " + ", ".join(f"{len(by_layer[layer])} {layer} straps" for layer in supply_layers))

    # Find the chip's tracks and the band that each keeps clear. The band holds the chip's wire of
    # minimum width and the spacing that the widest of the block's shapes next to it needs.
    track_start, track_count, track_step = design["tracks"].get((reserved_layer, "X"), (None, None, None))
    if track_start is None:
        fail(f"the DEF has no vertical {reserved_layer} tracks")
    period = track_step * args.reserved_step
    reserved = list(range(track_start, track_start + track_count * track_step, period))
    rules = layers[reserved_layer]
    chip_half = rules["width"] // 2

    # Merge the shapes on M7 that share one column along each track. Two shapes that touch in one
    # column become one obstruction, and shapes of different columns are left apart, so that each
    # obstruction keeps its own width for the spacing rules.
    columns = {}
    for rect in upper_m7:
        columns.setdefault((rect[0], rect[2]), []).append((rect[1], rect[3]))
    m7_obstructions = []
    for (x1, x2), spans in columns.items():
        for y1, y2 in merge_intervals(spans):
            m7_obstructions.append((x1, y1, x2, y2))
    m7_obstructions.sort()

    # Hold every obstruction clear of the reserved tracks, with the spacing for the width of the
    # group of obstructions that touch it
    groups = {}
    for rect in m7_obstructions:
        groups.setdefault((rect[0] - track_start) // period, []).append(rect)
    wide = 0
    for group in groups.values():
        for rect in group:
            span_x1, span_x2 = rect[0], rect[2]
            for other in group:
                if other is rect:
                    continue
                touching = other[0] <= rect[2] and other[2] >= rect[0] and other[1] < rect[3] and other[3] > rect[1]
                if touching:
                    span_x1, span_x2 = min(span_x1, other[0]), max(span_x2, other[2])
            width = min(span_x2 - span_x1, rect[3] - rect[1])
            if width > rules["width"]:
                wide += 1
            reach = chip_half + spacing_for(rules, width)
            nearest = bisect.bisect_left(reserved, span_x1)
            for track in reserved[max(nearest - 1, 0):nearest + 1]:
                if span_x1 < track + reach and span_x2 > track - reach:
                    fail(f"the block's {reserved_layer} at ({rect[0] / dbu:.3f} {rect[1] / dbu:.3f} "
                         f"{rect[2] / dbu:.3f} {rect[3] / dbu:.3f}) comes within the spacing of the chip's "
                         f"track at x = {track / dbu:.3f}")
    print(f"abstract: {len(upper_m7)} {reserved_layer} shapes merged into {len(m7_obstructions)} obstructions "
          f"in {len(columns)} columns, {wide} wider than the minimum, clear of {len(reserved)} reserved tracks")

    # Obstruct the lower layers over the whole block, but for a pull-back of one minimum spacing
    # around each pin on its own layer. The obstructions are written with the layer's minimum width
    # as their design rule width, because the technology spaces obstructions by their drawn width,
    # and a wide one would need 0.072 um, which leaves no access to pins two tracks apart.
    obstructions = {}
    for layer in covered_layers:
        pullback = layers[layer]["spacing"]
        holes = [grow(rect, pullback) for pin in signal_pins for port in pin["ports"]
                 for pin_layer, rect in port if pin_layer == layer]
        obstructions[layer] = cover_layer(die, holes)
        count = len(obstructions[layer])
        print(f"abstract: {layer} obstruction of {count} rectangle{'s' if count > 1 else ''}, "
              f"pulled back {pullback / dbu:.3f} um around {len(holes)} pins")
    obstructions[reserved_layer] = m7_obstructions

    # Write the abstract
    def micron(value):
        text = f"{value / dbu:.3f}"
        return text.rstrip("0").rstrip(".") if "." in text else text

    def rect_line(rect, indent):
        return f"{indent}RECT {micron(rect[0])} {micron(rect[1])} {micron(rect[2])} {micron(rect[3])} ;\n"

    name = design["name"]
    with open(args.out + ".new", "w") as lef:
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        lef.write(f"MACRO {name}\n")
        lef.write("  CLASS BLOCK ;\n")
        lef.write(f"  FOREIGN {name} 0 0 ;\n")
        lef.write("  ORIGIN 0 0 ;\n")
        lef.write(f"  SIZE {micron(die[2])} BY {micron(die[3])} ;\n")
        for pin in signal_pins + supply_pins:
            lef.write(f"  PIN {pin['name']}\n")
            if pin["direction"]:
                lef.write(f"    DIRECTION {pin['direction']} ;\n")
            lef.write(f"    USE {pin['use'] or 'SIGNAL'} ;\n")
            if pin in supply_pins:
                ports = [[(layer, rect) for layer in reversed(supply_layers)
                          for rect in sorted(straps[pin["net"]][layer])]]
            else:
                ports = pin["ports"]
            for port in ports:
                lef.write("    PORT\n")
                current = None
                for layer, rect in port:
                    if layer != current:
                        lef.write(f"      LAYER {layer} ;\n")
                        current = layer
                    lef.write(rect_line(rect, "        "))
                lef.write("    END\n")
            lef.write(f"  END {pin['name']}\n")
        lef.write("  OBS\n")
        for layer in covered_layers + [reserved_layer]:
            if layer in covered_layers:
                lef.write(f"    LAYER {layer} DESIGNRULEWIDTH {micron(layers[layer]['width'])} ;\n")
            else:
                lef.write(f"    LAYER {layer} ;\n")
            for rect in sorted(obstructions[layer]):
                lef.write(rect_line(rect, "      "))
        lef.write("  END\n")
        lef.write(f"END {name}\n\nEND LIBRARY\n")
    os.replace(args.out + ".new", args.out)
    size = os.path.getsize(args.out)
    print(f"abstract: wrote {args.out}, {size / 1e6:.2f} MB, {len(signal_pins)} signal and {len(supply_pins)} supply pins, "
          f"in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
