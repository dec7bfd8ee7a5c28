#!/usr/bin/env python3
"""Compare the timing views of a block arc by arc."""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def parse(text):
    """Groups, simple and complex attributes of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:close] if arg != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"cannot read '{name} {following}'")
    return root


def numbers(values):
    found = []
    for value in values:
        found += [float(number) for number in re.split(r"[,\s]+", value.strip()) if number]
    return found


def arcs(path):
    """Every figure of the cell, keyed by pin, arc and table, with the
    table's indexes taken from its template."""
    root = parse(open(path).read())
    library = root.children[0]
    templates = {}
    for group in library.children:
        if group.kind.endswith("_template"):
            templates[group.args[0]] = {key: numbers(value[0]) for key, value in group.attributes.items()
                                        if key.startswith("index_")}
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    figures = {}

    def add(pin, key, values):
        figures[(pin, key)] = values

    def walk_pin(pin_group, pin):
        for attribute, value in pin_group.attributes.items():
            if isinstance(value, str):
                try:
                    add(pin, attribute, [float(value)])
                except ValueError:
                    add(pin, attribute, value)
            else:
                first = value[0]
                numeric = first and all(re.match(r"^-?[0-9.][0-9.,e+\-\s]*$", item) for item in first)
                add(pin, attribute, numbers(first) if numeric else str(value))
        seen = {}
        for timing in pin_group.children:
            if timing.kind != "timing":
                if timing.kind in ("pin", "bus"):
                    walk_pin(timing, timing.args[0])
                continue
            arc = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            count = seen.get(arc, 0)
            seen[arc] = count + 1
            label = "/".join(part for part in arc if part) + (f"#{count}" if count else "")
            for table in timing.children:
                template = templates.get(table.args[0], {}) if table.args else {}
                for index, values in template.items():
                    add(pin, f"{label} {table.kind} {index}", values)
                for index in ("index_1", "index_2"):
                    if index in table.attributes:
                        add(pin, f"{label} {table.kind} {index}", numbers(table.attributes[index][0]))
                add(pin, f"{label} {table.kind} values", numbers(table.attributes.get("values", [[]])[0]))

    cell = cells[0]
    for attribute, value in cell.attributes.items():
        if isinstance(value, str):
            try:
                add("(cell)", attribute, [float(value)])
            except ValueError:
                add("(cell)", attribute, value)
    for group in cell.children:
        if group.kind in ("pin", "bus"):
            walk_pin(group, group.args[0])
        elif group.kind == "leakage_power":
            add("(cell)", "leakage_power", numbers([group.attributes.get("value", "0")]))
    return figures


def differs(old, new, tolerance_ps, tolerance_pct):
    if isinstance(old, str) or isinstance(new, str):
        return old != new, 0.0
    if len(old) != len(new):
        return True, float("inf")
    worst = 0.0
    over = False
    for a, b in zip(old, new):
        delta = abs(a - b)
        worst = max(worst, delta)
        if delta > tolerance_ps and delta > abs(a) * tolerance_pct / 100.0:
            over = True
    return over, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="old and new view, in pairs")
    parser.add_argument("--allow", action="append", default=[],
                        help="pin pattern, or PIN:TIMING_TYPE, whose figures may change")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()
    if len(args.pairs) % 2:
        print("compare_liberty: FAIL views must come in pairs")
        return 1

    failed = 0
    for old_path, new_path in zip(args.pairs[0::2], args.pairs[1::2]):
        print(f"compare_liberty: {old_path} against {new_path}")
        try:
            old = arcs(old_path)
            new = arcs(new_path)
        except (OSError, ValueError, IndexError) as error:
            print(f"compare_liberty: FAIL cannot read the views: {error}")
            return 1
        allowed_changes = []
        other_changes = []
        smaller = 0.0
        for key in sorted(set(old) | set(new), key=str):
            pin, label = key
            if key not in old or key not in new:
                change = (pin, label, "only in one view")
                over = True
            else:
                over, worst = differs(old[key], new[key], args.tolerance_ps, args.tolerance_pct)
                change = (pin, label, f"up to {worst:.3f}")
                if not over:
                    smaller = max(smaller, worst)
            if not over:
                continue
            timing_type = label.split("/")[1].split()[0] if "/" in label else ""
            if any(fnmatch.fnmatchcase(pin, pattern) or pattern == f"{pin}:{timing_type}" for pattern in args.allow):
                allowed_changes.append(change)
            else:
                other_changes.append(change)
        for pin, label, text in allowed_changes:
            print(f"  allowed  {pin} {label}: {text}")
        for pin, label, text in other_changes:
            print(f"  CHANGED  {pin} {label}: {text}")
        print(f"compare_liberty: {len(old)} figures, {len(allowed_changes)} allowed changes, "
              f"{len(other_changes)} other changes; other figures within {smaller:.3f} "
              f"(tolerance {args.tolerance_ps} ps or {args.tolerance_pct}%)")
        failed += len(other_changes)
    if failed:
        print(f"compare_liberty: FAIL {failed} figures changed outside the allowed pins")
        return 1
    print("compare_liberty: PASS only the allowed pins changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
