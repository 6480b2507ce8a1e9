#!/usr/bin/env python3
"""Bump landings on the M9 straps"""

import argparse
import math
import re


def strap_columns(def_path):
    """Return {net: [x in um]} of the M9 straps and the die's size."""
    columns = {}
    net = None
    die = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / dbu, numbers[3] / dbu)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                strap = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
                if strap and strap.group(1) == strap.group(2):
                    columns.setdefault(net, []).append(int(strap.group(1)) / dbu)
    return columns, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    args = parser.parse_args()
    columns, (width, height) = strap_columns(args.def_file)

    # Each net's bumps lie on a square grid of the pitch, centred on the die. The two nets take
    # alternate columns half a pitch apart, and each bump lands on the nearest M9 strap of its net.
    half = args.pitch / 2
    columns_count = math.ceil(width / half)
    rows_count = math.ceil(height / args.pitch)
    x_margin = (width - (columns_count - 1) * half) / 2
    y_margin = (height - (rows_count - 1) * args.pitch) / 2
    points = {"VDD": [], "VSS": []}
    for column in range(columns_count):
        net = "VDD" if column % 2 == 0 else "VSS"
        x = x_margin + column * half
        strap = min(columns[net], key=lambda position: abs(position - x))
        for row in range(rows_count):
            y = y_margin + row * args.pitch
            points[net].append(f'["M9", {strap:.3f}, {y:.3f}]')
    for net, landings in points.items():
        print(f"sources.{net} = [")
        for point in landings:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main()
