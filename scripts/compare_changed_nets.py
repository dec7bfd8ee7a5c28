#!/usr/bin/env python3
"""Changed-net slacks of two readings side by side"""

import argparse
import sys


def read_report(paths):
    """Slacks by net and column from one or more changed-net reports."""
    slacks = {}
    order = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"compare_changed_nets: FAIL cannot read {path}: {error.strerror}")
        if len(lines) < 3 or not lines[0].startswith("net") or not lines[-1].startswith("worst setup"):
            sys.exit(f"compare_changed_nets: FAIL {path} is no changed-net report")
        columns = lines[0].split()[1:]
        for line in lines[1:-1]:
            fields = line.split()
            if len(fields) != len(columns) + 1:
                sys.exit(f"compare_changed_nets: FAIL {path}: {line}")
            if fields[0] not in slacks:
                order.append(fields[0])
            for column, value in zip(columns, fields[1:]):
                slacks.setdefault(fields[0], {})[column] = value
    return order, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True, help="reports of the flow's reading")
    parser.add_argument("--vias", nargs="+", required=True, help="reports of the via reading")
    args = parser.parse_args()
    order, flow = read_report(args.flow)
    _, vias = read_report(args.vias)
    if set(flow) != set(vias):
        sys.exit("compare_changed_nets: FAIL the readings list different nets")

    # Table, flow's reading before the via reading
    columns = [f"{check}_{scene}" for scene in ("SS", "FF", "shift_SS", "shift_FF") for check in ("setup", "hold")]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - net")
    for column in columns:
        print(f"     - {column.replace('_', ' ', 1)}")
    worst = {column: [None, None] for column in columns}
    for net in order:
        print(f"   * - ``{net}``")
        for column in columns:
            pair = [flow[net].get(column, "-"), vias[net].get(column, "-")]
            print(f"     - {pair[0]} / {pair[1]}")
            for index, value in enumerate(pair):
                if value != "-":
                    current = worst[column][index]
                    worst[column][index] = float(value) if current is None else min(current, float(value))
    print("   * - worst")
    for column in columns:
        cells = ["-" if value is None else f"{value:.1f}" for value in worst[column]]
        print(f"     - {cells[0]} / {cells[1]}")


if __name__ == "__main__":
    main()
