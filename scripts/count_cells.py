#!/usr/bin/env python3
"""Cell counts of a synthesized netlist or a placed DEF."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

# Planned cells of each level's own logic
ESTIMATES = {"rxa_lane": 32000, "ludhiana_rxa": 30000}

# Largest share of SLVT cells at any level
SLVT_LIMIT = 0.35

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\w+)", re.MULTILINE)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    if cell.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
        return "ties and physical"
    return "logic"


def flavour_of(cell):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(ESTIMATES))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--libs", required=True, help="standard-cell Liberty files, space separated")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    # Count instances by master
    design = args.netlist or args.def_file
    print(f"count_cells: reading {design}")
    text = pathlib.Path(design).read_text()
    if args.netlist:
        text = COMMENT.sub(" ", text)
        masters = collections.Counter(m for m, _ in INSTANCE.findall(text) if m not in KEYWORDS)
    else:
        components = text.split("\nCOMPONENTS", 1)[-1].split("END COMPONENTS", 1)[0]
        masters = collections.Counter(m for _, m in COMPONENT.findall(components))
    if not masters:
        sys.exit(f"count_cells: no instances in {design}")
    areas = read_areas(args.libs.split())
    print(f"count_cells: {sum(masters.values())} instances of {len(masters)} masters, "
          f"{len(areas)} library cells")

    # Split library cells from blocks and macros
    cells = {m: n for m, n in masters.items() if m in areas}
    others = {m: n for m, n in masters.items() if m not in areas}
    total = sum(cells.values())
    area = sum(areas[m] * n for m, n in cells.items())
    kinds = collections.Counter()
    flavours = collections.Counter()
    for master, count in cells.items():
        kinds[kind_of(master)] += count
        flavours[flavour_of(master)] += count
    slvt_share = flavours["SLVT"] / total if total else 0.0
    estimate = ESTIMATES[args.level]

    # Write the report
    lines = [
        f"Cell count of {args.level} ({design})",
        "",
        f"{'cells':<24}{total:>10}",
        f"{'estimate':<24}{estimate:>10}",
        f"{'against estimate':<24}{100.0 * total / estimate:>9.1f}%",
        f"{'cell area (um2)':<24}{area:>10.1f}",
        "",
    ]
    for kind in ("registers", "clock gates", "buffers and inverters", "logic", "ties and physical"):
        lines.append(f"{kind:<24}{kinds[kind]:>10}")
    lines.append("")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        share = 100.0 * flavours[flavour] / total if total else 0.0
        lines.append(f"{flavour:<24}{flavours[flavour]:>10}{share:>9.1f}%")
    lines.append("")
    for master, count in sorted(others.items()):
        lines.append(f"{'not counted ' + master:<40}{count:>10}")
    verdict = "PASS" if slvt_share <= SLVT_LIMIT else "FAIL"
    lines.append(f"SLVT share {100.0 * slvt_share:.1f}% against {100.0 * SLVT_LIMIT:.0f}%: {verdict}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(report)
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
