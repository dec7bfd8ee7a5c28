#!/usr/bin/env python3
"""Net by net comparison of the wires of two DEF files."""

import argparse
import collections
import pathlib
import sys

# Leave no bytecode of the shared DEF reader in the checkout
sys.dont_write_bytecode = True
from def_nets import DefError, read_list, read_nets, split_entry, wire_elements

# A net's state in the second file against the first
SAME = "same"
REORDERED = "reordered"
REWIRED = "rewired"
REPINNED = "repinned"
RESET = "options"
ADDED = "added"
REMOVED = "removed"
CHANGES = (REWIRED, REPINNED, RESET, ADDED, REMOVED)


def net_state(before, after):
    if before is None:
        return ADDED
    if after is None:
        return REMOVED
    if before == after:
        return SAME
    _, pins_before, options_before, wiring_before = split_entry(before)
    _, pins_after, options_after, wiring_after = split_entry(after)
    if sorted(pins_before) != sorted(pins_after):
        return REPINNED
    if wire_elements(wiring_before) != wire_elements(wiring_after):
        return REWIRED
    if sorted(options_before) != sorted(options_after):
        return RESET
    return REORDERED


def special_state(before, after):
    # A supply net lists every cell that it feeds, so new cells change its
    # connections; only its wiring, from the first option on, is compared.
    if before is None:
        return ADDED
    if after is None:
        return REMOVED
    wiring_before = before[before.find(" + "):] if " + " in before else ""
    wiring_after = after[after.find(" + "):] if " + " in after else ""
    if wiring_before == wiring_after:
        return SAME
    return REORDERED if wiring_before.split() == wiring_after.split() else REWIRED


def is_routed(entry):
    _, pins, _, wiring = split_entry(entry)
    return len(pins) < 2 or any(len(status) > 1 for status in wiring)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=pathlib.Path, help="DEF of the start")
    parser.add_argument("after", type=pathlib.Path, help="DEF to check against it")
    parser.add_argument("--routed", type=pathlib.Path,
                        help="nets that may change, one a line; every other net is held")
    parser.add_argument("--exact", action="store_true",
                        help="a held net's text must match byte for byte, not only its shapes")
    parser.add_argument("--watch", type=pathlib.Path,
                        help="nets to count apart, such as the clock trunk, one a line")
    parser.add_argument("--report", type=pathlib.Path, help="table of every net and its state")
    parser.add_argument("--gone", type=pathlib.Path,
                        help="nets that the change removed, one a line; each must be absent from the second file")
    args = parser.parse_args()

    try:
        _, nets_before, special_before = read_nets(args.before)
        _, nets_after, special_after = read_nets(args.after)
    except (DefError, OSError) as error:
        print(f"compare_routes: FAIL cannot read the files: {error}")
        return 1
    routed = set(read_list(args.routed)) if args.routed else set()
    gone = set(read_list(args.gone)) if args.gone else set()
    routed |= gone
    print(f"compare_routes: {len(nets_before.entries)} nets and {len(special_before.entries)} special nets "
          f"in {args.before}, {len(nets_after.entries)} and {len(special_after.entries)} in {args.after}, "
          f"{len(routed)} listed to route")

    states = {}
    names = list(nets_before.entries) + [name for name in nets_after.entries if name not in nets_before.entries]
    for name in names:
        states[name] = net_state(nets_before.entries.get(name), nets_after.entries.get(name))
    special_names = list(special_before.entries) + [
        name for name in special_after.entries if name not in special_before.entries]
    for name in special_names:
        states[f"special {name}"] = special_state(special_before.entries.get(name),
                                                  special_after.entries.get(name))

    # Judge each net
    failures = []
    for name, state in states.items():
        held = name not in routed
        if held and (state in CHANGES or (args.exact and state == REORDERED)):
            failures.append(f"held net {name} {state}")
    unrouted = []
    for name in sorted(gone):
        if name in nets_after.entries:
            failures.append(f"removed net {name} is still in {args.after}")
    for name in sorted(routed - gone):
        entry = nets_after.entries.get(name)
        if entry is None:
            failures.append(f"listed net {name} missing from {args.after}")
        elif not is_routed(entry):
            unrouted.append(name)
            failures.append(f"listed net {name} has no wires")

    # Count the states
    counts = collections.Counter(states.values())
    held_counts = collections.Counter(state for name, state in states.items() if name not in routed)
    for state in (SAME, REORDERED) + CHANGES:
        print(f"compare_routes: {counts[state]:6d} {state:9s} ({held_counts[state]} held)")
    differ = [name for name, state in states.items() if state in CHANGES]
    held_differ = [name for name in differ if name not in routed]
    print(f"compare_routes: {len(differ)} nets whose wires or pins differ, {len(held_differ)} of them held")
    for name in differ:
        print(f"  {'held  ' if name not in routed else 'listed'} {states[name]:9s} {name}")
    if args.exact:
        held_reordered = [name for name, state in states.items() if state == REORDERED and name not in routed]
        print(f"compare_routes: {len(held_reordered)} held nets with the same shapes in other text")
        for name in held_reordered:
            print(f"  held   {REORDERED:9s} {name}")

    if args.watch:
        watched = [name for name in read_list(args.watch) if name in states]
        watched_differ = [name for name in watched if states[name] in CHANGES]
        print(f"compare_routes: {len(watched_differ)} of {len(watched)} watched nets differ "
              f"({len([name for name in watched_differ if name not in routed])} held)")
        for name in watched_differ:
            if name not in routed:
                print(f"  watched held   {states[name]:9s} {name}")

    if args.report:
        with args.report.open("w") as report:
            for name, state in states.items():
                print(f"{name} {state} {'listed' if name in routed else 'held'}", file=report)

    if failures:
        for failure in failures[:50]:
            print(f"compare_routes: {failure}")
        print(f"compare_routes: FAIL {len(failures)} faults, {len(held_differ)} held nets changed, "
              f"{len(unrouted)} listed nets unrouted")
        return 1
    print(f"compare_routes: PASS every held net as at the start ({'byte for byte' if args.exact else 'same shapes'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
