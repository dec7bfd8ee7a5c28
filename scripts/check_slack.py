#!/usr/bin/env python3
"""Slack gate on the flow's final timing summary."""

import argparse
import fnmatch
import pathlib
import re
import sys

SUMMARY_LINE = re.compile(
    r"^(setup|hold) at (shift_)?(SS|FF): worst slack (-?[0-9.]+) ps, total negative slack (-?[0-9.]+) ps$")
EXPECTED_LINES = 7


def pending_keys(path):
    # Keep the sign-off keys alone. A key without a colon (such as the bare
    # "*" that the lock allows) is the project's own row and lists no miss.
    keys = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and ":" in fields[0]:
            keys.append(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True, type=pathlib.Path)
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Read the summary
    if not args.summary.is_file():
        print(f"check_slack: no summary at {args.summary}")
        return 1
    if not args.pending.is_file():
        print(f"check_slack: no pending list at {args.pending}")
        return 1
    keys = pending_keys(args.pending)
    found = 0
    unlisted = []
    for line in args.summary.read_text().splitlines():
        match = SUMMARY_LINE.match(line)
        if not match:
            continue
        found += 1
        check, shift, corner, worst = match.group(1), match.group(2), match.group(3), float(match.group(4))
        mode = "shift" if shift else "func"
        if worst >= 0:
            print(f"check_slack: {args.level} {check} {mode} {corner} {worst:+.1f} ps")
            continue

        # Look for a pending row that covers the miss
        # Sign-off names hold misses at output ports output_hold, which the
        # flow's summary does not tell apart.
        kinds = [check] if check == "setup" else ["hold", "output_hold"]
        items = [f"{args.level}:slack:{kind}/{mode}/{corner}" for kind in kinds]
        listed = [key for key in keys for item in items if fnmatch.fnmatchcase(item, key)]
        if listed:
            print(f"check_slack: {args.level} {check} {mode} {corner} {worst:+.1f} ps, listed as {listed[0]}")
        else:
            print(f"check_slack: {args.level} {check} {mode} {corner} {worst:+.1f} ps, not in {args.pending}")
            unlisted.append(line)

    # Judge
    if found != EXPECTED_LINES:
        print(f"check_slack: read {found} slack lines in {args.summary}, expected {EXPECTED_LINES}")
        return 1
    if unlisted:
        print(f"check_slack: FAIL {len(unlisted)} negative slacks of {args.level} are not pending")
        return 1
    print(f"check_slack: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
