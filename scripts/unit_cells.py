#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_cells.py
# Standard cells of each unit from a count by module
# ------------------------------------------------------------------------------
"""Usage: unit_cells.py CELLS_REPORT TOP"""

import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")


def read_modules(path):
    """Cells, macros and submodule instances of each module"""
    modules = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^=== (\S+) ===$", line.strip())
            if header:
                current = header.group(1)
                if current == "design":
                    current = None
                modules.setdefault(current, {"cells": 0, "macros": 0, "children": []}) if current else None
                section = None
                continue
            if current is None:
                continue
            words = line.split()
            if len(words) >= 3 and words[-1] == "cells" and section is None:
                modules[current]["cells"] = int(words[0])
                section = "cells"
            elif len(words) == 3 and words[1] == "-" and words[2] == "submodules":
                section = "submodules"
            elif section == "submodules" and len(words) == 3 and words[1] == "-":
                modules[current]["children"].append(words[2])
            elif section == "cells" and len(words) == 3 and MACRO.match(words[2]):
                modules[current]["macros"] += int(words[0])
    return modules


def total(modules, name):
    """Standard cells of a module and everything below it"""
    module = modules[name]
    own = module["cells"] - module["macros"]
    return own + sum(total(modules, child) for child in module["children"])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    if top not in modules or not modules[top]["children"]:
        sys.exit(f"unit_cells: no module {top} with units in {sys.argv[1]}")

    rows = [(child.split("$")[0], total(modules, child)) for child in modules[top]["children"]]
    merged = {}
    for name, count in rows:
        merged[name] = merged.get(name, 0) + count
    own = total(modules, top) - sum(merged.values())

    width = max(len(name) for name in merged)
    for name, count in sorted(merged.items(), key=lambda item: -item[1]):
        print(f"{name:<{width}}  {count:>7,}")
    print(f"{'top-level glue':<{width}}  {own:>7,}")
    print(f"{'total':<{width}}  {total(modules, top):>7,}")


if __name__ == "__main__":
    main()
