#!/usr/bin/env python3
"""Splice the wires of routed nets into a DEF."""

import argparse
import pathlib
import re
import sys

# Leave no bytecode of the shared DEF reader in the checkout
sys.dont_write_bytecode = True
from def_nets import DefError, read_list, read_nets, split_entry


def definitions(text, kind):
    """Entries of a VIAS or NONDEFAULTRULES section by name."""
    match = re.search(rf"^{kind} (\d+) ;\n(.*?)^END {kind}\n", text, re.MULTILINE | re.DOTALL)
    if match is None:
        return None, {}
    entries = {}
    for entry in re.split(r"(?m)^(?=\s*- )", match.group(2)):
        if entry.strip():
            entries[entry.split()[1]] = entry
    return match, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=pathlib.Path, help="DEF whose other nets are kept as they are")
    parser.add_argument("routed", type=pathlib.Path, help="DEF that holds the new wires of the listed nets")
    parser.add_argument("nets", type=pathlib.Path, help="nets to take from the routed DEF, one a line")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    try:
        start_text, start_nets, _ = read_nets(args.start)
        routed_text, routed_nets, _ = read_nets(args.routed)
    except (DefError, OSError) as error:
        sys.exit(f"splice_routes: cannot read the files: {error}")
    names = read_list(args.nets)
    print(f"splice_routes: {len(names)} nets from {args.routed} into {args.start}")

    # Check that the two files join the same pins
    faults = []
    for name in names:
        if name not in start_nets.entries or name not in routed_nets.entries:
            faults.append(f"{name} is missing from one file")
            continue
        _, start_pins, _, _ = split_entry(start_nets.entries[name])
        _, routed_pins, _, _ = split_entry(routed_nets.entries[name])
        if sorted(start_pins) != sorted(routed_pins):
            faults.append(f"{name} joins other pins in {args.routed}")
    listed = set(names)
    wired = sorted(name for name, entry in routed_nets.entries.items()
                   if name not in listed and split_entry(entry)[3])
    if wired:
        faults.append(f"{len(wired)} unlisted nets have regular wires in {args.routed}, first {wired[0]}")

    # Take the routed file's vias where the start lacks them
    start_vias_match, start_vias = definitions(start_text, "VIAS")
    _, routed_vias = definitions(routed_text, "VIAS")
    new_vias = []
    for name, entry in routed_vias.items():
        if name not in start_vias:
            new_vias.append(entry)
        elif entry.split() != start_vias[name].split():
            faults.append(f"via {name} differs between the files")
    _, start_rules = definitions(start_text, "NONDEFAULTRULES")
    _, routed_rules = definitions(routed_text, "NONDEFAULTRULES")
    if {name: entry.split() for name, entry in start_rules.items()} != \
            {name: entry.split() for name, entry in routed_rules.items()}:
        faults.append("the non-default rules differ between the files")
    if faults:
        for fault in faults[:20]:
            print(f"splice_routes: {fault}")
        sys.exit(f"splice_routes: FAIL {len(faults)} faults, nothing written")

    # Write the start with the new wires
    body = "".join(routed_nets.entries[name] if name in listed else entry
                   for name, entry in start_nets.entries.items())
    text = start_text[:start_nets.start] + start_nets.head + body + start_text[start_nets.end:]
    if new_vias:
        if start_vias_match is None:
            sys.exit("splice_routes: FAIL the routed file has vias and the start has no VIAS section")
        count = len(start_vias) + len(new_vias)
        section = f"VIAS {count} ;\n" + "".join(start_vias.values()) + "".join(new_vias) + "END VIAS\n"
        text = text[:start_vias_match.start()] + section + text[start_vias_match.end():]
    args.output.write_text(text)
    print(f"splice_routes: wrote {args.output} with {len(names)} nets routed again and {len(new_vias)} new vias")


if __name__ == "__main__":
    main()
