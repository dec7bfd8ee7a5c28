#!/usr/bin/env python3
"""Hold cells of the top by the ends they feed"""

import argparse
import collections
import re
import sys

# Classes of ends, first match wins
CLASSES = [
    ("cb", "u_port<p>.input_data (from cb<p>)", re.compile(r"^u_port\d\.input_data\\?\[")),
    ("write_data", "memory write data (u_sram*.u_mem/wdata_in)",
     re.compile(r"^u_port\d\.u_deskew\.u_sram\d\.u_mem/wdata_in\\?\[")),
    ("band_data", "u_port<p>.u_deskew.band_data", re.compile(r"^u_port\d\.u_deskew\.band_data\\?\[")),
    ("transit_data", "u_port<p>.transit_data", re.compile(r"^u_port\d\.transit_data\\?\[")),
    ("outputs", "output ports mac*, cw*, scan_out, ring_out*",
     re.compile(r"^PIN/(mac\d|cw\d|scan_out|ring_out)")),
    ("mac_data", "u_port<p>.mac_data", re.compile(r"^u_port\d\.mac_data\\?\[")),
]
ECO = ("eco", "the ECO's")
REST = ("rest", "the rest")

HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+)$")
ECO_HOLD_NAME = re.compile(r"^eco_hold_\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")


def fail(message):
    print(f"hold_cells: FAIL {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")

    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[match.group(1)] = match.group(2)

    # Pins of each net, and the net on each cell pin
    pin_net = {}
    net_pins = {}
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        body = statement[head.end():].split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        net_pins[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return masters, net_pins, pin_net


def read_list(path):
    try:
        return {line.strip() for line in open(path) if line.strip()}
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def trace(cell, masters, net_pins, pin_net):
    """Ends reached from a cell's output through buffers and hold cells."""
    ends = set()
    seen = {cell}
    queue = [cell]
    while queue:
        inst = queue.pop()
        net = pin_net.get((inst, "Y"))
        if net is None:
            continue
        for load, pin in net_pins[net]:
            if load == "PIN":
                ends.add(f"PIN/{pin}")
            elif (load, pin) == (inst, "Y"):
                continue
            elif BUFFER_MASTER.match(masters.get(load, "")) and pin == "A":
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
            else:
                ends.add(f"{load}/{pin}")
    return ends


def classify(end):
    inst = end.split("/")[0] if not end.startswith("PIN/") else end
    for key, _, pattern in CLASSES:
        if pattern.match(end) or pattern.match(inst):
            return key
    return REST[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--eco-cells", action="append", default=[],
                        help="list of cells that an ECO added, one a line")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--expect", action="append", default=[],
                        help="CLASS=COUNT that the count must give, or all=COUNT")
    args = parser.parse_args()

    print(f"hold_cells: reading {args.def_file}")
    masters, net_pins, pin_net = read_def(args.def_file)
    eco_cells = set()
    for path in args.eco_cells:
        eco_cells |= read_list(path)
    holds = sorted(name for name in masters if HOLD_NAME.match(name))
    print(f"hold_cells: {len(masters)} components, {len(net_pins)} nets, {len(holds)} hold cells")

    # Classify each hold cell by its ends
    counts = collections.Counter()
    eco_split = collections.Counter()
    mixed = []
    dangling = []
    unknown = []
    for cell in holds:
        if not BUFFER_MASTER.match(masters[cell]):
            unknown.append(f"{cell} ({masters[cell]})")
            continue
        if ECO_HOLD_NAME.match(cell) or cell in eco_cells:
            counts[ECO[0]] += 1
            eco_split["hold stage" if ECO_HOLD_NAME.match(cell) else "placement repair"] += 1
            continue
        ends = trace(cell, masters, net_pins, pin_net)
        if not ends:
            dangling.append(cell)
            continue
        keys = {classify(end) for end in ends}
        if len(keys) > 1:
            mixed.append(f"{cell}: {', '.join(sorted(keys))}")
            counts[REST[0]] += 1
        else:
            counts[keys.pop()] += 1

    lines = [f"{'class':<14} {'cells':>6}  ends", f"{'-' * 14} {'-' * 6}  {'-' * 44}"]
    for key, label in [(key, label) for key, label, _ in CLASSES] + [ECO, REST]:
        lines.append(f"{key:<14} {counts[key]:>6}  {label}")
    lines.append(f"{'all':<14} {sum(counts.values()):>6}")
    if eco_split:
        lines.append("")
        lines.append("ECO hold cells: " + ", ".join(f"{count} from the {stage}" for stage, count in sorted(eco_split.items())))
    if mixed:
        lines.append("")
        lines.append(f"{len(mixed)} hold cells feed ends of several classes and count in the rest:")
        lines.extend(f"  {entry}" for entry in mixed)
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(report)

    # Checks
    errors = []
    if unknown:
        errors.append(f"{len(unknown)} cells with hold cell names are no buffer or delay cell: {', '.join(unknown[:5])}")
    if dangling:
        errors.append(f"{len(dangling)} hold cells reach no end: {', '.join(dangling[:5])}")
    known = {key for key, _, _ in CLASSES} | {ECO[0], REST[0], "all"}
    for entry in args.expect:
        key, _, value = entry.partition("=")
        if key not in known or not value.isdigit():
            errors.append(f"unknown expectation {entry}")
            continue
        found = sum(counts.values()) if key == "all" else counts[key]
        if found != int(value):
            errors.append(f"{key} has {found} hold cells, expected {value}")
    for error in errors:
        print(f"hold_cells: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"hold_cells: PASS {sum(counts.values())} hold cells counted")


if __name__ == "__main__":
    main()
