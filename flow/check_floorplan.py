#!/usr/bin/env python3
"""Spodumene-MRE floorplan and scan check"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
parser.add_argument("--config", required=True, help="flow settings (make syntax)")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
args = parser.parse_args()

misses = []


def check(ok, text):
    print(f"check: {'pass' if ok else 'MISS'}  {text}")
    if not ok:
        misses.append(text)


# Read the settings
settings = {}
with open(args.config) as config:
    for line in config:
        found = re.match(r"^\s*([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
with open(args.plan) as source:
    plan = json.load(source)

# Read the LEF sizes, pin sides of the macros and the layers
sizes, pin_x, layer_width, masters_class, directions = {}, {}, {}, {}, {}
for path in args.lef:
    with open(path) as lef:
        macro = layer = pin = None
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, layer = words[1], None
                pin_x[macro] = []
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and macro is None and layer not in layer_width:
                layer_width[layer] = float(words[1])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                masters_class[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions.setdefault(macro, {})[pin] = words[1]
            elif macro and words[0] == "OBS":
                pin = None
            elif macro and pin and pin not in ("VDD", "VSS") and words[0] == "RECT" and len(words) >= 5:
                pin_x[macro].append(float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None

# Read the DEF
with open(args.def_path) as source:
    text = source.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [item.strip() for item in found.group(1).split(";") if item.strip()] if found else []


components = {}
status = {}
for item in section("COMPONENTS"):
    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
    if found:
        name, master, placement, x, y, orientation = found.groups()
        components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orientation)
        status[name.replace("\\", "")] = placement
    else:
        found = re.match(r"-\s+(\S+)\s+(\S+)", item)
        components[found.group(1).replace("\\", "")] = (found.group(2), None, None, None)

pins = {}
for item in section("PINS"):
    name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
    if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
        continue
    layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
    pins[name] = (layer.group(1) if layer else None,
                  int(place.group(1)) / dbu if place else None, int(place.group(2)) / dbu if place else None)

rows = []
for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
    x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
    rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu + 0.27))

blockages = []
for item in section("BLOCKAGES"):
    found = re.match(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
    if found:
        blockages.append((found.group(1), *(int(value) / dbu for value in found.groups()[1:])))

tracks = {}
for found in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
    start, count, step, layer = found.groups()
    tracks[layer] = [(int(start) + index * int(step)) / dbu for index in range(int(count))]


def bbox(master, x, y, orientation):
    width, height = sizes[master]
    return (x, y, x + width, y + height) if orientation in ("N", "S", "FN", "FS") else (x, y, x + height, y + width)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


macros = {name: value for name, value in components.items() if masters_class.get(value[0], "").startswith("BLOCK")}
cells = {name: value for name, value in components.items() if name not in macros}
print(f"check: {args.def_path}: {len(macros)} macros, {len(cells)} cells, {len(pins)} pins")

# Utilization: the start from the synthesized area, the placed design from the DEF
core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
core_area = (plan["core"][2] - plan["core"][0]) * (plan["core"][3] - plan["core"][1])
start = 100 * plan["utilization"]
target = float(settings["CORE_UTILIZATION"])
check(abs(start - target) <= 1.0, f"starting utilization {start:.1f}% of a {core_area:.0f} um2 core, target {target:.0f}% within 1")

# Outline: about 1.6:1 with the long axis east-west, and the die that the frozen core gives
die_width = die[2] - die[0]
die_height = die[3] - die[1]
aspect = die_width / die_height
check(1.5 <= aspect <= 1.7, f"outline {die_width:.3f} x {die_height:.3f} um, {aspect:.2f}:1 east-west, about 1.6:1")
if settings.get("CORE_WIDTH") and settings.get("CORE_HEIGHT"):
    frozen = (float(settings["CORE_WIDTH"]) + 2 * float(settings["CORE_MARGIN"]),
              float(settings["CORE_HEIGHT"]) + 2 * float(settings["CORE_MARGIN"]))
    check(abs(die_width - frozen[0]) < 1e-3 and abs(die_height - frozen[1]) < 1e-3,
          f"die {die_width:.3f} x {die_height:.3f} um is the frozen outline, {frozen[0]:.3f} x {frozen[1]:.3f} um")
placed_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in components.values())
placed = 100 * placed_area / core_area
check(placed <= 65.0, f"placed utilization {placed:.1f}% (cells, taps and macros), at most 65%")
check(all(value[1] is not None for value in components.values()), "every instance is placed")

# Macros: in the core, R0 or MY or their vertical flips, pin edge toward the logic that uses them
expected_side = {"u_group": "west", "u_node": None, "u_vlan": "east", "u_pstate": "west", "u_prof": "east", "u_desc": "east"}
node_a = {f"u_node{index}" for index in range(4)}
header_west = {"u_hdr0", "u_hdr3"}
for name, (master, x, y, orientation) in sorted(macros.items()):
    role = name.split(".")[-2] if "." in name else name.split("/")[-2]
    box = bbox(master, x, y, orientation)
    check(orientation in ("N", "FN", "FS", "S"), f"{name} is not turned ({orientation})")
    inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
    check(inside, f"{name} lies in the core")
    pins_at_left = max(pin_x[master]) < sizes[master][0] / 2 if pin_x[master] else True
    side = "west" if (orientation in ("N", "FS")) == pins_at_left else "east"
    if role.startswith("u_node"):
        want = "east" if role in node_a else "west"
    elif role.startswith("u_hdr"):
        want = "east" if role in header_west else "west"
    else:
        want = next(value for key, value in expected_side.items() if role.startswith(key))
    check(side == want, f"{name} pins face {side}, toward its logic ({want})")

# Keep-outs: no row and no cell within the keep-out of any macro
keepout = plan["keepout"]
halos = [(name, (box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout))
         for name, value in macros.items() for box in [bbox(*value)]]
rows_in = sum(1 for row in rows for _, halo in halos if overlap(row, halo))
check(rows_in == 0, f"no row enters a macro's {keepout} um keep-out ({rows_in} do)")
cells_in = 0
for name, (master, x, y, orientation) in cells.items():
    if x is None:
        continue
    box = bbox(master, x, y, orientation)
    cells_in += sum(1 for _, halo in halos if overlap(box, halo))
check(cells_in == 0, f"no cell lies in a macro's keep-out ({cells_in} do)")

# Pins: sides, layers and the egress order
def side_of(x, y):
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def bit_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, 0)


groups = {"west": ("ing_",), "east": ("eg_",), "north": ("eqm_", "h", "scan_", "clk", "rst_n")}
layers = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}}
for edge, prefixes in groups.items():
    names = [name for name in pins if name.startswith(prefixes)]
    wrong = [name for name in names if pins[name][1] is None or side_of(pins[name][1], pins[name][2]) != edge]
    check(names and not wrong, f"{len(names)} pins of {', '.join(prefixes)} on the {edge} edge ({len(wrong)} elsewhere, such as {wrong[:3]})")
    bad_layer = [name for name in names if pins[name][0] not in layers[edge]]
    check(not bad_layer, f"{edge} pins on {'/'.join(sorted(layers[edge]))} ({len(bad_layer)} not, such as {bad_layer[:3]})")
others = [name for name in pins if not name.startswith(sum(groups.values(), ()))]
check(not others, f"every pin belongs to an edge's interface ({others[:5]})")

egress = [name for name in pins if name.startswith("eg_")]
order = {"eg_credit": 0, "eg_valid": 1, "eg_desc": 2, "eg_hdr": 3}
wanted = sorted(egress, key=lambda name: (order.get(bit_key(name)[0], 9), bit_key(name)[1]))
actual = sorted(egress, key=lambda name: pins[name][2] if pins[name][2] is not None else -1)
check(actual == wanted and len(wanted) == 1090, f"egress pins south to north in the egress queue's order ({len(wanted)} pins)")
alternate = all(pins[name][0] == ("M4" if index % 2 == 0 else "M6") for index, name in enumerate(wanted))
check(alternate, "egress pins alternate M4 and M6 from the south")
gap_centre = sum(plan["egress_gap"]) / 2
ys = [pins[name][2] for name in egress if pins[name][2] is not None]
if ys:
    check(abs((min(ys) + max(ys)) / 2 - gap_centre) < 1.0, f"egress bus centred on the east header gap at y {gap_centre:.1f}")

# Scan: every register is a scan flop, and the chains run from scan_in[k] to scan_out[k]. Spare
# cells are known by their prefix and held to their own rules below.
REGISTER = re.compile(r"(DFF|DHL|DLL|SDF)")
spares = {name for name in components if name.startswith("spare_")}
spare_flops = {name for name in spares if REGISTER.match(components[name][0])}
plain = [name for name, value in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", value[0]) and name not in spares]
scan = {name for name, value in components.items() if value[0].startswith("SDFH") and name not in spares}
check(not plain and scan, f"every flop is a scan flop ({len(scan)} SDFH, {len(plain)} others, such as {plain[:3]})")

connections = {}
driver_of = {}
for item in section("NETS"):
    found = re.match(r"-\s+(\S+)(.*)", item, re.S)
    net = found.group(1).replace("\\", "")
    # Take the connections only, since a routed net's wires follow its first '+'
    listed = re.split(r"\s\+\s", found.group(2), maxsplit=1)[0]
    members = [(component.replace("\\", ""), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", listed)]
    connections[net] = members
    for component, pin in members:
        driver_of[(component, pin)] = net


def next_scan(net, seen):
    """Follow a net through buffers to the scan flops and ports that it reaches."""
    found, ports = [], []
    for component, pin in connections.get(net, []):
        if component == "PIN":
            if not pin.startswith("scan_in"):
                ports.append(pin)
        elif (component in scan or component in spare_flops) and pin == "SI":
            found.append(component)
        elif component in components and re.match(r"(BUF|HB)", components[component][0]) and pin == "A" and component not in seen:
            seen.add(component)
            more, more_ports = next_scan(driver_of.get((component, "Y")), seen)
            found += more
            ports += more_ports
    return found, ports


on_chain = set()
chains_ok = True
for index in range(16):
    length, net, ended = 0, driver_of.get(("PIN", f"scan_in[{index}]")), False
    while net is not None and length <= len(scan) + len(spare_flops):
        flops, ports = next_scan(net, set())
        if ports == [f"scan_out[{index}]"] and not flops:
            ended = True
            break
        if len(flops) != 1 or ports:
            break
        flop = flops[0]
        if flop in on_chain:
            break
        on_chain.add(flop)
        length += 1
        net = driver_of.get((flop, "QN"))
    chains_ok &= ended and length > 0
    print(f"check:       chain {index}: {length} flops, {'ends at scan_out' if ended else 'broken'}")
functional = on_chain - spare_flops
check(chains_ok and functional == scan, f"16 chains from scan_in to scan_out hold every scan flop once ({len(functional)} of {len(scan)})")

# Spares: gates and flops with every input tied and every output open, the flops off every clock
# branch and chain, and all of them FIXED
ties = {name for name in components if masters_class.get(components[name][0], "").startswith("CORE TIE")}
spare_ties = spares & ties
spare_gates = spares - spare_flops - spare_ties


def pins_of(name, direction):
    return [pin for pin, way in directions.get(components[name][0], {}).items() if way == direction]


def tied(name, pin):
    """The pin's net is driven by one tie cell and by nothing else."""
    members = connections.get(driver_of.get((name, pin)), [])
    drivers = [(component, port) for component, port in members if component == "PIN"
               or (component in components and port in pins_of(component, "OUTPUT"))]
    return len(drivers) == 1 and drivers[0][0] in ties


