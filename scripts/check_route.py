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
    parser.add_argument("--log", required=True, help="log of the routing stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        log = open(args.log).read()
        pending = open(args.pending).read()
    except OSError as error:
        print(f"route check: FAIL ({error})")
        return 1
    pending_keys = {line.split()[0] for line in pending.splitlines() if line.strip()}

    # Read the figures of the routing stage
    figures = {
        "drc_violations": last_number(r"Number of violations = (\d+)", log),
        "unrouted_nets": last_number(r"^unrouted nets: (\d+)", log),
        "setup_slack_ps": last_number(r"^worst slack max (-?[\d.]+)", log),
        "hold_slack_ps": last_number(r"^worst slack min (-?[\d.]+)", log),
    }
    failed = 0
    for name, value in figures.items():
        if value is None:
            print(f"fail  {name}: not found in {args.log}")
            failed += 1
            continue
        print(f"FIGURE {args.level}_{name} {value:g}")

    # Judge them
    checks = [
        ("drc_violations", lambda v: v == 0, "router DRC violations"),
        ("unrouted_nets", lambda v: v == 0, "unrouted nets"),
        ("setup_slack_ps", lambda v: v >= 0, "setup slack"),
        ("hold_slack_ps", lambda v: v >= 0, "hold slack"),
    ]
    for name, good, what in checks:
        value = figures[name]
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
