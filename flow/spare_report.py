#!/usr/bin/env python3
"""Spodumene-MRE spare cell report"""

import argparse
import gzip
import hashlib
import itertools
import json
import math
import re
import sys
import numpy

# Cells of one cluster: instance suffix, master and kind
CLUSTER = [
    ("inv0", "INVx2", "inv"), ("inv1", "INVx2", "inv"),
    ("nand0", "NAND2x1", "nand"), ("nand1", "NAND2x1", "nand"),
    ("nor0", "NOR2x1", "nor"), ("nor1", "NOR2x1", "nor"),
    ("and", "AND2x2", "and"), ("or", "OR2x2", "or"), ("xor", "XOR2x1", "xor"), ("xnor", "XNOR2x1", "xnor"),
    ("aoi21", "AOI21x1", "aoi21"), ("oai21", "OAI21x1", "oai21"), ("aoi22", "AOI22x1", "aoi22"),
    ("buf", "BUFx4", "buf"), ("flop", "SDFHx1", "flop"),
    ("tie0", "TIELOx1", "tie"), ("tie1", "TIELOx1", "tie"),
]
FLAVOUR = "_ASAP7_75t_L"
KINDS = ["inv", "nand", "nor", "and", "or", "xor", "xnor", "aoi21", "oai21", "aoi22", "buf", "flop"]
CHANNELS = ["ingress", "walker", "prune", "editor", "east"]
SPARE = re.compile(r"^spare_c(\d\d)_(\w+)$")
REGISTER_PATTERNS = ["SDFH*", "SDFL*", "DFF*", "DHL*", "DLL*"]
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL)")

parser = argparse.ArgumentParser(description="Count, place and measure the spare cells of a placed or routed DEF.")
parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
parser.add_argument("--plan", required=True, help="plan.json of the floorplan, for the channels")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
parser.add_argument("--lib", nargs="+", required=True, help="typical LVT Liberty files, for leakage")
parser.add_argument("--power-report", action="append", default=[], help="sign-off report.json of this layout, for power")
parser.add_argument("--clusters-min", type=int, default=45)
parser.add_argument("--share", type=float, nargs=2, default=[1.5, 3.0], metavar=("MIN", "MAX"),
                    help="spare cells in percent of the placed standard cells")
parser.add_argument("--channel-step", type=float, default=40.0, help="channel height per cluster at least, um")
parser.add_argument("--reach-max", type=float, default=30.0, help="largest register to spare distance, um")
parser.add_argument("--used", default="", metavar="NAMES",
                    help="spares that a change uses, by instance name and separated by commas")
args = parser.parse_args()

misses = []


def fail(text):
    print(f"spares: FAIL {text}", flush=True)
    misses.append(text)


