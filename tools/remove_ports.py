# Netlist copy without some outputs

import argparse
import re
import sys


def remove_ports(text, ports):
    match = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if match is None:
        sys.exit("remove_ports: no module header found")
    names = [name.strip() for name in match.group(1).split(",")]

    # Drop each port from the header and demote its declaration to a wire
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of the module")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\g<2>" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not declared as an output")

    header = text[:match.start(1)] + ",\n    ".join(names) + text[match.end(1):match.end()]
    return header + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a flat netlist without the named output ports.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.copy, "w") as copy:
        copy.write(remove_ports(text, args.ports))
    print(f"remove_ports: wrote {args.copy} without {' '.join(args.ports)}")


if __name__ == "__main__":
    main()
