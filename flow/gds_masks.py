#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import collections
import hashlib
import re
import sys
import time

import klayout.db as db

METAL = re.compile(r"M\d+")
VIA = re.compile(r"V\d+")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def stack_order(name):
    # Order V0, M1, V1, M2 and so on, bottom up
    number = int(name[1:])
    return 2 * number + (0 if name[0] == "M" else 1)


def kind_of(name):
    if name is None:
        return "unmapped"
    if METAL.fullmatch(name):
        return "metal"
    if VIA.fullmatch(name):
        return "via"
    return "base"


def read_map(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure(f"cannot read the layer map: {error}")
    layers = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise Failure(f"cannot read line {number} of the layer map {path}: {line.strip()}")
        name, purpose, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])
        key = (layer, datatype)
        if key in layers and layers[key] != (name, purpose):
            raise Failure(f"the layer map {path} gives {layer}/{datatype} twice, as {' '.join(layers[key])} "
                          f"and as {name} {purpose}")
        layers[key] = (name, purpose)
    if not layers:
        raise Failure(f"the layer map {path} holds no layer")
    return layers


def read_layout(path, top_name):
    try:
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    say(f"gds masks: read {path} (SHA-256 {digest[:16]}), {layout.cells()} cells, "
        f"{top.child_instances()} instances in {top_name}")
    return layout, top


def placements(layout, top):
    # Count how often each cell is placed under the top, arrays and nested cells included
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = counts[index]
        if times:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += times * instance.cell_inst.size()
    return counts


def flat_polygons(layout, placed, key):
    # Count the flat polygons, boxes and paths of one layer, leaving out labels
    index = layout.find_layer(*key)
    if index is None:
        return 0, 0
    polygons = 0
    texts = 0
    for cell, times in placed.items():
        shapes = layout.cell(cell).shapes(index)
        if shapes.is_empty():
            continue
        labels = sum(1 for _ in shapes.each(db.Shapes.STexts))
        polygons += times * (shapes.size() - labels)
        texts += times * labels
    return polygons, texts


