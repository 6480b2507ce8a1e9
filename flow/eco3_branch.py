#!/usr/bin/env python3
"""Wiring and parasitics of the keep-TTL bit's net"""

import argparse
import collections
import os
import re
import sys


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def plain_pin(instance, pin):
    """Name a pin as the table does: no escapes and no synthesis suffix on the register"""
    return f"{re.sub(r'[$].*', '', unescape(instance))}/{pin}"


def read_lef_vias(path):
    """Cut layer of each via in the technology LEF"""
    vias = {}
    name = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA" and name is None:
                    name = words[1]
                    vias[name] = None
                elif name and words[:2] == ["END", name]:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d+", words[1]):
                    vias[name] = words[1]
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if not vias or None in vias.values():
        raise ReadError(f"{path} gives no cut layer for some via")
    return vias


def def_section(text, keyword, path):
    start = re.search(rf"^{keyword} \d+ ;$", text, re.M)
    end = text.find(f"\nEND {keyword}\n", start.end()) if start else -1
    if end < 0:
        raise ReadError(f"{path} has no {keyword} section")
    return text[start.end():end]


def read_def_net(path, driver, vias):
    """The statement of the net on the driver pin, and the cut layers of the DEF's own vias"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    if not units:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS line")

    # Take the cut layer of each via that the DEF defines
    own_vias = dict(vias)
    for statement in def_section(text, "VIAS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}: unparsed via statement {statement.strip()[:80]}")
        layers = [word for word in words if re.fullmatch(r"V\d+", word)]
        if len(set(layers)) != 1:
            raise ReadError(f"{path}: via {words[1]} has no single cut layer")
        own_vias[words[1]] = layers[0]

    # Find the one net on the driver pin
    instance, pin = driver.rsplit("/", 1)
    pattern = re.compile(rf"\(\s+{re.escape(instance)}\s+{re.escape(pin)}\s+\)")
    nets = def_section(text, "NETS", path)
    found = [match.start() for match in pattern.finditer(nets)]
    if len(found) != 1:
        raise ReadError(f"{path}: {len(found)} nets reach {driver}")
    statement = nets[nets.rfind(";", 0, found[0]) + 1:nets.find(";", found[0])]
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{path}: unparsed net statement on {driver}")
    name = words[1]
    special = def_section(text, "SPECIALNETS", path)
    if re.search(rf"^\s*-\s+{re.escape(name)}\s", special, re.M):
        raise ReadError(f"{path}: net {name} also has special wiring, which this script does not read")
    return name, words, int(units.group(1)), own_vias


def parse_point(words, index, previous, path):
    """One routing point ( x y [extension] ), where * repeats the previous coordinate"""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ReadError(f"{path}: unparsed point {' '.join(words[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ReadError(f"{path}: point {' '.join(words[index:end + 1])} repeats no previous point")
            point.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            point.append(int(value))
        else:
            raise ReadError(f"{path}: unparsed coordinate {value}")
    extension = values[2] if len(values) == 3 else None
    return (point[0], point[1]), extension, end + 1


def parse_route(words, vias, path):
    """Wires, vias and patches of one net, each a hashable shape"""
    shapes = []
    index = words.index("+") if "+" in words else len(words)
    connections = words[2:index]
    if len(connections) % 4:
        raise ReadError(f"{path}: unparsed connections of net {words[1]}")
    pins = set()
    for start in range(0, len(connections), 4):
        group = connections[start:start + 4]
        if group[0] != "(" or group[3] != ")":
            raise ReadError(f"{path}: unparsed connection {' '.join(group)}")
        pins.add(f"{unescape(group[1])}/{group[2]}" if group[1] != "PIN" else group[2])
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"{path}: unparsed option {' '.join(words[index:index + 3])} of net {words[1]}")
        option = words[index + 1]
        if option in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            index += 3
            continue
        if option not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            raise ReadError(f"{path}: option + {option} of net {words[1]} is not read")
        index += 2
        while True:
            layer = words[index]
            index += 1
            while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
            previous = None
            mask = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    point, extension, index = parse_point(words, index, previous, path)
                    if previous is not None:
                        if previous[0] != point[0] and previous[1] != point[1]:
                            raise ReadError(f"{path}: diagonal wire on {layer} at {previous}")
                        ends = tuple(sorted((previous, point)))
                        shapes.append(("wire", layer, ends, extension, mask))
                    previous = point
                    mask = None
                elif word == "MASK":
                    mask = words[index + 1]
                    index += 2
                elif word == "RECT":
                    if previous is None or words[index + 1] != "(" or words[index + 6] != ")":
                        raise ReadError(f"{path}: unparsed patch on {layer}")
                    offsets = tuple(int(value) for value in words[index + 2:index + 6])
                    shapes.append(("patch", layer, previous, offsets, mask))
                    index += 7
                elif word == "VIRTUAL":
                    raise ReadError(f"{path}: virtual wire on net {words[1]} is not read")
                elif word in vias:
                    if previous is None:
                        raise ReadError(f"{path}: via {word} has no point")
                    orient = None
                    index += 1
                    if index < len(words) and re.fullmatch(r"F?[NSEW]", words[index]):
                        orient = words[index]
                        index += 1
                    if index < len(words) and words[index] == "(":
                        raise ReadError(f"{path}: a point after via {word} on one path is not read")
                    shapes.append(("via", word, previous, orient, mask))
                    mask = None
                else:
                    raise ReadError(f"{path}: unparsed word {word} in the wiring of net {words[1]}")
            if index >= len(words) or words[index] == "+":
                break
            index += 1
    return pins, shapes


def tally(shapes, units, vias):
    lengths = collections.Counter()
    for shape in shapes:
        kind, layer = shape[0], shape[1]
        if kind == "wire":
            (x1, y1), (x2, y2) = shape[2]
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
        elif kind == "via":
            lengths[vias[layer]] += 1
        else:
            lengths[f"{layer} patch"] += 1
    return lengths


def read_spef_net(path, net):
    """Connections, capacitances and resistors of one D_NET, and the file's units"""
    scales = {"C": {"PF": 1e3, "FF": 1.0}, "R": {"OHM": 1.0, "KOHM": 1e3}}
    units = {}
    header = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
              "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
    names = {}
    delimiter = ":"
    section = "header"
    target = None
    result = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            head = words[0]
            if section == "skip":
                if head == "*END":
                    section = "nets"
                continue
            if head in ("*C_UNIT", "*R_UNIT"):
                kind = head[1]
                if len(words) != 3 or words[2] not in scales[kind]:
                    raise ReadError(f"{where}: unparsed unit line {line.strip()}")
                units[kind] = float(words[1]) * scales[kind][words[2]]
            elif head == "*DELIMITER" and len(words) == 2:
                delimiter = words[1]
            elif head in header:
                pass
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if len(words) != 3:
                    raise ReadError(f"{where}: unparsed line {line.strip()}")
                if unescape(names.get(words[1], words[1])) != net:
                    section = "skip"
                    continue
                if result is not None:
                    raise ReadError(f"{where}: net {net} appears twice")
                result = {"total": float(words[2]), "pins": {}, "caps": [], "resistors": []}
                section = "conn"
                target = number
            elif section == "names":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", head):
                    raise ReadError(f"{where}: unparsed name map line {line.strip()}")
                names[head] = words[1]
            elif section == "ports":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise ReadError(f"{where}: unparsed port line {line.strip()}")
            elif section in ("conn", "cap", "res") and head in ("*CONN", "*CAP", "*RES"):
                section = head[1:].lower()
            elif section == "conn" and head in ("*I", "*P"):
                if len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise ReadError(f"{where}: unparsed connection {line.strip()}")
                result["pins"][words[1]] = words[2]
            elif section == "cap" and re.fullmatch(r"\d+", head) and len(words) in (3, 4):
                result["caps"].append((words[1:-1], float(words[-1])))
            elif section == "res" and re.fullmatch(r"\d+", head) and len(words) == 4:
                result["resistors"].append((words[1], words[2], float(words[3])))
            elif section in ("cap", "res") and head == "*END":
                section = "nets"
            else:
                raise ReadError(f"{where}: unparsed line {line.strip()}")
    if set(units) != {"C", "R"}:
        raise ReadError(f"{path} gives no capacitance or resistance unit")
    if result is None:
        raise ReadError(f"{path} has no D_NET of net {net}")
    if section != "nets":
        raise ReadError(f"{path}: the file ends inside a net")

    # Name every node as instance/pin or net:index
    def node_name(word):
        base, joined, rest = word.partition(delimiter)
        base = unescape(names.get(base, base))
        if not joined:
            return base
        return f"{base}:{rest}" if base == net else f"{base}/{rest}"

    result["pins"] = {node_name(word): direction for word, direction in result["pins"].items()}
    result["resistors"] = [(node_name(a), node_name(b), value * units["R"]) for a, b, value in result["resistors"]]
    result["caps"] = [([node_name(word) for word in nodes], value * units["C"]) for nodes, value in result["caps"]]
    result["total"] *= units["C"]
    result["line"] = target
    return result


