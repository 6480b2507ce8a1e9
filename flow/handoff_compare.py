#!/usr/bin/env python3
# Top-level check of the timing views

import argparse
import csv
import sys

CHECKS = {"SS": "setup", "FF": "hold"}


def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != columns:
                raise SystemExit(f"top check: FAIL {path} has columns {reader.fieldnames}, not {columns}")
            rows = list(reader)
    except OSError as error:
        raise SystemExit(f"top check: FAIL {error}")
    if not rows:
        raise SystemExit(f"top check: FAIL {path} has no groups")
    return {row["group"]: row for row in rows}


def slack(value, path):
    if value == "-":
        return None
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"top check: FAIL unread slack '{value}' in {path}")


def main():
    parser = argparse.ArgumentParser(description="Compare each port group's slack in the top with flat timing")
    parser.add_argument("--setup-tolerance", type=float, required=True, help="allowed difference in setup slack in ps")
    parser.add_argument("--hold-tolerance", type=float, required=True, help="allowed difference in hold slack in ps")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "TOP"),
                        help="sign-off corner (SS or FF), the flat session's groups and the top's")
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

    # Report the groups of each corner
    header = (f"{'corner':6} {'check':5} {'group':13} {'sign-off':>9} {'no CRPR':>9} {'top':>9} {'top-flat':>9} {'CRPR':>6} "
              f"{'max CRPR':>8}  worst port (flat / top)")
    tolerances = {"setup": args.setup_tolerance, "hold": args.hold_tolerance}
    say(f"top check: top minus flat without the CRPR credit within {args.setup_tolerance:.1f} ps for setup "
        f"and {args.hold_tolerance:.1f} ps for hold")
    say(header)
    say("-" * len(header))
    credits = []
    for corner, flat_path, top_path in args.corner:
        if corner not in CHECKS:
            raise SystemExit(f"top check: FAIL no corner {corner}")
        flat = read_rows(flat_path, ["group", "port", "slack_ps", "plain_port", "plain_slack_ps", "credit_ps", "credit_port",
                                     "timed", "ports"])
        top = read_rows(top_path, ["group", "port", "slack_ps", "timed", "ports"])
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
            say(f"{corner:6} {CHECKS[corner]:5} {group:13} {signoff:9.2f} {plain:9.2f} {view:9.2f} {difference:+9.2f} "
                f"{signoff - plain:6.2f} {credit:8.2f}  {ports}")
            tolerance = tolerances[CHECKS[corner]]
            if abs(difference) > tolerance:
                misses.append(f"MISS {corner} {group}: the top reads {view:.2f} ps against {plain:.2f} ps flat, "
                              f"{difference:+.2f} ps, over the tolerance of {tolerance:.1f} ps")
        worst = max(flat.values(), key=lambda row: float(row["credit_ps"]))
        credits.append(f"top check: largest reconvergence credit at {corner} ({CHECKS[corner]}): "
                       f"{float(worst['credit_ps']):.2f} ps at {worst['credit_port']}")
    for line in credits:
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
        say("top check: every group within the tolerance")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