def main():
    parser = argparse.ArgumentParser(description="List the metal and via layers whose shapes differ between two GDS files")
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map: name, purpose, layer and datatype a line")
    parser.add_argument("--used", nargs="+", required=True,
                        help="metal and via layers that the design draws, which must be in the map and hold shapes")
    parser.add_argument("--base-may-change", action="store_true",
                        help="report a difference in a base layer without failing")
    parser.add_argument("--allowed", nargs="+", metavar="MASK",
                        help="metal and via masks that the change may touch; any other mask that differs fails")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    args = parser.parse_args()

    failures = []
    start = time.time()
    try:
        layers = read_map(args.layer_map)
        say(f"gds masks: {len(layers)} layers in the layer map {args.layer_map}")
        names = {name for name, purpose in layers.values()}
        for name in args.used:
            if kind_of(name) not in ("metal", "via"):
                raise Failure(f"{name} is given as a used metal or via layer")
            if name not in names:
                raise Failure(f"the layer map has no {name}, which the design draws")
        for name in args.allowed or []:
            if name not in args.used:
                raise Failure(f"{name} is given as an allowed mask but is not among the used metal and via layers")
        if args.allowed:
            outside = [name for name in sorted(args.used, key=stack_order) if name not in args.allowed]
            say(f"gds masks: the change may touch {' '.join(sorted(set(args.allowed), key=stack_order))}, "
                f"and {' '.join(outside)} must read unchanged")
        before, before_top = read_layout(args.before, args.top)
        after, after_top = read_layout(args.after, args.top)
    except Failure as failure:
        say(f"FAIL {failure}")
        say("gds masks: FAIL, nothing compared")
        return 1
    if abs(before.dbu - after.dbu) > 1e-12:
        say(f"FAIL the database units differ: {before.dbu} um before, {after.dbu} um after")
        say("gds masks: FAIL, nothing compared")
        return 1

    # Count the flat shapes of every mapped layer and of every other layer that either file holds
    present = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    keys = sorted(set(layers) | present)
    before_placed = placements(before, before_top)
    after_placed = placements(after, after_top)
    counts = {key: (flat_polygons(before, before_placed, key), flat_polygons(after, after_placed, key)) for key in keys}
    say(f"gds masks: flat shapes counted on {len(keys)} layers ({time.time() - start:.0f} s)")

    # XOR the flat polygons of each layer that holds shapes, tile by tile
    compared = [key for key in keys if counts[key][0][0] or counts[key][1][0]]
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = {}
    script = []
    for number, key in enumerate(compared):
        processor.input(f"before{number}", before, before_top.cell_index(), before.layer(*key))
        processor.input(f"after{number}", after, after_top.cell_index(), after.layer(*key))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        script.append(f"_output(xor{number}, before{number} ^ after{number})")
    if compared:
        processor.queue("; ".join(script))
        processor.execute("mask list XOR")
    say(f"gds masks: {len(compared)} layers with shapes compared in tiles of {args.tile:g} um on {args.threads} threads "
        f"({time.time() - start:.0f} s)")

    # Report each layer and judge it
    header = (f"{'layer':12} {'purpose':9} {'GDS':>7} {'kind':8} {'before':>10} {'after':>10} "
              f"{'XOR':>6} {'XOR um2':>10} {'labels':>7}  verdict")
    say(header)
    say("-" * len(header))
    masks = set()
    refused = set()
    base_changes = []
    for key in keys:
        name, purpose = layers.get(key, (None, "-"))
        kind = kind_of(name)
        (before_polygons, before_texts), (after_polygons, after_texts) = counts[key]
        xor_polygons = 0
        xor_area = 0.0
        if key in results:
            merged = results[key].merged()
            xor_polygons = merged.count()
            xor_area = merged.area() * before.dbu ** 2
        label = name or "-"
        labels = str(before_texts) if before_texts == after_texts else f"{before_texts}/{after_texts}"
        if not (before_polygons or after_polygons):
            verdict = "labels only" if before_texts or after_texts else "empty"
            if name in args.used and purpose == "drawing":
                verdict = "FAIL empty"
                failures.append(f"{name} ({key[0]}/{key[1]}) holds no shapes in either file, but the design draws it")
        elif xor_polygons == 0:
            verdict = "same"
        elif kind in ("metal", "via"):
            verdict = "differs"
            masks.add(name)
            if args.allowed and name not in args.allowed:
                verdict = "FAIL not allowed"
                refused.add(name)
                failures.append(f"{name} {purpose} ({key[0]}/{key[1]}) differs and is not an allowed mask: "
                                f"XOR polygons {xor_polygons}, area {xor_area:.4f} um2")
        elif args.base_may_change:
            verdict = "differs, allowed"
            base_changes.append(f"{label} {purpose} ({key[0]}/{key[1]})")
        else:
            verdict = "FAIL base"
            base_changes.append(f"{label} {purpose} ({key[0]}/{key[1]})")
            failures.append(f"base layer {label} {purpose} ({key[0]}/{key[1]}) differs: XOR polygons {xor_polygons}, "
                            f"area {xor_area:.4f} um2")
        say(f"{label:12} {purpose:9} {key[0]:>3}/{key[1]:<3} {kind:8} {before_polygons:>10} {after_polygons:>10} "
            f"{xor_polygons:>6} {xor_area:>10.4f} {labels:>7}  {verdict}")

    # Summarize
    listed = sorted(masks, key=stack_order)
    say(f"gds masks: masks that differ: {' '.join(listed) if listed else 'none'}")
    if args.allowed:
        outside = sorted(refused, key=stack_order)
        say(f"gds masks: masks outside the allowed list that differ: {' '.join(outside) if outside else 'none'}")
    say(f"gds masks: base layers that differ: {', '.join(base_changes) if base_changes else 'none'}")
    for failure in failures:
        say(f"FAIL {failure}")
    elapsed = time.time() - start
    if failures:
        say(f"gds masks: FAIL with {len(failures)} of the above ({elapsed:.0f} s)")
        return 1
    say(f"gds masks: PASS, {len(listed)} masks differ ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
