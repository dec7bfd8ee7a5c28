#!/usr/bin/env python3
"""Net resistance of extractions"""

import argparse
import re
import statistics
import sys


def net_resistance(path):
    """Sum the resistors of every net, in ohm, by net name."""
    names = {}
    totals = {}
    net = None
    in_resistors = False
    scale = None
    try:
        channel = open(path)
    except OSError as error:
        sys.exit(f"spef_resistance: FAIL cannot read {path}: {error.strerror}")
    with channel:
        for line in channel:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = 0.0
                in_resistors = False
                continue
            if net is None:
                match = re.match(r"^(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                continue
            if line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END"):
                net = None
                in_resistors = False
            elif in_resistors and line.strip():
                totals[net] += float(line.split()[3])
    if scale is None or not totals:
        sys.exit(f"spef_resistance: FAIL {path} has no R_UNIT or no net")
    return {name: value * scale for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's extraction")
    parser.add_argument("--without", required=True, help="extraction without via resistance")
    parser.add_argument("--with", dest="vias", required=True, help="extraction with via resistance")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    args = parser.parse_args()

    readings = {
        "flow": net_resistance(args.flow),
        "without": net_resistance(args.without),
        "with": net_resistance(args.vias),
    }
    with open(args.nets) as channel:
        nets = [line.split()[0] for line in channel if line.strip() and not line.startswith("#")]

    # Changed nets
    print(f"{'net':32s} {'flow_ohm':>10s} {'no_via_ohm':>10s} {'via_ohm':>10s}")
    for net in nets:
        row = [readings[name].get(net) for name in ("flow", "without", "with")]
        cells = ["-" if value is None else f"{value:.1f}" for value in row]
        print(f"{net:32s} {cells[0]:>10s} {cells[1]:>10s} {cells[2]:>10s}")

    # Whole layout
    common = [net for net in readings["with"] if net in readings["without"] and net in readings["flow"]]
    if not common:
        sys.exit("spef_resistance: FAIL the extractions share no net")
    total = {name: sum(readings[name][net] for net in common) for name in readings}
    ratio = statistics.median(readings["flow"][net] / readings["with"][net]
                              for net in common if readings["with"][net] > 0)
    print(f"{len(common)} nets: flow {total['flow'] / 1e3:.1f} kohm, without vias {total['without'] / 1e3:.1f} kohm, "
          f"with vias {total['with'] / 1e3:.1f} kohm; median net ratio flow to with vias {ratio:.3f}")

    # Check that the vias count
    if total["with"] <= total["without"] * 1.01:
        print("spef_resistance: FAIL the extraction with vias has no more resistance than the one without")
        sys.exit(1)
    print(f"spef_resistance: PASS the vias add {100 * (total['with'] / total['without'] - 1):.0f}% to the resistance")


if __name__ == "__main__":
    main()