def stop(text):
    print(f"spares: FAIL {text}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            return source.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Read the LEF classes, sizes and pin directions
classes, sizes, directions = {}, {}, {}
for path in args.lef:
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif macro and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "DIRECTION":
            directions.setdefault(macro, {})[pin] = words[1]
        elif words[0] == "END" and words[1:] == [macro]:
            macro = None
print(f"spares: {len(classes)} masters read from {len(args.lef)} LEF files", flush=True)

# Read the DEF's units, rows, components and nets in one pass. Only the nets that reach a spare pin,
# and the spare tie nets, are kept.
print(f"spares: reading {args.def_path}", flush=True)
try:
    source = open(args.def_path)
except OSError as error:
    stop(f"cannot read {args.def_path}: {error}")
TIE_NET = re.compile(r"^spare_c(\d\d)_lo([01])$")
units = None
rows = []
components = {}
declared = None
unparsed = []
placement = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
closed = False
nets_declared = None
nets_closed = False
net_names = set()
net_unparsed = []
spare_nets = {}
spare_pins = {}
pin_repeats = []
with source:
    section = None
    item = ""
    net = None
    for line in source:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                section = "COMPONENTS"
            elif line.startswith("NETS "):
                nets_declared = int(line.split()[1])
                section = "NETS"
            continue

        if section == "COMPONENTS":
            if line.startswith("END COMPONENTS"):
                section = None
                closed = True
                continue
            item += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
            if not found or found.group(1).replace("\\", "") in components:
                unparsed.append(item.strip()[:80])
            else:
                name, master = found.group(1).replace("\\", ""), found.group(2)
                place = placement.search(item)
                if place:
                    status, x, y, orientation = place.groups()
                    components[name] = (master, int(x), int(y), orientation, status)
                else:
                    components[name] = (master, None, None, None, None)
            item = ""
            continue

        # Nets: the connections come first, up to the first + or the closing semicolon, and the
        # wiring after them is skipped
        if net is None:
            if line.startswith("END NETS"):
                section = None
                nets_closed = True
                continue
            words = line.split()
            if len(words) < 2 or words[0] != "-":
                net_unparsed.append(line.strip()[:80])
                continue
            net = words[1].replace("\\", "")
            connections = []
            listing = True
            words = words[2:]
        elif listing:
            words = line.split()
        if listing:
            index = 0
            while index < len(words):
                word = words[index]
                close = words.index(")", index) if word == "(" and ")" in words[index:] else -1
                if close >= index + 3:
                    connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index = close + 1
                elif word in ("+", ";"):
                    listing = False
                    break
                else:
                    net_unparsed.append(f"{net}: {' '.join(words[index:index + 4])}")
                    listing = False
                    break
        if ";" not in line:
            continue
        if net in net_names:
            net_unparsed.append(f"{net}: repeated")
        net_names.add(net)
        if TIE_NET.match(net) or any(component.startswith("spare_") for component, _ in connections):
            spare_nets[net] = connections
            for connection in connections:
                if connection[0].startswith("spare_"):
                    if connection in spare_pins:
                        pin_repeats.append(f"{'/'.join(connection)} on {spare_pins[connection]} and {net}")
                    spare_pins[connection] = net
        net = None
if units is None or declared is None or not closed:
    stop(f"no units or no whole COMPONENTS section read from {args.def_path}")

# Check the end of the file too
with open(args.def_path, "rb") as tail:
    tail.seek(0, 2)
    tail.seek(max(0, tail.tell() - 200))
    if tail.read().split()[-2:] != [b"END", b"DESIGN"]:
        stop(f"{args.def_path} does not end with END DESIGN")
for text in unparsed[:5]:
    print(f"spares: unparsed or repeated component: {text}")
if unparsed or len(components) != declared:
    stop(f"{len(components)} components read of {declared} declared, {len(unparsed)} unparsed or repeated")
unknown = sorted({value[0] for value in components.values() if value[0] not in classes})
if unknown:
    stop(f"masters not in the LEF: {', '.join(unknown[:5])}")
print(f"spares: {len(components)} components, {len(rows)} rows", flush=True)

# The nets must be whole too, since a pin missing from them would read as open
if nets_declared is None or not nets_closed:
    stop(f"no whole NETS section read from {args.def_path}")
for text in net_unparsed[:5]:
    print(f"spares: unparsed or repeated net: {text}")
if net_unparsed or len(net_names) != nets_declared:
    stop(f"{len(net_names)} nets read of {nets_declared} declared, {len(net_unparsed)} unparsed or repeated")
for text in pin_repeats[:5]:
    fail(f"spare pin on two nets: {text}")
print(f"spares: {len(net_names)} nets, {len(spare_nets)} of them on spare pins or spare tie nets", flush=True)


def centre(value):
    master, x, y, orientation, _ = value
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


# Sort the components: macros, taps, fill and standard cells, and among those the spares
macros = [name for name, value in components.items() if classes[value[0]].startswith("BLOCK")]
taps = [name for name, value in components.items() if classes[value[0]] == "CORE WELLTAP"]
fill = [name for name, value in components.items() if classes[value[0]] == "CORE SPACER"]
physical = set(macros) | set(taps) | set(fill)
standard = [name for name in components if name not in physical]
spares = [name for name in standard if name.startswith("spare_")]
stray = sorted(name for name in physical if name.startswith("spare_"))
if stray:
    fail(f"spare names on macros, taps or fill: {', '.join(stray[:5])}")
if not spares:
    stop(f"no spare cells in {args.def_path}")
unplaced = [name for name in standard if components[name][1] is None]
if unplaced:
    stop(f"{len(unplaced)} standard cells are not placed, such as {unplaced[:3]}")

# Counts with and without spares
share = 100.0 * len(spares) / len(standard)
print(f"spares: {len(standard)} placed standard cells with spares, {len(standard) - len(spares)} without;"
      f" {len(taps)} tap cells, {len(fill)} fill cells and {len(macros)} macros not counted", flush=True)
slvt = sum(1 for name in standard if components[name][0].endswith("_ASAP7_75t_SL"))
print(f"spares: SLVT share {100.0 * slvt / len(standard):.2f}% with spares,"
      f" {100.0 * slvt / (len(standard) - len(spares)):.2f}% without", flush=True)
print(f"spares: {len(spares)} spare cells, {share:.2f}% of the placed standard cells"
      f" (from {args.share[0]:g}% to {args.share[1]:g}%)", flush=True)
if not args.share[0] <= share <= args.share[1]:
    fail(f"spare share {share:.2f}% is outside {args.share[0]:g}% to {args.share[1]:g}%")

# Clusters: every cell by name and master, every one FIXED
members = {suffix: (master + FLAVOUR, kind) for suffix, master, kind in CLUSTER}
clusters = {}
for name in spares:
    found = SPARE.match(name)
    if not found or found.group(2) not in members:
        fail(f"{name} is not a cluster cell's name")
        continue
    clusters.setdefault(found.group(1), {})[found.group(2)] = name
incomplete = []
for number, cells in sorted(clusters.items()):
    wrong = [suffix for suffix in members if suffix not in cells or components[cells[suffix]][0] != members[suffix][0]]
    if wrong:
        incomplete.append(number)
        fail(f"cluster c{number} is incomplete: {', '.join(wrong)} missing or of another master")
complete = {number: cells for number, cells in clusters.items() if number not in incomplete}
loose = sorted(name for name in spares if components[name][4] != "FIXED")
if loose:
    fail(f"{len(loose)} spare cells are not FIXED, such as {', '.join(loose[:3])}")
print(f"spares: {len(clusters)} clusters ({len(complete)} complete, at least {args.clusters_min}),"
      f" {len(spares) - len(loose)} of {len(spares)} cells FIXED", flush=True)
if len(clusters) < args.clusters_min:
    fail(f"{len(clusters)} clusters, fewer than {args.clusters_min}")
by_kind = {kind: 0 for kind in KINDS + ["tie"]}
for name in spares:
    found = SPARE.match(name)
    if found and found.group(2) in members:
        by_kind[members[found.group(2)][1]] += 1
print("spares: cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.items()), flush=True)


def pins_of(name, way):
    return sorted(pin for pin, direction in directions.get(components[name][0], {}).items() if direction == way)


def tie_of(name):
    """The tie net that holds a spare's inputs, as flow/spares.tcl makes it."""
    number, suffix = SPARE.match(name).groups()
    return f"spare_c{number}_lo{1 if members[suffix][1] == 'flop' or suffix == 'tie1' else 0}"


def net_of(name, pin):
    return spare_pins.get((name, pin))


def reaches_more(net, name, pin):
    return any(connection != (name, pin) for connection in spare_nets.get(net, []))


# Used spares: every input on a signal net and every output loaded
usable = {name for name in spares if SPARE.match(name) and SPARE.match(name).group(2) in members
          and members[SPARE.match(name).group(2)][1] != "tie"}
used = [name.strip() for name in args.used.split(",") if name.strip()]
for name in sorted({name for name in used if used.count(name) > 1}):
    fail(f"{name} is listed twice as a used spare")
for name in used:
    if name not in usable:
        what = "a spare tie cell" if name in spares else "not a spare gate or flop"
        fail(f"{name} in the used list is {what} of {args.def_path}")
used = sorted(set(used) & usable)
for name in used:
    inputs, outputs = pins_of(name, "INPUT"), pins_of(name, "OUTPUT")
    nets = ", ".join(f"{pin} {net_of(name, pin) or '(open)'}" for pin in inputs + outputs)
    print(f"spares: used {name} ({components[name][0]}): {nets}")
    tied = [pin for pin in inputs if net_of(name, pin) and TIE_NET.match(net_of(name, pin))]
    if tied:
        fail(f"used spare {name} is still tied: {', '.join(f'{pin} on {net_of(name, pin)}' for pin in tied)}")
    floating = [pin for pin in inputs if pin not in tied and not reaches_more(net_of(name, pin), name, pin)]
    if floating:
        fail(f"used spare {name} has an open input: {', '.join(floating)}")
    unloaded = [pin for pin in outputs if not reaches_more(net_of(name, pin), name, pin)]
    if unloaded:
        fail(f"used spare {name} has an open output: {', '.join(unloaded)}")
print(f"spares: {len(used)} of {len(usable)} spare gates and flops in use", flush=True)

# Ties: every other spare has each input on its own cluster's tie net and each output open, and each
# tie net is driven by its cluster's own TIELO and reaches that cluster's spares alone
untied = 0
for name in sorted(usable - set(used)):
    tie = tie_of(name)
    wrong = [f"{pin} on {net_of(name, pin) or 'no net'}" for pin in pins_of(name, "INPUT") if net_of(name, pin) != tie]
    wrong += [f"{pin} on {net_of(name, pin)}" for pin in pins_of(name, "OUTPUT") if net_of(name, pin)]
    if wrong:
        untied += 1
        fail(f"{name} is not tied off as a spare: {', '.join(wrong)} (inputs on {tie}, outputs open)")
ties = [name for name in spares if name not in usable and SPARE.match(name) and SPARE.match(name).group(2) in members]
bad_ties = 0
for name in sorted(ties):
    tie = tie_of(name)
    number = SPARE.match(name).group(1)
    wrong = [] if net_of(name, "L") == tie else [f"L on {net_of(name, 'L') or 'no net'}, not {tie}"]
    for component, pin in spare_nets.get(tie, []):
        if (component, pin) == (name, "L"):
            continue
        found = SPARE.match(component)
        if not found or found.group(1) != number or component not in usable or tie_of(component) != tie:
            wrong.append(f"{tie} reaches {component}/{pin}")
        elif directions.get(components[component][0], {}).get(pin) != "INPUT":
            wrong.append(f"{tie} reaches the output {component}/{pin}")
    if wrong:
        bad_ties += 1
        fail(f"spare tie {name} does not hold its own cluster's tie net alone: {'; '.join(wrong[:4])}")
print(f"spares: ties: {len(usable) - len(used) - untied} of {len(usable) - len(used)} unused spares with every input"
      f" on their own cluster's tie net and every output open; {len(ties) - bad_ties} of {len(ties)} tie nets"
      f" driven by their own TIELO and reaching their own cluster alone", flush=True)

# Completeness for the reach: a cluster counts while at least one free cell of each kind is left
free = {}
for number, cells in sorted(complete.items()):
    left = {members[suffix][1] for suffix, name in cells.items() if name not in used}
    missing = [kind for kind in KINDS if kind not in left]
    if missing:
        print(f"spares: cluster c{number} is incomplete after the used spares: no free {', '.join(missing)}")
    else:
        free[number] = {suffix: name for suffix, name in cells.items() if name not in used}
print(f"spares: {len(free)} clusters complete with the used spares taken out, of {len(complete)}", flush=True)

# Channels: each cluster belongs to the channel nearest to its centre, as in the cluster plan, since
# the open rows at the ends of a macro column serve the channel beside it. Each channel needs one
# cluster per channel step of its height.
plan = json.loads(read_text(args.plan))
strips = {name: plan["strips"][name] for name in CHANNELS}
heights = sorted({row[1] for row in rows})
row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0) / units
by_channel = {name: [] for name in CHANNELS}
beside = []
for number, cells in sorted(clusters.items()):
    points = [centre(components[name]) for name in cells.values()]
    x = sum(point[0] for point in points) / len(points)
    channel = min(CHANNELS, key=lambda name: max(strips[name][0] - x, 0.0, x - strips[name][1]))
    by_channel[channel].append(number)
    if not strips[channel][0] <= x <= strips[channel][1]:
        beside.append(f"c{number}")
print(f"spares: {len(beside)} clusters stand beside their channel, in a macro column's open rows"
      f"{': ' + ', '.join(beside) if beside else ''}")
print(f"spares: {'channel':8s} {'height um':>9s} {'clusters':>8s} {'per 40 um':>9s} {'least':>5s}")
for name in CHANNELS:
    middle = sum(strips[name]) / 2 * units
    covering = [row[1] for row in rows if row[0] <= middle <= row[0] + row[2]]
    height = (max(covering) - min(covering)) / units + row_height if covering else 0.0
    least = math.ceil(height / args.channel_step)
    count = len(by_channel[name])
    print(f"spares: {name:8s} {height:9.2f} {count:8d} {count * 40.0 / height if height else 0:9.2f} {least:5d}")
    if not covering:
        fail(f"no row crosses the {name} channel")
    elif count < least:
        fail(f"the {name} channel holds {count} clusters, fewer than {least} for {height:.1f} um")

# Reach: Manhattan distance from each register's centre to the nearest free cell of each kind in a
# cluster that is still complete
registers = [name for name in standard if not name.startswith("spare_") and REGISTER.match(components[name][0])]
if not registers:
    stop("no registers read")
print(f"spares: reach from {len(registers)} registers (masters {', '.join(REGISTER_PATTERNS)};"
      f" clock gates not counted)", flush=True)
targets = {kind: [] for kind in KINDS}
for cells in free.values():
    for suffix, name in cells.items():
        kind = members[suffix][1]
        if kind in targets:
            targets[kind].append(centre(components[name]))
if not all(targets.values()):
    stop("no complete cluster to measure reach to")
worst_by_kind = {}
sources = numpy.array([centre(components[name]) for name in registers])
for kind, points in targets.items():
    spots = numpy.array(points)
    distances = numpy.abs(sources[:, None, 0] - spots[None, :, 0]) + numpy.abs(sources[:, None, 1] - spots[None, :, 1])
    nearest = distances.min(axis=1)
    worst = int(nearest.argmax())
    worst_by_kind[kind] = (float(nearest[worst]), registers[worst])
print("spares: worst reach by kind: " + ", ".join(f"{kind} {worst_by_kind[kind][0]:.1f}" for kind in KINDS))
kind = max(KINDS, key=lambda kind: worst_by_kind[kind][0])
reach, register = worst_by_kind[kind]
print(f"spares: reach {reach:.1f} um (at most {args.reach_max:g}), from {register} to its nearest free {kind} spare"
      f"{' with the used spares taken out' if used else ''}", flush=True)
if reach > args.reach_max:
    fail(f"reach {reach:.1f} um from {register} to its nearest free {kind} spare, over {args.reach_max:g} um")

# Leakage from Liberty: the cell's own figure, else the mean of the states that its tied inputs allow
libraries = {}
for path in args.lib:
    text = read_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*(\w+)"?', text)
    scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}.get(unit.group(1) if unit else "", None)
    starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        libraries[cell] = (text[start:end], scale, path)


