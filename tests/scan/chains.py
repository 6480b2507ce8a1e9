#!/usr/bin/env python3
"""Scan chain tracing"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CHAINS = 16
TIES = ("TIELO", "TIEHI")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    sinks = {}
    cells = {}
    unparsed = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire", "endmodule"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            unparsed.append(" ".join(words)[:80])
            continue
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in PIN.findall(pins) if net.strip()}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            sinks.setdefault(net, []).append((name, pin))
    return cells, sinks, unparsed


def next_steps(net, cells, sinks):
    # Follow buffers and inverters to every scan input or scan output behind a net
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        net, parity = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("scan_out["):
            found.append((None, net, parity))
        for name, pin in sinks.get(net, []):
            cell, connections = cells[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append((name, connections.get("QN"), parity))
            elif cell.startswith(("BUF", "HB")) and pin == "A":
                stack.append((connections.get("Y"), parity))
            elif cell.startswith("INV") and pin == "A":
                stack.append((connections.get("Y"), parity ^ 1))
    return found


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def trace(k, cells, sinks):
    net = f"scan_in[{k}]"
    flops = []
    inversions = 0
    clocks = set()
    while True:
        steps = next_steps(net, cells, sinks)
        if len(steps) != 1:
            where = ", ".join(str(name or port) for name, port, _ in steps) or "nothing"
            return None, f"after {len(flops)} flops, net {net} reaches {where}"
        name, output, parity = steps[0]
        inversions += parity
        if name is None:
            if output != f"scan_out[{k}]":
                return None, f"ends at {output}"
            break
        if name in flops:
            return None, f"loop at {name}"
        flops.append(name)
        inversions += 1
        clocks.add(cells[name][1].get("CLK", ""))
        net = output
        if not net:
            return None, f"{name} has no QN"
    return (flops, inversions % 2, clocks), None


def clock_root(net, cells, drivers):
    # Walk back through the tree and the clock gates to the port
    for _ in range(200):
        if net in ("clk", "hclk"):
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, connections = cells[driver]
        net = connections.get("CLK") if cell.startswith("ICG") else connections.get("A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken-netlist")
    args = parser.parse_args()

    print(f"scan: reading {args.netlist}", flush=True)
    cells, sinks, unparsed = read_netlist(args.netlist)
    for statement in unparsed:
        print(f"scan: FAIL unparsed statement: {statement}")
    drivers = {}
    for name, (cell, connections) in cells.items():
        for pin in ("Y", "GCLK", "QN", "L", "H"):
            if pin in connections:
                drivers[connections[pin]] = name
    scan_flops = sum(1 for name, (cell, _) in cells.items() if cell.startswith("SDFH") and not is_spare(name))
    spare_flops = sorted(name for name, (cell, _) in cells.items() if cell.startswith("SDFH") and is_spare(name))
    print(f"scan: {len(cells)} cells, {scan_flops} scan flops, {len(spare_flops)} spare flops", flush=True)

    lengths, inverts, domains = [], [], []
    failed = bool(unparsed)
    chained = 0
    middles = []
    for k in range(CHAINS):
        result, error = trace(k, cells, sinks)
        if error:
            print(f"scan: chain {k} FAIL {error}")
            failed = True
            lengths.append(0)
            inverts.append(0)
            domains.append(0)
            middles.append(None)
            continue
        flops, parity, clocks = result
        spares = [name for name in flops if is_spare(name)]
        if spares:
            print(f"scan: chain {k} FAIL spare flops on the chain: {', '.join(spares[:3])}")
            failed = True
        roots = {clock_root(net, cells, drivers) for net in clocks}
        if len(roots) != 1 or None in roots:
            print(f"scan: chain {k} FAIL clocks {sorted(map(str, roots))}")
            failed = True
        root = sorted(map(str, roots))[0]
        lengths.append(len(flops))
        inverts.append(parity)
        domains.append(1 if root == "hclk" else 0)
        middles.append(flops[len(flops) // 2])
        chained += len(flops) - len(spares)
        print(f"scan: chain {k} length {len(flops)} clock {root} inverting {parity}", flush=True)

    if chained != scan_flops:
        print(f"scan: FAIL {scan_flops - chained} scan flops on no chain")
        failed = True

    # Check that each spare flop has its clock, data and scan pins tied and reaches no clock
    for name in spare_flops:
        connections = cells[name][1]
        untied = [pin for pin in ("CLK", "D", "SE", "SI")
                  if not cells.get(drivers.get(connections.get(pin)), ("",))[0].startswith(TIES)]
        root = clock_root(connections.get("CLK"), cells, drivers)
        if root or untied:
            print(f"scan: FAIL spare flop {name}: {'clocked by ' + root if root else 'not clocked'},"
                  f" {'untied ' + ' '.join(untied) if untied else 'tied'}")
            failed = True
    if spare_flops:
        print(f"scan: {len(spare_flops)} spare flops checked for ties and clocks", flush=True)

    with open(args.include, "w") as include:
        include.write(f"localparam int LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit INVERT [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
        include.write(f"localparam bit ON_HCLK [{CHAINS}] = '{{{', '.join(map(str, domains))}}};\n")

    # Tie one flop's scan enable low to make a netlist that must fail
    if args.break_chain is not None:
        victim = middles[args.break_chain]
        text = open(args.netlist).read()
        start = text.index(victim + " ")
        end = text.index(";", start)
        instance = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", text[start:end])
        open(args.broken_netlist, "w").write(text[:start] + instance + text[end:])
        print(f"scan: wrote {args.broken_netlist} with {victim} SE tied low")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
