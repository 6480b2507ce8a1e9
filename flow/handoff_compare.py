#!/usr/bin/env python3
# Top-level check of the timing views

import argparse
import csv
import sys

CHECKS = {"SS": "setup", "FF": "hold"}
FLAT_GROUP_COLUMNS = ["group", "port", "slack_ps", "plain_port", "plain_slack_ps", "credit_ps", "credit_port", "timed", "ports"]
TOP_GROUP_COLUMNS = ["group", "port", "slack_ps", "timed", "ports"]
FLAT_PORT_COLUMNS = ["group", "port", "slack_ps", "plain_slack_ps"]
TOP_PORT_COLUMNS = ["group", "port", "slack_ps"]
SHOWN_PORT_MISSES = 20


def read_rows(path, columns, key="group"):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != columns:
                raise SystemExit(f"top check: FAIL {path} has columns {reader.fieldnames}, not {columns}")
            rows = list(reader)
    except OSError as error:
        raise SystemExit(f"top check: FAIL {error}")
    if not rows:
        raise SystemExit(f"top check: FAIL {path} has no {key}s")
    table = {}
    for row in rows:
        if row[key] in table:
            raise SystemExit(f"top check: FAIL {path} lists {key} {row[key]} twice")
        table[row[key]] = row
    return table


def slack(value, path):
    if value == "-":
        return None
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"top check: FAIL unread slack '{value}' in {path}")


def agree(groups, ports, column, groups_path, ports_path):
    # Refuse per-port figures that do not come from the same session as the group figures
    for group, row in groups.items():
        members = [port for port in ports.values() if port["group"] == group]
        timed = [slack(port[column], ports_path) for port in members if port[column] != "-"]
        worst = slack(row[column], groups_path)
        if len(members) != int(row["ports"]) or len(timed) != int(row["timed"]) or \
                (worst is None) != (not timed) or (timed and abs(min(timed) - worst) > 0.005):
            raise SystemExit(f"top check: FAIL {ports_path} does not agree with {groups_path} on {group}: "
                             f"{len(timed)} of {len(members)} ports timed, worst {min(timed) if timed else '-'}, against "
                             f"{row['timed']} of {row['ports']} and {row[column]}")
    for name, port in ports.items():
        if port["group"] not in groups:
            raise SystemExit(f"top check: FAIL {ports_path} puts {name} in {port['group']}, which {groups_path} lacks")