def open_output(name, pin):
    return all(member == (name, pin) for member in connections.get(driver_of.get((name, pin)), []))


# Trace both clocks through buffers, inverters and clock gates
clock_nets = set()
stack = [driver_of.get(("PIN", port)) for port in ("clk", "hclk")]
while stack:
    net = stack.pop()
    if net is None or net in clock_nets:
        continue
    clock_nets.add(net)
    for component, pin in connections.get(net, []):
        master = components.get(component, ("",))[0]
        if master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
            stack.append(driver_of.get((component, "Y")))
        elif master.startswith("ICG") and pin == "CLK":
            stack.append(driver_of.get((component, "GCLK")))

clusters = {re.match(r"spare_([^_]+)", name).group(1) for name in spares if re.match(r"spare_([^_]+)", name)}
print(f"check: {len(spares)} spare cells ({len(spare_gates)} gates, {len(spare_flops)} flops, {len(spare_ties)} ties)"
      f" in {len(clusters)} clusters")

wrong_flop = sorted(name for name in spare_flops if not components[name][0].startswith("SDFHx1_"))
check(not wrong_flop, f"every spare flop is an SDFHx1 ({len(wrong_flop)} not, such as {wrong_flop[:3]})")
untied_flop = sorted(f"{name}/{pin}" for name in spare_flops for pin in ("CLK", "D", "SE", "SI") if not tied(name, pin))
check(not untied_flop, f"spare flops have CLK, D, SE and SI tied ({len(untied_flop)} pins not, such as {untied_flop[:3]})")
clocked = sorted(name for name in spare_flops if driver_of.get((name, "CLK")) in clock_nets)
check(not clocked, f"no spare flop on a clock branch ({len(clocked)} are, such as {clocked[:3]})")
chained = sorted(on_chain & spare_flops)
check(not chained, f"no spare flop on a scan chain ({len(chained)} are, such as {chained[:3]})")
untied_gate = sorted(f"{name}/{pin}" for name in spare_gates for pin in pins_of(name, "INPUT") if not tied(name, pin))
check(not untied_gate, f"spare gates have every input tied ({len(untied_gate)} pins not, such as {untied_gate[:3]})")
driving = sorted(f"{name}/{pin}" for name in spare_gates | spare_flops for pin in pins_of(name, "OUTPUT")
                 if not open_output(name, pin))
