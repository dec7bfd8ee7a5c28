#!/usr/bin/env python3
"""RTL files of one level."""

import argparse
import pathlib
import re
import sys

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DEFINITION = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="top module of the level")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="module that is read but not walked (a hardened block)")
    args = parser.parse_args()

    # Index modules and packages by file
    texts = {}
    packages = {}
    modules = {}
    for path in sorted(pathlib.Path(args.rtl).glob("*.sv")):
        text = COMMENT.sub(" ", path.read_text())
        texts[path] = text
        for kind, name in DEFINITION.findall(text):
            (packages if kind == "package" else modules)[name] = path
    if args.top not in modules:
        sys.exit(f"rtl_files: no module {args.top} in {args.rtl}/")

    # Walk the hierarchy from the top
    needed = set()
    pending = [modules[args.top]]
    boxes = {modules[name] for name in args.blackbox if name in modules}
    while pending:
        path = pending.pop()
        if path in needed:
            continue
        needed.add(path)
        names = dict(packages) if path in boxes else {**modules, **packages}
        for name, other in names.items():
            if other != path and re.search(rf"\b{name}\b", texts[path]):
                pending.append(other)

    # Print packages first so that every import resolves
    package_files = sorted({p for p in needed if p in packages.values()})
    module_files = sorted(needed - set(package_files))
    print(" ".join(str(p) for p in package_files + module_files))


if __name__ == "__main__":
    main()
