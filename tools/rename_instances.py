# Rename instances of a netlist copy in place

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Rename listed instances of a flat netlist in place.")
    parser.add_argument("netlist")
    parser.add_argument("pairs", help="file of 'INSTANCE NEW_NAME' lines")
    args = parser.parse_args()
    text = open(args.netlist).read()
    pairs = [line.split() for line in open(args.pairs) if line.strip() and not line.startswith("#")]
    if not pairs:
        sys.exit(f"rename_instances: {args.pairs} lists no instance")
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"rename_instances: cannot read '{' '.join(pair)}'")
        old, new = pair
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"rename_instances: {old} found {count} times, not once")
        print(f"rename_instances: {old} is named {new}")
    open(args.netlist, "w").write(text)


if __name__ == "__main__":
    main()
