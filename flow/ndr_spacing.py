#!/usr/bin/env python3
# Spacing of changed nets to clock nets with a non-default rule

import argparse
import math
import re
import sys
import time

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def orient_box(box, orient):
    # Turn a box about its origin as DEF orients a pin or a via
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y),
        "W": lambda x, y: (-y, x),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FW": lambda x, y: (y, x),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = (turn(x, y) for x, y in corners)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


# LEF

def lef_statements(text):
    # Drop comments and quoted strings, which in the kit's LEF hold semicolons of their own
    plain = []
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^"#]+', text):
        piece = match.group(0)
        plain.append('""' if piece.startswith('"') else "" if piece.startswith("#") else piece)
    return "".join(plain)


def read_lef(path, dbu):
    try:
        with open(path) as handle:
            text = lef_statements(handle.read())
    except OSError as error:
        raise Failure(f"cannot read the LEF {path}: {error.strerror}")
    to_dbu = lambda value: int(round(float(value) * dbu))
    routing = {}
    vias = {}

    # Read each routing layer's default width and spacing
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        statements = [statement.split() for statement in body.split(";")]
        if ["TYPE", "ROUTING"] not in statements:
            continue
        widths = [words[1] for words in statements if len(words) == 2 and words[0] == "WIDTH"]
        spacings = [words[1] for words in statements if len(words) == 2 and words[0] == "SPACING"]
        if not widths:
            raise Failure(f"the LEF {path} gives routing layer {name} no WIDTH")
        routing[name] = {"width": to_dbu(widths[0]), "spacing": to_dbu(spacings[0]) if spacings else 0}

    # Read the fixed vias' shapes, layer by layer
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n;]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if words[1] == "MASK":
                    words = words[:1] + words[3:]
                try:
                    numbers = [to_dbu(word) for word in words[1:]]
                except ValueError:
                    raise Failure(f"cannot parse via {name} in the LEF {path}: {' '.join(words)}")
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise Failure(f"cannot parse via {name} in the LEF {path}: {' '.join(words)}")
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        vias[name] = shapes
    if not routing:
        raise Failure(f"the LEF {path} holds no routing layer")
    return routing, vias


# DEF

def def_sections(path, wanted):
    # Yield the UNITS line and each wanted section's lines with their numbers, and skip the rest
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the DEF {path}: {error.strerror}")
    with handle:
        numbered = enumerate(handle, 1)

        def section_lines(section):
            try:
                for number, line in numbered:
                    if line.startswith("END ") and line.split()[1:2] == [section]:
                        return
                    yield number, line
            except UnicodeDecodeError as error:
                raise Failure(f"cannot read the DEF {path}: {error}")
            raise Failure(f"the DEF {path} ends inside its {section} section")

        try:
            for number, line in numbered:
                words = line.split(None, 1)
                if not words:
                    continue
                if words[0] in wanted:
                    lines = section_lines(words[0])
                    yield words[0], lines
                    for _ in lines:
                        pass
                elif words[0] == "UNITS":
                    yield "UNITS", [(number, line)]
        except UnicodeDecodeError as error:
            raise Failure(f"cannot read the DEF {path}: {error}")


