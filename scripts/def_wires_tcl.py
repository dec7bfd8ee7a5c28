#!/usr/bin/env python3
"""Write the wiring of listed DEF nets as database commands."""

import argparse
import pathlib
import re
import sys

# Leave no bytecode of the shared DEF reader in the checkout
sys.dont_write_bytecode = True
from def_nets import DefError, read_list, read_nets, split_entry

def path_commands(tokens):
    """Encoder calls of one ROUTED or NEW statement: a layer, points with *
    for a repeated coordinate, at most one via and rectangles after a
    point."""
    statement = " ".join(tokens)
    if not tokens:
        raise DefError(f"empty wiring statement '{statement}'")
    layer = tokens[0]
    commands = [f"$encoder newPath [$tech findLayer {layer}] ROUTED"]
    x = y = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) != 2:
                raise DefError(f"point with extension or no coordinates in '{statement}'")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise DefError(f"* before any point in '{statement}'")
            commands.append(f"$encoder addPoint {x} {y}")
            position = close + 1
        elif token == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise DefError(f"cannot read the rectangle in '{statement}'")
            commands.append("$encoder addRect " + " ".join(tokens[position + 2:position + 6]))
            position += 7
        elif re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPER"):
            commands.append(f"set via [$tech findVia {token}]")
            commands.append(f"if {{$via eq \"NULL\"}} {{ error \"def_wires: no technology via {token}\" }}")
            commands.append("$encoder addTechVia $via")
            position += 1
        else:
            raise DefError(f"cannot read '{token}' in '{statement}'")
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path, help="routed DEF")
    parser.add_argument("nets", type=pathlib.Path, help="list of the nets whose wiring is taken")
    parser.add_argument("tcl", type=pathlib.Path, help="script to write")
    args = parser.parse_args()

    try:
        names = read_list(args.nets)
        _, section, _ = read_nets(args.def_file)
        entries = section.entries
    except (OSError, DefError) as error:
        print(f"def_wires: FAIL {error}")
        return 1

    lines = ["set block [ord::get_db_block]", "set tech [[ord::get_db] getTech]",
             "set encoder [odb::new_dbWireEncoder]"]
    wired = 0
    for name in names:
        if name not in entries:
            print(f"def_wires: FAIL {name} is not in {args.def_file}")
            return 1
        _, _, _, wiring = split_entry(entries[name])
        paths = []
        for status, *words in wiring:
            if status != "ROUTED":
                print(f"def_wires: FAIL {name} has {status} wiring")
                return 1
            paths.append([])
            for word in words:
                if word == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(word)
        paths = [path for path in paths if path]
        if not paths:
            continue
        braced = name.replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}")
        lines.append(f"set net [$block findNet {{{braced}}}]")
        lines.append(f"if {{$net eq \"NULL\" || [$net getWire] ne \"NULL\"}} {{ error \"def_wires: {name} is missing or has wires\" }}")
        lines.append("$encoder begin [odb::dbWire_create $net]")
        try:
            for path in paths:
                lines += path_commands(path)
        except DefError as error:
            print(f"def_wires: FAIL {name}: {error}")
            return 1
        lines.append("$encoder end")
        wired += 1
    lines.append(f'puts "def_wires: wired {wired} nets"')
    args.tcl.write_text("\n".join(lines) + "\n")
    print(f"def_wires: {wired} of {len(names)} nets written to {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
