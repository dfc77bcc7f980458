#!/usr/bin/env python3
# Routed level check

import argparse
import re
import sys


def last_number(pattern, text):
    found = re.findall(pattern, text, re.M)
    if not found:
        return None
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser(description="Hold a routed level to no router DRC violation, no unrouted net and no unlisted negative slack.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, action="append", help="log of a routing stage, in the order the stages ran; the router's figures are the last given")
    parser.add_argument("--timing-log", help="log of the final database timed at the slow corner, read for setup and hold in place of the routing stage's")
    parser.add_argument("--hold-log", help="log of the hold round at the fast corner, read for the fast corner's hold")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        log = "\n".join(open(path).read() for path in args.log)
        timing_log = open(args.timing_log).read() if args.timing_log else log
        hold_log = open(args.hold_log).read() if args.hold_log else None
        pending = open(args.pending).read()
    except OSError as error:
        print(f"route check: FAIL ({error})")
        return 1
    pending_keys = {line.split()[0] for line in pending.splitlines() if line.strip()}

    # Read the figures of the routing stage
    figures = {
        "drc_violations": last_number(r"Number of violations = (\d+)", log),
        "unrouted_nets": last_number(r"^unrouted nets: (\d+)", log),
        "setup_slack_ps": last_number(r"^worst slack max (-?[\d.]+)", timing_log),
        "hold_slack_ps": last_number(r"^worst slack min (-?[\d.]+)", timing_log),
    }
    sources = {name: " ".join(args.log) for name in figures}
    if args.timing_log:
        sources["setup_slack_ps"] = sources["hold_slack_ps"] = args.timing_log
    if hold_log is not None:
        # The round reports the fast corner's hold before it repairs, and again after routing anew
        figures["fast_hold_slack_ps"] = last_number(r"^(?:worst slack min|hold eco: worst hold slack) (-?[\d.]+)", hold_log)
        sources["fast_hold_slack_ps"] = args.hold_log
    failed = 0
    for name, value in figures.items():
        if value is None:
            print(f"fail  {name}: not found in {sources[name]}")
            failed += 1
            continue
        print(f"FIGURE {args.level}_{name} {value:g}")

    # Judge them
    checks = [
        ("drc_violations", lambda v: v == 0, "router DRC violations"),
        ("unrouted_nets", lambda v: v == 0, "unrouted nets"),
        ("setup_slack_ps", lambda v: v >= 0, "setup slack"),
        ("hold_slack_ps", lambda v: v >= 0, "hold slack"),
        ("fast_hold_slack_ps", lambda v: v >= 0, "fast corner hold slack"),
    ]
    for name, good, what in checks:
        value = figures.get(name)
        if value is None:
            continue
        key = f"{args.level}_routed_{name}"
        if good(value):
            print(f"pass  {what}: {value:g}")
        elif key in pending_keys:
            print(f"open  {what}: {value:g}, listed as {key}")
        else:
            print(f"fail  {what}: {value:g}, not listed in {args.pending} as {key}")
            failed += 1

    print(f"{args.level} route check: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
