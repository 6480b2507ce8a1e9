#!/usr/bin/env python3
"""Keep-TTL timing table of releases 2.1, 2.2 and 2.3"""

import argparse
import csv
import sys

MACRO_PIN = "u_editor.u_prof.u_macro/rd_out[53]"
PROFILE_PIN = "u_editor.cap_profile[53]/D"
REGISTERS = ["u_editor.cap_ttl_edit", "u_editor.cap_ttl_place[0]", "u_editor.cap_ttl_place[1]",
             "u_editor.cap_ttl_place[2]", "u_editor.cap_profile[53]"]
CORNERS = {"slow": "setup at SS", "fast": "hold at FF"}


class TableError(Exception):
    pass


def short(name):
    return name.replace("u_editor.u_prof.u_macro/", "").replace("u_editor.", "")


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            with open(path) as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                count = 0
                for row in reader:
                    key = (row["release"], row["sdc"], row["corner"], row["kind"], row["object"])
                    entry = (row["value"], row["source"])
                    if None in entry or None in key:
                        raise TableError(f"{path}:{reader.line_num}: short row")
                    if key in figures and figures[key] != entry:
                        raise TableError(f"{path}: {' '.join(key)} is {entry} here and {figures[key]} elsewhere")
                    figures[key] = entry
                    count += 1
        except (OSError, KeyError) as error:
            raise TableError(f"cannot read {path}: {error}")
        if not count:
            raise TableError(f"{path} holds no figure")
    return figures


def number(text):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"figure {text!r} is not a number")


parser = argparse.ArgumentParser(description="table the keep-TTL paths of releases 2.1, 2.2 and 2.3")
parser.add_argument("tables", nargs="+", help="TSV files of flow/eco3_paths.tcl and flow/eco3_branch.py")
args = parser.parse_args()

