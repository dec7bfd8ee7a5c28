#!/usr/bin/env python3
"""Copy a routed DEF with the first wire of one net moved by one M2 track."""

import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
start = text.index("\nNETS ")
entry = re.compile(rf"^    - {re.escape(name)} .*?;\n", re.MULTILINE | re.DOTALL)
match = entry.search(text, start)
if match is None:
    sys.exit(f"move_held_wire: no net {name}")
point = re.compile(r"\+ ROUTED (\S+)((?: TAPER| TAPERRULE \S+)?) \( (-?\d+) (-?\d+)")
wire = point.search(match.group(0))
if wire is None:
    sys.exit(f"move_held_wire: net {name} has no wires")
moved = f"+ ROUTED {wire.group(1)}{wire.group(2)} ( {int(wire.group(3))} {int(wire.group(4)) + 36}"
new_entry = match.group(0)[:wire.start()] + moved + match.group(0)[wire.end():]
open(target, "w").write(text[:match.start()] + new_entry + text[match.end():])
print(f"move_held_wire: moved the first wire of {name} on {wire.group(1)} by 36 nm")