def satisfied(expression, values):
    """True when some value of the free pins makes the Liberty condition hold."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if re.search(r"[^\w\s!*+&|()]", expression):
        stop(f"unread leakage condition '{expression}'")
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    free = [name for name in names if name not in values]
    for choice in itertools.product((False, True), repeat=len(free)):
        state = dict(values, **dict(zip(free, choice)))
        if eval(python, {"__builtins__": {}}, state):
            return True
    return False


def leakage(master):
    if master not in libraries:
        stop(f"{master} is in no Liberty file given")
    text, scale, path = libraries[master]
    if scale is None:
        stop(f"no leakage_power_unit in {path}")
    own = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", text)
    if own:
        return float(own.group(1)) * scale, "cell_leakage_power"
    pins = directions.get(master, {})
    values = {pin: False for pin, way in pins.items() if way == "INPUT"}
    values.update({"L": False, "H": True} if master.startswith("TIE") else {})
    states = {}
    for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", text):
        value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group)
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
        if value:
            key = when.group(1) if when else ""
            states[key] = states.get(key, 0.0) + float(value.group(1))
    matching = [total for when, total in states.items() if when and satisfied(when, values)]
    if matching:
        basis = "tied state" if len(matching) == 1 else f"mean of {len(matching)} tied states"
        return sum(matching) / len(matching) * scale, basis
    if "" in states:
        return states[""] * scale, "the cell's state-free figure"
    stop(f"no leakage state of {master} matches its inputs tied low")


# Leakage of the spares that stay tied
tied_spares = [name for name in spares if name not in used]
spare_leakage = 0.0
for master in sorted({components[name][0] for name in tied_spares}):
    count = sum(1 for name in tied_spares if components[name][0] == master)
    each, basis = leakage(master)
    spare_leakage += count * each
    print(f"spares: {master:22s} {count:4d} cells, {each * 1e6:8.3f} nW each ({basis})")
print(f"spares: spare leakage {spare_leakage * 1e3:.4f} uW at TT, with every input tied low"
      f"{f' ({len(used)} used spares not counted)' if used else ''}", flush=True)

# Power with and without the spares, from sign-off reports of this layout
if args.power_report:
    with open(args.def_path, "rb") as layout:
        digest = hashlib.file_digest(layout, "sha256").hexdigest()
for path in args.power_report:
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        total = figures["power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        stop(f"no power figure read from {path}: {error}")
    if digest not in report.get("inputs", {}).values():
        fail(f"{path} judged another layout than {args.def_path}")
        continue
    print(f"spares: power of {report.get('name')} {total:.3f} mW with spares, {total - spare_leakage:.3f} mW without"
          f" (leakage {figures.get('leakage_power_mw', float('nan')):.3f} mW with spares)")

if misses:
    print(f"spares: FAIL {len(misses)} misses")
    sys.exit(1)
print(f"spares: pass {len(free)} complete clusters, {len(used)} spares in use and every other one tied,"
      f" {share:.2f}% of the cells, reach {reach:.1f} um")
