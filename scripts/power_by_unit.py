#!/usr/bin/env python3
# Lane power by unit

import argparse
import collections
import csv
import json
import re
import sys
from decimal import Decimal

UNITS = [
    ("marker search", r"u_marker_search\."),
    ("capture FIFO", r"u_capture_fifo\."),
    ("slip window", r"u_slip_window\."),
    ("lock machine", r"u_lock_machine\."),
    ("counters", r"u_counters\."),
    ("ring node", r"u_ring_node\."),
    ("reset synchronizers", r"u_\w+_reset_sync\."),
    ("spare cells", r"spare_"),
]
CLOCK_TREE = "clock tree"
PHYSICAL = "fill, decap and tap"
ORDER = [name for name, _ in UNITS] + [CLOCK_TREE, PHYSICAL]

PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK_NAMES = re.compile(r"clkbuf_")

RULES = [
    ("name", "unit prefix in the instance name"),
    ("clock", "clock buffer or clock gate"),
    ("loads", "unit of the cells it drives"),
    ("loads beyond", "unit of the cells it drives through flat cells"),
    ("drivers", "unit of the cells that drive it (output side)"),
    ("physical", "fill, decap or tap cell at 0 W"),
]


class AttributionError(Exception):
    pass


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    cells = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", statement[len(keyword):]).replace(",", " ").split():
                ports[unescape(name)] = keyword
            continue
        if keyword in ("wire", "assign"):
            if keyword == "assign":
                raise AttributionError("assign statements are not handled: %s" % statement[:80])
            continue
        match = instance.match(statement)
        if not match:
            raise AttributionError("statement not understood: %s" % statement[:80])
        cell, name, pins = match.groups()
        cells[unescape(name.strip())] = (cell, {pin: unescape(net.strip()) for pin, net in connection.findall(pins)
                                                if net})
    return cells, ports


class Netlist:
    def __init__(self, cells, directions):
        self.cells = cells
        self.driver = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            if cell not in directions:
                raise AttributionError("no LEF macro for cell %s of %s" % (cell, name))
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise AttributionError("no direction for pin %s of %s (%s)" % (pin, cell, name))
                if direction == "OUTPUT":
                    self.driver[net].append(name)
                else:
                    self.loads[net].append(name)
        self.directions = directions

    def outputs(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] == "OUTPUT"]

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] != "OUTPUT"]


