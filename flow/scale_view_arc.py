#!/usr/bin/env python3
# Timing view with one arc scaled

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view, scaling the delay tables of one pin's arcs")
    parser.add_argument("view", help="Liberty view to copy")
    parser.add_argument("--pin", required=True, help="pin whose arcs are scaled")
    parser.add_argument("--timing-type", required=True, help="timing_type of the arcs, such as rising_edge")
    parser.add_argument("--factor", type=float, required=True, help="factor on every delay value")
    parser.add_argument("--out", required=True, help="copy to write")
    args = parser.parse_args()

    with open(args.view) as handle:
        lines = handle.read().split("\n")

    # Find the pin and its timing groups by brace depth, and scale the quoted values of their
    # delay tables
    pin_start = re.compile(r'^\s*pin\("?' + re.escape(args.pin) + r'"?\)\s*\{')
    number = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")
    depth = 0
    pin_depth = None
    group_depth = None
    group_type = None
    in_table = False
    scaled_groups = 0
    scaled_rows = 0
    for index, line in enumerate(lines):
        if pin_depth is None and pin_start.match(line):
            pin_depth = depth
        elif pin_depth is not None and group_depth is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            group_depth = depth
            group_type = None
        elif group_depth is not None:
            match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                group_type = match.group(1)
            elif re.match(r"^\s*cell_(rise|fall)\s*\(", line):
                in_table = group_type == args.timing_type
            elif in_table and '"' in line:
                lines[index] = re.sub(r'"[^"]*"', lambda quoted: number.sub(
                    lambda value: f"{float(value.group(0)) * args.factor:.2f}", quoted.group(0)), line)
                scaled_rows += 1
            if in_table and "}" in line:
                in_table = False
        depth += line.count("{") - line.count("}")
        if group_depth is not None and depth <= group_depth:
            if group_type == args.timing_type:
                scaled_groups += 1
            group_depth = None
        if pin_depth is not None and depth <= pin_depth:
            break

    if pin_depth is None:
        raise SystemExit(f"scale view arc: no pin {args.pin} in {args.view}")
    if scaled_groups == 0 or scaled_rows == 0:
        raise SystemExit(f"scale view arc: {args.pin} has no {args.timing_type} arc with delay tables")

    # Write the copy
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scale view arc: {scaled_groups} {args.timing_type} arcs of {args.pin} scaled by {args.factor} "
          f"({scaled_rows} table rows) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