def main():
    parser = argparse.ArgumentParser(description="Compare the slack of every port and port group in the top with flat timing")
    parser.add_argument("--setup-tolerance", type=float, required=True, help="allowed difference in setup slack in ps")
    parser.add_argument("--hold-tolerance", type=float, required=True, help="allowed difference in hold slack in ps")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("CORNER", "FLAT", "TOP", "FLAT_PORTS", "TOP_PORTS"),
                        help="sign-off corner (SS or FF), the flat session's groups and the top's, then their ports")
    parser.add_argument("--cross", nargs=2, action="append", default=[], metavar=("CORNER", "PATHS"),
                        help="port paths of the sign-off's report, timed again in the flat session")
    parser.add_argument("--cross-tolerance", type=float, default=0.5,
                        help="allowed difference from the sign-off's report in ps")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text):
        print(text)
        lines.append(text)

    # Report the groups of each corner, each with the spread of its ports
    header = (f"{'corner':6} {'check':5} {'group':13} {'sign-off':>9} {'no CRPR':>9} {'top':>9} {'top-flat':>9} {'CRPR':>6} "
              f"{'max CRPR':>8} {'ports':>5} {'port min':>8} {'port max':>8}  worst port (flat / top)")
    tolerances = {"setup": args.setup_tolerance, "hold": args.hold_tolerance}
    say(f"top check: top minus flat without the CRPR credit within {args.setup_tolerance:.1f} ps for setup "
        f"and {args.hold_tolerance:.1f} ps for hold, at every port")
    say(header)
    say("-" * len(header))
    summaries = []
    for corner, flat_path, top_path, flat_ports_path, top_ports_path in args.corner:
        if corner not in CHECKS:
            raise SystemExit(f"top check: FAIL no corner {corner}")
        check = CHECKS[corner]
        tolerance = tolerances[check]
        flat = read_rows(flat_path, FLAT_GROUP_COLUMNS)
        top = read_rows(top_path, TOP_GROUP_COLUMNS)
        flat_ports = read_rows(flat_ports_path, FLAT_PORT_COLUMNS, "port")
        top_ports = read_rows(top_ports_path, TOP_PORT_COLUMNS, "port")
        agree(flat, flat_ports, "plain_slack_ps", flat_path, flat_ports_path)
        agree(top, top_ports, "slack_ps", top_path, top_ports_path)

        # Hold every port to the tolerance
        spread = {}
        port_misses = []
        untimed = 0
        for name in sorted(set(flat_ports) | set(top_ports)):
            if name not in flat_ports or name not in top_ports:
                side = "flat" if name not in flat_ports else "top"
                group = (top_ports.get(name) or flat_ports[name])["group"]
                port_misses.append(f"MISS {corner} {group} port {name}: the {side} side has no such port")
                continue
            group = flat_ports[name]["group"]
            if top_ports[name]["group"] != group:
                port_misses.append(f"MISS {corner} {group} port {name}: the top puts it in {top_ports[name]['group']}")
                continue
            plain = slack(flat_ports[name]["plain_slack_ps"], flat_ports_path)
            view = slack(top_ports[name]["slack_ps"], top_ports_path)
            if plain is None and view is None:
                untimed += 1
                continue
            if plain is None or view is None:
                side = "flat" if view is None else "top"
                port_misses.append(f"MISS {corner} {group} port {name}: timed on the {side} side alone")
                continue
            difference = view - plain
            spread.setdefault(group, []).append((difference, name))
            if abs(difference) > tolerance:
                port_misses.append(f"MISS {corner} {group} port {name}: the top reads {view:.2f} ps against {plain:.2f} ps "
                                   f"flat, {difference:+.2f} ps, over the tolerance of {tolerance:.1f} ps")

        # Report each group's worst port and the spread of all its ports
        for group in list(flat) + [name for name in top if name not in flat]:
            if group not in flat or group not in top:
                side = "flat" if group not in flat else "top"
                misses.append(f"MISS {corner} {group}: the {side} side has no such group")
                continue
            signoff = slack(flat[group]["slack_ps"], flat_path)
            plain = slack(flat[group]["plain_slack_ps"], flat_path)
            view = slack(top[group]["slack_ps"], top_path)
            if plain is None or view is None:
                side = "flat" if plain is None else "top"
                misses.append(f"MISS {corner} {group}: no timed port on the {side} side")
                continue
            difference = view - plain
            credit = slack(flat[group]["credit_ps"], flat_path)
            if credit is None:
                raise SystemExit(f"top check: FAIL no reconvergence credit of {group} in {flat_path}")
            ports = f"{flat[group]['plain_port']} / {top[group]['port']}"
            differences = spread.get(group, [])
            low = min(differences)[0] if differences else float("nan")
            high = max(differences)[0] if differences else float("nan")
            say(f"{corner:6} {check:5} {group:13} {signoff:9.2f} {plain:9.2f} {view:9.2f} {difference:+9.2f} "
                f"{signoff - plain:6.2f} {credit:8.2f} {len(differences):5} {low:+8.2f} {high:+8.2f}  {ports}")
            if abs(difference) > tolerance:
                misses.append(f"MISS {corner} {group}: the top reads {view:.2f} ps against {plain:.2f} ps flat, "
                              f"{difference:+.2f} ps, over the tolerance of {tolerance:.1f} ps")
        misses.extend(port_misses[:SHOWN_PORT_MISSES])
        if len(port_misses) > SHOWN_PORT_MISSES:
            misses.append(f"MISS {corner}: {len(port_misses) - SHOWN_PORT_MISSES} more ports as above")

        # Sum up the ports of the corner
        every = [entry for group in spread.values() for entry in group]
        if not every:
            misses.append(f"MISS {corner}: no port is timed on both sides")
            continue
        low, high = min(every), max(every)
        largest = max(every, key=lambda entry: abs(entry[0]))
        summaries.append(f"top check: {corner} ({check}): {len(every)} ports timed on both sides and {untimed} on neither, "
                         f"top minus flat from {low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]}), "
                         f"largest {largest[0]:+.2f} ps at {largest[1]}")
        worst = max(flat.values(), key=lambda row: float(row["credit_ps"]))
        summaries.append(f"top check: largest reconvergence credit at {corner} ({check}): "
                         f"{float(worst['credit_ps']):.2f} ps at {worst['credit_port']}")
    for line in summaries:
        say(line)

    # Hold the flat session to the sign-off's own report where port paths appear in it
    for corner, cross_path in args.cross:
        try:
            with open(cross_path, newline="") as handle:
                reader = csv.DictReader(handle, delimiter="\t")
                if reader.fieldnames != ["start", "end", "here_ps", "reported_ps"]:
                    raise SystemExit(f"top check: FAIL {cross_path} has columns {reader.fieldnames}")
                paths = list(reader)
        except OSError as error:
            raise SystemExit(f"top check: FAIL {error}")
        if not paths:
            say(f"top check: the sign-off's report at {corner} has no port path to compare with")
        for path in paths:
            here = slack(path["here_ps"], cross_path)
            reported = slack(path["reported_ps"], cross_path)
            if here is None or reported is None:
                raise SystemExit(f"top check: FAIL unread path in {cross_path}")
            say(f"top check: {corner} {path['start']} to {path['end']}: flat {here:.2f} ps, "
                f"sign-off's report {reported:.2f} ps ({here - reported:+.2f})")
            if abs(here - reported) > args.cross_tolerance:
                misses.append(f"MISS {corner} flat session: {path['start']} to {path['end']} reads {here:.2f} ps "
                              f"against {reported:.2f} ps in the sign-off's report, over {args.cross_tolerance:.1f} ps")

    # Judge
    for miss in misses:
        say(miss)
    if misses:
        say(f"top check: FAIL with {len(misses)} of the above")
    else:
        say("top check: every port and group within the tolerance")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