def named_unit(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def is_clock_cell(name, cell, directions):
    return bool(CLOCK_NAMES.match(name)) or "GCLK" in directions.get(cell, {})


def trace(netlist, start, fixed, forward):
    # Walk level by level and stop at the first level that reaches fixed cells.
    seen = {start}
    level = [start]
    depth = 0
    while level:
        depth += 1
        votes = collections.Counter()
        following = []
        for name in level:
            nets = netlist.outputs(name) if forward else netlist.inputs(name)
            for net in nets:
                for other in (netlist.loads[net] if forward else netlist.driver[net]):
                    if other in fixed:
                        votes[fixed[other]] += 1
                    elif other not in seen:
                        seen.add(other)
                        following.append(other)
        if votes:
            best = max(votes.values())
            unit = min((u for u, count in votes.items() if count == best), key=ORDER.index)
            return unit, depth, len(votes) > 1
        level = following
    return None, depth, False


def attribute(rows, netlist):
    fixed = {}
    rule = {}
    mixed = set()
    directions = netlist.directions

    # Take units from names and clock cells
    for name, (cell, _) in netlist.cells.items():
        unit = named_unit(name)
        if unit:
            fixed[name], rule[name] = unit, "name"
        elif is_clock_cell(name, cell, directions):
            fixed[name], rule[name] = CLOCK_TREE, "clock"

    # Trace the flat cells forward to their loads, else back to their drivers
    traced = {}
    for name in netlist.cells:
        if name in fixed:
            continue
        unit, depth, split = trace(netlist, name, fixed, forward=True)
        if unit:
            rule[name] = "loads" if depth == 1 else "loads beyond"
        else:
            unit, depth, split = trace(netlist, name, fixed, forward=False)
            rule[name] = "drivers"
        if not unit:
            raise AttributionError("instance %s (%s) reaches no unit in either direction" % (name, netlist.cells[name][0]))
        if split:
            mixed.add(name)
        traced[name] = unit
    fixed.update(traced)

    # Match the power table to the netlist
    units = {}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if name in netlist.cells:
            if netlist.cells[name][0] != cell:
                raise AttributionError("instance %s is %s in the power table and %s in the netlist"
                                       % (name, cell, netlist.cells[name][0]))
            units[name] = fixed[name]
        elif PHYSICAL_CELLS.match(cell) and Decimal(row["total_w"]) == 0:
            units[name], rule[name] = PHYSICAL, "physical"
        else:
            raise AttributionError("instance %s (%s, %s W) is not in the netlist and cannot be attributed"
                                   % (name, cell, row["total_w"]))
    missing = set(netlist.cells) - set(units)
    if missing:
        raise AttributionError("%d netlist instances have no power row, such as %s" % (len(missing), sorted(missing)[0]))
    return units, rule, mixed


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's per-instance power of a partition by unit.")
    parser.add_argument("instances", help="per-instance power table of the sign-off run (instances.tsv)")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    parser.add_argument("--report", help="sign-off report.json whose power_mw the table must match")
    parser.add_argument("--csv", help="write the table by unit here")
    args = parser.parse_args()

    # Read the inputs
    print("power by unit: reading %s" % args.instances, flush=True)
    with open(args.instances) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    columns = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not columns <= set(rows[0]):
        raise AttributionError("%s lacks the columns %s" % (args.instances, ", ".join(sorted(columns))))
    names = collections.Counter(row["instance"] for row in rows)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise AttributionError("instance %s is listed %d times" % (repeated[0], names[repeated[0]]))
    print("power by unit: reading %s" % args.netlist, flush=True)
    cells, _ = read_netlist(args.netlist)
    netlist = Netlist(cells, read_directions(args.lef))
    print("power by unit: %d power rows, %d netlist instances" % (len(rows), len(cells)), flush=True)

    # Attribute every instance
    units, rule, mixed = attribute(rows, netlist)

    # Sum by unit and by rule, exactly
    total = sum((Decimal(row["total_w"]) for row in rows), Decimal(0))
    by_unit = collections.defaultdict(lambda: [0, Decimal(0)])
    by_rule = collections.defaultdict(lambda: [0, Decimal(0)])
    mixed_power = Decimal(0)
    for row in rows:
        power = Decimal(row["total_w"])
        by_unit[units[row["instance"]]][0] += 1
        by_unit[units[row["instance"]]][1] += power
        by_rule[rule[row["instance"]]][0] += 1
        by_rule[rule[row["instance"]]][1] += power
        if row["instance"] in mixed:
            mixed_power += power
    unit_sum = sum((power for _, power in by_unit.values()), Decimal(0))
    if unit_sum != total:
        raise AttributionError("units add up to %s W against a total of %s W" % (unit_sum, total))
    if args.report:
        figure = Decimal(repr(json.load(open(args.report))["figures"]["power_mw"])) / 1000
        if abs(figure - total) > Decimal("1e-12"):
            raise AttributionError("table total %s W differs from the report's power_mw (%s W)" % (total, figure))

    # Print the tables
    print()
    print("%-22s %8s %10s %8s" % ("unit", "cells", "power_mw", "share"))
    for unit in ORDER:
        count, power = by_unit.get(unit, (0, Decimal(0)))
        print("%-22s %8d %10.4f %7.2f%%" % (unit, count, power * 1000, 100 * power / total))
    print("%-22s %8d %10.4f %7.2f%%" % ("total", len(rows), total * 1000, 100))
    print()
    print("%-14s %8s %10s  %s" % ("rule", "cells", "power_mw", "attributed by"))
    for key, text in RULES:
        count, power = by_rule.get(key, (0, Decimal(0)))
        print("%-14s %8d %10.4f  %s" % (key, count, power * 1000, text))
    print()
    print("power by unit: %d traced cells (%.4f mW) reach more than one unit at their nearest level "
          "and go to the one with the most pins" % (len(mixed), mixed_power * 1000))
    print("power by unit: units add up to the total, %.6f mW" % (total * 1000))

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["unit", "cells", "power_mw", "share"])
            for unit in ORDER:
                count, power = by_unit.get(unit, (0, Decimal(0)))
                writer.writerow([unit, count, "%.6f" % (power * 1000), "%.6f" % (power / total)])


if __name__ == "__main__":
    try:
        main()
    except (AttributionError, OSError, KeyError, ValueError) as error:
        print("power by unit: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
