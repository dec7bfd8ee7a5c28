#!/usr/bin/env python3
"""Copy a routed DEF with the wires of its first routed signal net removed."""

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("END NETS", start)
nets = text[start:end].split(";\n")
for index, net in enumerate(nets):
    if "+ ROUTED" in net and "+ USE SIGNAL" in net:
        nets[index] = net[:net.index("+ ROUTED")].rstrip() + "\n"
        print(f"unroute_net: took the wires off {net.split()[1]}")
        break
else:
    sys.exit("unroute_net: no routed signal net")
open(target, "w").write(text[:start] + ";\n".join(nets) + text[end:])
