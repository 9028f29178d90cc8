#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_split.py
# Sign-off power by class and by unit
# ------------------------------------------------------------------------------
"""Reads the per-instance power table of a sign-off run and prints the split
by cell class and, for flip-flops, by unit. Usage:
power_split.py INSTANCES.tsv [--label NAME]"""

import csv
import re
import sys
from collections import defaultdict

# Instances that hold repair inserts, buffers and delay cells alike
HOLD_REPAIR = re.compile(r"^hold\d+$")


def cell_class(instance, cell):
    if instance.replace("\\", "").startswith("spare_"):
        return "spares and their ties"
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "sdfrbp" in cell or "dfrbp" in cell:
        return "flip-flops"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gates"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree buffers"
    # By master, whatever step made or resized the cell
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells (dlygate)"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, tie and antenna"
    return "other logic"


def unit_of(instance):
    name = instance.replace("\\", "")
    match = re.match(r"(u_[a-z_]+?)(?:[.\[]|$)", name)
    return match.group(1) if match else "(top, flattened)"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: power_split.py INSTANCES.tsv")
    path = sys.argv[1]
    by_class = defaultdict(lambda: [0, 0.0, 0])
    flops = defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"power_split.py: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                power = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_split.py: unreadable power on line {reader.line_num}: {row}")
            rows += 1
            kind = cell_class(row["instance"], row["cell"])
            by_class[kind][0] += 1
            by_class[kind][1] += power
            if HOLD_REPAIR.match(row["instance"].replace("\\", "")):
                by_class[kind][2] += 1
            if kind == "flip-flops":
                unit = unit_of(row["instance"])
                flops[unit][0] += 1
                flops[unit][1] += power
    if rows == 0:
        sys.exit(f"power_split.py: {path} holds no instance")

    total = sum(power for _, power, _ in by_class.values())
    print(f"source {path}, {rows} instances, total {total * 1e3:.2f} mW")
    print()
    print(f"{'class':<24}{'cells':>8}{'mW':>9}{'hold repair':>13}")
    for kind, (count, power, held) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"{kind:<24}{count:>8}{power * 1e3:>9.2f}{held:>13}")
    print()
    print("hold repair: cells of the class that hold repair inserted (named hold<N>)")
    print()
    print(f"{'flip-flops of unit':<24}{'count':>8}{'mW':>9}{'uW each':>9}")
    for unit, (count, power) in sorted(flops.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<24}{count:>8}{power * 1e3:>9.2f}{power * 1e6 / count:>9.2f}")


if __name__ == "__main__":
    main()