check(not driving, f"spare outputs are left open ({len(driving)} connected, such as {driving[:3]})")
feeding = sorted(f"{name}->{component}" for name in spare_ties for pin in pins_of(name, "OUTPUT")
                 for component, _ in connections.get(driver_of.get((name, pin)), []) if component not in spares)
check(not feeding, f"spare ties feed spares alone ({len(feeding)} other loads, such as {feeding[:3]})")
loose = sorted(name for name in spares if status.get(name) != "FIXED")
check(not loose, f"every spare and spare tie is FIXED ({len(loose)} not, such as {loose[:3]})")

# Routing layers: the flow's settings and the wires so far
layer_order = [f"M{index}" for index in range(1, 10)]
low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
check(low in layer_order[:7] and high in layer_order[:7] and layer_order.index(low) <= layer_order.index(high),
      f"signal routing layers {low} to {high} lie within M1 to M7")
above = re.findall(r"(?:ROUTED|NEW)\s+(M8|M9)\b", re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)) \
    if re.search(r"^NETS", text, re.M) else []
check(not above, f"no signal wire above M7 ({len(above)} segments)")

# M7 reservation: every third track obstructed over the whole die, exactly one wire wide
step = int(settings.get("M7_RESERVED_STEP", "0") or 0)
m7_tracks = tracks.get("M7", [])
m7_blocks = sorted((box[1], box[2], box[3], box[4]) for box in blockages if box[0] == "M7")
width = layer_width.get("M7", 0.032)
covered = {}
for x1, y1, x2, y2 in m7_blocks:
    covered[round((x1 + x2) / 2, 4)] = (x2 - x1, y1, y2)
reserved = m7_tracks[::step] if step else []
good = [x for x in reserved if round(x, 4) in covered and abs(covered[round(x, 4)][0] - width) < 1e-6
        and covered[round(x, 4)][1] <= die[1] + 1e-6 and covered[round(x, 4)][2] >= die[3] - 1e-6]
check(step == 3 and reserved and len(good) == len(reserved) and len(m7_blocks) == len(reserved),
      f"every third M7 track reserved: {len(good)} of {len(reserved)} tracks obstructed, {len(m7_blocks)} M7 obstructions")

if misses:
    print(f"check: {len(misses)} misses")
    sys.exit(1)
print("check: all passed")