def tree_resistance(net, driver):
    """Resistance along the resistor tree from the driver to every node"""
    edges = collections.defaultdict(list)
    nodes = set()
    for a, b, value in net["resistors"]:
        edges[a].append((b, value))
        edges[b].append((a, value))
        nodes.update((a, b))
    if driver not in nodes:
        raise ReadError(f"no resistor reaches the driver {driver}")
    if len(net["resistors"]) != len(nodes) - 1:
        raise ReadError(f"{len(net['resistors'])} resistors on {len(nodes)} nodes is not a tree")
    distance = {driver: 0.0}
    stack = [driver]
    while stack:
        node = stack.pop()
        for other, value in edges[node]:
            if other not in distance:
                distance[other] = distance[node] + value
                stack.append(other)
    if len(distance) != len(nodes):
        raise ReadError(f"the resistor tree has {len(nodes) - len(distance)} nodes apart from the driver")
    return distance


parser = argparse.ArgumentParser(description="wiring and parasitics of the keep-TTL bit's net")
parser.add_argument("--release", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
parser.add_argument("--reference-def", required=True, help="release 2.1's DEF, whose wiring of the net is not the branch")
parser.add_argument("--signoff", required=True, help="sign-off run folder")
parser.add_argument("--sdc", required=True, help="constraints of that run, named in the table")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--driver", default="u_editor.u_prof.u_macro/rd_out[53]")
parser.add_argument("--out", required=True, help="TSV of figures")
args = parser.parse_args()

rows = []
try:
    vias = read_lef_vias(args.tech_lef)

    # Read the net's wiring, and hold it to the copy that sign-off read
    print(f"eco3 branch: reading {args.def_file}", flush=True)
    net, words, units, own_vias = read_def_net(args.def_file, args.driver, vias)
    pins, shapes = parse_route(words, own_vias, args.def_file)
    signoff_def = os.path.join(args.signoff, "layout", "final.def")
    print(f"eco3 branch: reading {signoff_def}", flush=True)
    signoff_net, signoff_words, _, _ = read_def_net(signoff_def, args.driver, vias)
    if signoff_words != words:
        raise ReadError(f"{signoff_def} wires net {signoff_net} otherwise than {args.def_file}")

    # Take the branch as the shapes that 2.1's wiring of the net does not have
    print(f"eco3 branch: reading {args.reference_def}", flush=True)
    reference_net, reference_words, reference_units, reference_vias = \
        read_def_net(args.reference_def, args.driver, vias)
    _, reference_shapes = parse_route(reference_words, reference_vias, args.reference_def)
    if reference_units != units:
        raise ReadError(f"{args.reference_def} and {args.def_file} have other DEF units")
    branch = [shape for shape in shapes if shape not in set(reference_shapes)]
    kept = sum(1 for shape in reference_shapes if shape in set(shapes))

    layout = args.def_file
    rows.append(("-", "-", "net", net, 1, layout))
    for layer, value in sorted(tally(shapes, units, own_vias).items()):
        rows.append(("-", "-", "wiring", layer, round(value, 3), layout))
    for layer, value in sorted(tally(branch, units, own_vias).items()):
        rows.append(("-", "-", "branch", layer, round(value, 3), layout))
    rows.append(("-", "-", "shapes", "all", len(shapes), layout))
    rows.append(("-", "-", "shapes", "branch", len(branch), layout))
    rows.append(("-", "-", "shapes", "2.1 kept", kept, layout))
    rows.append(("-", "-", "reference", "shapes", len(reference_shapes), args.reference_def))
    print(f"eco3 branch: {args.release} net {net}: {len(shapes)} shapes, {len(branch)} in the branch, "
          f"{kept} of 2.1's {len(reference_shapes)} kept", flush=True)

    # Read the net's parasitics at each corner of the sign-off run
    driver = None
    for corner, extraction in (("slow", "SS"), ("fast", "FF")):
        spef = os.path.join(args.signoff, "parasitics", f"{extraction}.spef")
        print(f"eco3 branch: reading {spef}", flush=True)
        parasitics = read_spef_net(spef, unescape(net))
        spef_pins = {name for name in parasitics["pins"]}
        if spef_pins != pins:
            raise ReadError(f"{spef} connects net {net} to {sorted(spef_pins ^ pins)} otherwise than the DEF")
        drivers = [name for name, direction in parasitics["pins"].items() if direction == "O"]
        if drivers != [args.driver]:
            raise ReadError(f"{spef}: net {net} is driven by {drivers}")
        distance = tree_resistance(parasitics, args.driver)
        total = sum(value for _, value in parasitics["caps"])
        if abs(total - parasitics["total"]) > 1e-3 * max(total, 1e-3):
            raise ReadError(f"{spef}: net {net} totals {parasitics['total']:.4f} fF, its capacitances {total:.4f} fF")
        source = args.signoff
        rows.append((args.sdc, corner, "cap_ff", "total", round(parasitics["total"], 3), source))
        for name, direction in sorted(parasitics["pins"].items()):
            if direction == "O":
                continue
            if name not in distance:
                raise ReadError(f"{spef}: no resistor reaches {name} on net {net}")
            instance, pin = name.rsplit("/", 1)
            rows.append((args.sdc, corner, "res_ohm", plain_pin(instance, pin), round(distance[name], 1), source))
            print(f"eco3 branch: {args.release} {extraction} {args.driver} to {plain_pin(instance, pin)} "
                  f"{distance[name]:.1f} Ohm", flush=True)
        print(f"eco3 branch: {args.release} {extraction} net {net} {parasitics['total']:.3f} fF "
              f"(D_NET at line {parasitics['line']})", flush=True)
except (ReadError, ValueError, IndexError) as error:
    sys.exit(f"eco3 branch: FAIL {error}")

with open(args.out, "w") as handle:
    handle.write("release\tsdc\tcorner\tkind\tobject\tvalue\tsource\n")
    for sdc, corner, kind, name, value, source in rows:
        handle.write(f"{args.release}\t{sdc}\t{corner}\t{kind}\t{name}\t{value}\t{source}\n")
print(f"eco3 branch: {args.release} wrote {args.out}")