def def_statements(lines, section):
    # Group lines into statements that begin with "-" and end with a semicolon
    text = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if start is None:
            if not stripped.startswith("- "):
                raise Failure(f"cannot parse line {number} of the {section} section: {stripped[:80]}")
            start = number
        elif stripped.startswith("- "):
            raise Failure(f"line {number} of the {section} section starts a statement inside another: {stripped[:80]}")
        if ";" in stripped[:-1]:
            raise Failure(f"cannot parse line {number} of the {section} section: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, text
            text = []
            start = None
    if start is not None:
        raise Failure(f"the statement at line {start} of the {section} section has no end")


def read_vias(lines, lef_vias):
    vias = dict(lef_vias)
    for start, text in def_statements(lines, "VIAS"):
        words = re.sub(r"\+ MASK \d+", " ", " ".join(text)).replace(";", " ").split()
        name = words[1]
        shapes = []
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                raise Failure(f"cannot parse via {name} at line {start}: {words[index]}")
            keyword = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = [word for word in words[index + 2:end] if word not in ("(", ")")]
            if keyword in ("RECT", "POLYGON"):
                try:
                    numbers = [int(value) for value in values[1:]]
                except ValueError:
                    raise Failure(f"cannot parse via {name} at line {start}: {keyword} {' '.join(values)}")
                xs, ys = numbers[0::2], numbers[1::2]
                if len(xs) < 2 or len(xs) != len(ys):
                    raise Failure(f"cannot parse via {name} at line {start}: {keyword} {' '.join(values)}")
                shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("VIARULE", "PATTERN"):
                pass
            elif keyword == "LAYERS":
                rule["layers"] = values
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                try:
                    rule[keyword] = [int(value) for value in values]
                except ValueError:
                    raise Failure(f"cannot parse via {name} at line {start}: + {keyword} {' '.join(values)}")
            else:
                raise Failure(f"cannot parse via {name} at line {start}: + {keyword}")
            index = end
        if rule:
            # Build the metal enclosures of a generated via around its cut array
            try:
                bottom, _, top = rule["layers"]
                cut_x, cut_y = rule["CUTSIZE"]
                space_x, space_y = rule["CUTSPACING"]
                bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
            except (KeyError, ValueError):
                raise Failure(f"via {name} at line {start} lacks LAYERS, CUTSIZE, CUTSPACING or ENCLOSURE")
            rows, columns = rule.get("ROWCOL", [1, 1])
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            offsets = rule.get("OFFSET", [0, 0, 0, 0])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                center_x, center_y = origin_x + shift_x, origin_y + shift_y
                shapes.append((layer, (center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                                       center_x + half_x + enclose_x, center_y + half_y + enclose_y)))
        vias[name] = shapes
    return vias


def read_rules(lines):
    rules = {}
    for start, text in def_statements(lines, "NONDEFAULTRULES"):
        words = " ".join(text).replace(";", " ").split()
        name = words[1]
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                layer = words[index + 1]
                settings = {}
                position = index + 2
                while position + 1 < len(words) and words[position] != "+":
                    settings[words[position]] = int(words[position + 1])
                    position += 2
                layers[layer] = settings
        rules[name] = layers
    return rules


class Layout:
    def __init__(self, routing, vias, rules):
        self.routing = routing
        self.vias = vias
        self.rules = rules
        self.shapes = {}

    def add(self, layer, box, net):
        if layer in self.routing:
            self.shapes.setdefault(layer, []).append((box, net))

    def add_via(self, name, x, y, orient, net, where):
        if name not in self.vias:
            raise Failure(f"{where}: via {name} is in neither the DEF nor the LEF")
        for layer, box in self.vias[name]:
            x1, y1, x2, y2 = orient_box(box, orient)
            self.add(layer, (x + x1, y + y1, x + x2, y + y2), net)

    def via_layers(self, name):
        return [layer for layer, _ in self.vias.get(name, []) if layer in self.routing]

    def width(self, layer, rule, where):
        if layer not in self.routing:
            raise Failure(f"{where}: {layer} is not a routing layer of the LEF")
        settings = self.rules.get(rule, {}).get(layer, {}) if rule else {}
        width = settings.get("WIDTH", self.routing[layer]["width"])
        return width, settings.get("WIREEXT", width / 2)

    def add_routes(self, net, words, rule, where):
        # Walk one wiring statement: wires with their widths and extensions, vias and patches
        index = 0
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if index == 0 or word == "NEW":
                layer = words[index + 1] if word == "NEW" else word
                index += 2 if word == "NEW" else 1
                wire_rule = rule
                while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    if words[index] == "TAPER":
                        wire_rule = None
                        index += 1
                        continue
                    if words[index] == "TAPERRULE":
                        wire_rule = words[index + 1]
                        if wire_rule not in self.rules:
                            raise Failure(f"{where}: TAPERRULE {wire_rule} is not in NONDEFAULTRULES")
                    index += 2
                width, extension = self.width(layer, wire_rule, where)
                last = None
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3) or ("*" in values[:2] and last is None):
                    raise Failure(f"{where}: cannot parse the point ( {' '.join(values)} )")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point_extension = extension if len(values) == 2 else int(values[2])
                if last is not None:
                    self.add(layer, self.wire(last, (x, y, point_extension), width, where), net)
                last = (x, y, point_extension)
                index = close + 1
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    raise Failure(f"{where}: cannot parse a RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                self.add(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), net)
                index += 7
            elif word == "VIRTUAL":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise Failure(f"{where}: cannot parse a VIRTUAL point")
                last = (int(words[index + 2]), int(words[index + 3]), extension)
                index += 5
            elif word == "MASK":
                index += 2
            else:
                if last is None:
                    raise Failure(f"{where}: via {word} with no point before it")
                orient = "N"
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                self.add_via(word, last[0], last[1], orient, net, where)

                # Go on from a via on its other metal
                metals = self.via_layers(word)
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                    width, extension = self.width(layer, rule, where)

    @staticmethod
    def wire(first, second, width, where):
        half = width / 2
        (x1, y1, extension1), (x2, y2, extension2) = sorted((first, second))
        if y1 == y2 and x1 != x2:
            return x1 - extension1, y1 - half, x2 + extension2, y2 + half
        if x1 == x2 and y1 != y2:
            return x1 - half, y1 - extension1, x2 + half, y2 + extension2
        if x1 == x2 and y1 == y2:
            reach = max(extension1, extension2, half)
            return x1 - reach, y1 - reach, x1 + reach, y1 + reach
        raise Failure(f"{where}: a diagonal wire from ({x1} {y1}) to ({x2} {y2})")


def read_pins(lines, layout, wanted):
    # Add the shapes of the wanted nets' I/O pins, each port turned and moved to its placement
    for start, text in def_statements(lines, "PINS"):
        words = " ".join(text).replace(";", " ").split()
        if "NET" not in words or words[words.index("NET") + 1] not in wanted:
            continue
        net = words[words.index("NET") + 1]
        where = f"pin {words[1]} at line {start} of the PINS section"
        pending = []
        for index in range(1, len(words)):
            if words[index - 1] != "+":
                continue
            word = words[index]
            if word == "LAYER":
                opening = words.index("(", index)
                numbers = [words[opening + 1], words[opening + 2], words[opening + 5], words[opening + 6]]
                if words[opening + 3:opening + 5] != [")", "("] or words[opening + 7] != ")":
                    raise Failure(f"{where}: cannot parse its LAYER shape")
                x1, y1, x2, y2 = (int(value) for value in numbers)
                pending.append((words[index + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word in ("POLYGON", "VIA"):
                raise Failure(f"{where}: a {word} shape, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in ORIENTS:
                    raise Failure(f"{where}: cannot parse its placement")
                for layer, box in pending:
                    x1, y1, x2, y2 = orient_box(box, orient)
                    layout.add(layer, (x + x1, y + y1, x + x2, y + y2), net)
                pending = []


def read_nets(lines, layout, changed):
    # Read the changed nets and every net with a non-default rule, and skip the rest
    ndr_nets = {}
    found = set()
    for start, text in def_statements(lines, "NETS"):
        name = text[0].split(None, 2)[1]
        is_changed = name in changed
        if not is_changed and not any("NONDEFAULTRULE" in line for line in text):
            continue
        where = f"net {name} at line {start} of the NETS section"
        words = " ".join(text).replace(";", " ").split()
        groups = []
        for word in words:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
        rule = None
        for group in groups:
            if group[0] == "NONDEFAULTRULE":
                rule = group[1]
                if rule not in layout.rules:
                    raise Failure(f"{where}: rule {rule} is not in NONDEFAULTRULES")
                ndr_nets[name] = rule
            elif group[0] == "SUBNET":
                raise Failure(f"{where}: a SUBNET, which this check does not read")
        for group in groups:
            if group[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layout.add_routes(name, group[1:], rule, where)
        if is_changed:
            found.add(name)
    return ndr_nets, found


# Measurement

class Grid:
    def __init__(self, shapes, cell):
        self.cell = cell
        self.buckets = {}
        for shape in shapes:
            box = shape[0]
            x1, y1, x2, y2 = self.keys(box)
            for key_x in range(x1, x2 + 1):
                for key_y in range(y1, y2 + 1):
                    self.buckets.setdefault((key_x, key_y), []).append(shape)
        keys = list(self.buckets)
        self.low_x = min(key[0] for key in keys)
        self.high_x = max(key[0] for key in keys)
        self.low_y = min(key[1] for key in keys)
        self.high_y = max(key[1] for key in keys)

    def keys(self, box):
        return tuple(int(value // self.cell) for value in box)

    def ring(self, box, radius):
        x1, y1, x2, y2 = self.keys(box)
        if radius == 0:
            keys = ((x, y) for x in range(x1, x2 + 1) for y in range(y1, y2 + 1))
        else:
            rows = ((x, y) for y in (y1 - radius, y2 + radius) for x in range(x1 - radius, x2 + radius + 1))
            columns = ((x, y) for x in (x1 - radius, x2 + radius) for y in range(y1 - radius + 1, y2 + radius))
            keys = (key for part in (rows, columns) for key in part)
        for key in keys:
            yield from self.buckets.get(key, ())

    def covered(self, box, radius):
        x1, y1, x2, y2 = self.keys(box)
        return (x1 - radius <= self.low_x and x2 + radius >= self.high_x
                and y1 - radius <= self.low_y and y2 + radius >= self.high_y)

    def nearest(self, box, skip):
        # Search ring by ring outward, and stop once no farther ring can hold anything nearer
        best = None
        radius = 0
        while True:
            for other, net in self.ring(box, radius):
                if net == skip:
                    continue
                distance = gap(box, other)
                if best is None or distance < best[0]:
                    best = (distance, other, net)
            if best is not None and best[0] <= radius * self.cell:
                return best
            if self.covered(box, radius):
                return best
            radius += 1

    def within(self, box, reach):
        grown = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        x1, y1, x2, y2 = self.keys(grown)
        for x in range(x1, x2 + 1):
            for y in range(y1, y2 + 1):
                yield from self.buckets.get((x, y), ())


def main():
    parser = argparse.ArgumentParser(description="Measure the spacing of changed nets to nets with a non-default rule")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF with the routing layers and vias")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--bucket", type=float, default=5.0, help="bucket edge in um")
    args = parser.parse_args()

    start = time.time()
    try:
        # Read the changed nets
        try:
            with open(args.nets) as handle:
                changed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        except OSError as error:
            raise Failure(f"cannot read the net list {args.nets}: {error.strerror}")
        if not changed:
            raise Failure(f"the net list {args.nets} names no net")
        say(f"ndr spacing: {len(changed)} changed nets in {args.nets}")

        # Read the DEF's header, vias and rules ahead of its pins and nets
        sections = def_sections(args.def_file, ("VIAS", "NONDEFAULTRULES", "PINS", "NETS"))
        dbu = None
        layout = None
        pin_lines = None
        read = set()
        for section, lines in sections:
            if section == "UNITS":
                words = lines[0][1].split()
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
                    raise Failure(f"cannot parse line {lines[0][0]} of the DEF: {lines[0][1].strip()}")
                dbu = int(words[3])
                routing, lef_vias = {}, {}
                for lef in args.lef:
                    layers, vias = read_lef(lef, dbu)
                    routing.update(layers)
                    lef_vias.update(vias)
                say(f"ndr spacing: {len(routing)} routing layers and {len(lef_vias)} vias in the LEF, "
                    f"{dbu} DEF units an um")
                layout = Layout(routing, lef_vias, {})
                continue
            if layout is None:
                raise Failure(f"the DEF {args.def_file} has no UNITS line before its {section} section")
            read.add(section)
            if section == "VIAS":
                layout.vias = read_vias(lines, lef_vias)
            elif section == "NONDEFAULTRULES":
                layout.rules = read_rules(lines)
                for name, layers in layout.rules.items():
                    spacings = ", ".join(f"{layer} {settings.get('SPACING', 0) / dbu:g}"
                                         for layer, settings in layers.items())
                    say(f"ndr spacing: rule {name} spacing in um: {spacings}")
            elif section == "PINS":
                pin_lines = list(lines)
            elif section == "NETS":
                wanted = set(changed)
                ndr_nets, found = read_nets(lines, layout, wanted)
        if "NETS" not in read:
            raise Failure(f"the DEF {args.def_file} has no NETS section")
        if not layout.rules:
            raise Failure(f"the DEF {args.def_file} has no NONDEFAULTRULES section")
        missing = [name for name in changed if name not in found]
        if missing:
            raise Failure(f"changed nets not in the DEF's NETS section: {' '.join(missing)}")
        if not ndr_nets:
            raise Failure(f"no net of {args.def_file} carries a non-default rule")
        if pin_lines is not None:
            read_pins(pin_lines, layout, set(ndr_nets) | set(changed))
    except Failure as failure:
        say(f"FAIL {failure}")
        say("ndr spacing: FAIL, nothing measured")
        return 1

    say(f"ndr spacing: nets with a non-default rule: "
        f"{', '.join(f'{name} ({rule})' for name, rule in sorted(ndr_nets.items()))} ({time.time() - start:.0f} s)")
    failures = []
    measured = 0
    shape_nets = {net for shapes in layout.shapes.values() for _, net in shapes}
    for name in changed:
        if name not in shape_nets:
            say(f"ndr spacing: changed net {name} has no wiring")
    if not any(name in shape_nets for name in ndr_nets):
        failures.append("no net with a non-default rule has wiring")
    if not any(name in shape_nets for name in changed):
        failures.append("no changed net has wiring")

    # Measure layer by layer
    cell = int(round(args.bucket * dbu))
    changed_nets = set(changed)
    header = f"{'layer':6} {'changed':>8} {'NDR':>6}  {'nearest pair':48} {'um':>9} {'rule um':>8}  verdict"
    say(header)
    say("-" * len(header))
    for layer in layout.routing:
        shapes = layout.shapes.get(layer, [])
        mine = [shape for shape in shapes if shape[1] in changed_nets]
        theirs = [shape for shape in shapes if shape[1] in ndr_nets]
        if not mine and not theirs:
            continue
        if not mine or not theirs:
            say(f"{layer:6} {len(mine):>8} {len(theirs):>6}  {'-':48} {'-':>9} {'-':>8}  nothing to measure")
            continue
        grid = Grid(theirs, cell)
        best = None
        for box, net in mine:
            found = grid.nearest(box, net)
            if found is not None and (best is None or found[0] < best[0]):
                best = (found[0], net, found[2], box)
        spacing_of = {}
        for net in ndr_nets:
            settings = layout.rules[ndr_nets[net]].get(layer, {})
            spacing_of[net] = settings.get("SPACING") or layout.routing[layer]["spacing"]
        violations = {}
        reach = max(spacing_of.values())
        for box, net in mine:
            for other, other_net in grid.within(box, reach):
                if other_net == net:
                    continue
                distance = gap(box, other)
                if distance < spacing_of[other_net]:
                    key = (net, other_net)
                    if key not in violations or distance < violations[key][0]:
                        violations[key] = (distance, box)
        if best is None:
            say(f"{layer:6} {len(mine):>8} {len(theirs):>6}  {'-':48} {'-':>9} {'-':>8}  nothing to measure")
            continue
        measured += 1
        distance, net, other_net, box = best
        pair = f"{net} to {other_net}"
        verdict = "FAIL" if violations else "pass"
        say(f"{layer:6} {len(mine):>8} {len(theirs):>6}  {pair:48} {distance / dbu:>9.3f} "
            f"{spacing_of[other_net] / dbu:>8.3f}  {verdict}")
        for (net, other_net), (distance, box) in sorted(violations.items(), key=lambda item: item[1][0]):
            failures.append(f"{layer} {net} is {distance / dbu:.3f} um from {other_net}, below {ndr_nets[other_net]}'s "
                            f"{spacing_of[other_net] / dbu:.3f} um, at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to "
                            f"({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um")
    if not measured and not failures:
        failures.append("no layer holds wiring of both a changed net and a net with a non-default rule")

    for failure in failures:
        say(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        say(f"ndr spacing: FAIL with {len(failures)} of the above ({elapsed:.0f} s)")
        return 1
    say(f"ndr spacing: PASS on {measured} layers ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