try:
    figures = read_figures(args.tables)
    releases = sorted({key[0] for key in figures}, key=lambda release: [int(part) for part in release.split(".")])
    scenes = sorted({(key[1], key[2]) for key in figures if key[1] != "-"}, key=lambda scene: (scene[0], scene[1] != "slow"))

    def value(release, sdc, corner, kind, name):
        entry = figures.get((release, sdc, corner, kind, name))
        return None if entry is None else entry[0]

    def source(release, sdc, corner, kinds):
        found = {entry[1] for key, entry in figures.items() if key[:3] == (release, sdc, corner) and key[3] in kinds}
        if len(found) != 1:
            raise TableError(f"release {release} has {len(found)} sources for {sdc} {corner}: {sorted(found)}")
        return found.pop()

    def net_name(release, sdc, corner):
        found = [key[4] for key in figures if key[:4] == (release, sdc, corner, "net")]
        if len(found) != 1:
            raise TableError(f"release {release} names {len(found)} nets under {sdc} {corner}")
        return found[0]

    # Hold each release to a full set of figures at every grade and corner
    gates = {}
    for release in releases:
        for sdc, corner in scenes:
            found = sorted(key[4] for key in figures if key[:4] == (release, sdc, corner, "gate"))
            if gates.setdefault(release, found) != found:
                raise TableError(f"release {release} has NOR2s {found} under {sdc} {corner}, {gates[release]} elsewhere")
            wanted = [("period_ps", "clk"), ("cap_ff", "total"), ("slew_ps", MACRO_PIN), ("slew_ps", PROFILE_PIN),
                      ("res_ohm", PROFILE_PIN)]
            wanted += [("worst_slack_ps", register) for register in REGISTERS]
            wanted += [(kind, f"{gate}/B") for gate in found for kind in ("slew_ps", "res_ohm")]
            for kind, name in wanted:
                if value(release, sdc, corner, kind, name) is None:
                    raise TableError(f"release {release} has no {kind} of {name} under {sdc} at the {corner} corner")
            for gate in found:
                if not any(key[:4] == (release, sdc, corner, "path_slack_ps") and key[4].startswith(f"{gate}/B>")
                           for key in figures):
                    raise TableError(f"release {release} has no path through {gate}/B under {sdc} {corner}")
            if net_name(release, sdc, corner) != net_name(release, "-", "-"):
                raise TableError(f"release {release} times net {net_name(release, sdc, corner)} under {sdc} {corner}, "
                                 f"but its DEF wires {net_name(release, '-', '-')}")
        for kind, name in (("shapes", "all"), ("shapes", "branch"), ("shapes", "2.1 kept"), ("reference", "shapes")):
            if value(release, "-", "-", kind, name) is None:
                raise TableError(f"release {release} has no count of {kind} ({name})")

    # Name each column's sources
    width = 64
    print("Keep-TTL timing of releases " + ", ".join(releases))
    print()
    print("Sources:")
    for release in releases:
        layout = source(release, "-", "-", {"wiring", "shapes", "net"})
        reference = source(release, "-", "-", {"reference"})
        print(f"  {release}: wiring from {layout}, branch against {reference}")
        for sdc, corner in scenes:
            folder = source(release, sdc, corner, {"path_slack_ps", "worst_slack_ps", "slew_ps", "res_ohm", "cap_ff",
                                                   "period_ps", "gate", "net"})
            print(f"  {release}: {sdc} {corner}, timed on {folder}/parasitics/"
                  f"{'SS' if corner == 'slow' else 'FF'}.spef")
    print("Slews are the timer's late slew at SS and early slew at FF. Resistance runs along the extracted")
    print("resistor tree from the macro pin to the load pin.")
    header = f"{'':<{width}}" + "".join(f"{release:>10}" for release in releases)

    def line(label, cells):
        print(f"{label:<{width}}" + "".join(f"{cell:>10}" for cell in cells))

    def cell(text, style):
        return "-" if text is None else format(number(text) * (1e-3 if style == ".2f kOhm" else 1), style.split()[0])

    # Time each grade and corner
    failed = []
    for sdc, corner in scenes:
        periods = {value(release, sdc, corner, "period_ps", "clk") for release in releases}
        if len(periods) != 1:
            raise TableError(f"{sdc} gives the clock periods {sorted(periods)}")
        print()
        print(f"{number(periods.pop()):.0f} ps ({sdc}), {CORNERS[corner]}")
        print(header)
        paths = sorted({key[4] for key in figures if key[1:4] == (sdc, corner, "path_slack_ps")})
        rows = [("path_slack_ps", name, f"rd_out[53] > {short(name.replace('>', ' > '))}") for name in paths]
        rows += [("worst_slack_ps", register, f"worst path to {short(register)}") for register in REGISTERS]
        for kind, name, label in rows:
            cells = []
            for release in releases:
                text = value(release, sdc, corner, kind, name)
                if text is None and kind == "path_slack_ps" and name.split("/")[0] in gates[release]:
                    raise TableError(f"release {release} has no path {name} under {sdc} {corner}")
                cells.append(cell(text, "+.1f"))
                if text is not None and number(text) < 0:
                    failed.append(f"{release} {label} {number(text):+.1f} ps under {sdc} {corner}")
            line(f"  slack (ps), {label}", cells)
        loads = [MACRO_PIN] + sorted({f"{gate}/B" for release in releases for gate in gates[release]}) + [PROFILE_PIN]
        for name in loads:
            line(f"  slew (ps), {short(name)}", [cell(value(release, sdc, corner, "slew_ps", name), ".1f")
                                                 for release in releases])
        for name in loads[1:]:
            line(f"  resistance (kOhm), rd_out[53] to {short(name)}",
                 [cell(value(release, sdc, corner, "res_ohm", name), ".2f kOhm") for release in releases])
        line("  capacitance (fF), whole net", [cell(value(release, sdc, corner, "cap_ff", "total"), ".2f")
                                              for release in releases])

    # Measure the net's wiring and its branch, layer by layer
    print()
    print("Wiring of rd_out[53]'s net in the DEF (metal in um, vias and patches in shapes)")
    print(header)
    line("  net", [net_name(release, "-", "-") for release in releases])
    layers = sorted({key[4] for key in figures if key[3] in ("wiring", "branch")},
                    key=lambda layer: (int(layer[1:].split()[0]) + (0.5 if layer[0] == "V" else 0), layer))
    for kind, label in (("wiring", "whole net"), ("branch", "branch")):
        for layer in layers:
            cells = []
            for release in releases:
                if kind == "branch" and number(value(release, "-", "-", "shapes", "branch")) == 0:
                    cells.append("-")
                else:
                    text = value(release, "-", "-", kind, layer) or "0"
                    cells.append(cell(text, ".0f" if " " in layer or layer[0] == "V" else ".2f"))
            line(f"  {label}, {layer}", cells)
        metal = []
        for release in releases:
            if kind == "branch" and number(value(release, "-", "-", "shapes", "branch")) == 0:
                metal.append("-")
            else:
                metal.append(f"{sum(number(value(release, '-', '-', kind, layer) or '0') for layer in layers if layer[0] == 'M' and ' ' not in layer):.2f}")
        line(f"  {label}, all metal", metal)
    line("  shapes, whole net", [value(release, "-", "-", "shapes", "all") for release in releases])
    line("  shapes, branch", [value(release, "-", "-", "shapes", "branch") for release in releases])
    line("  shapes of 2.1's wiring kept", [f"{value(release, '-', '-', 'shapes', '2.1 kept')} of "
                                          f"{value(release, '-', '-', 'reference', 'shapes')}" for release in releases])
except TableError as error:
    sys.exit(f"eco3 table: FAIL {error}")

print()
for failure in failed:
    print(f"eco3 table: FAIL negative slack, {failure}")
if failed:
    sys.exit(1)
print(f"eco3 table: pass, releases {' '.join(releases)}, every slack positive")
