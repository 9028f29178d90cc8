#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# acceptance_table.py
# Port timing of an acceptance run by port group
# ------------------------------------------------------------------------------
"""Prints, for each port group, the pins, the worst setup slack at the slow
corner and hold slack at the fast corner, flat and on the Liberty view, and the
range of view less flat over all three corners, from the slack_CORNER.csv files
that make acceptance writes. Usage: acceptance_table.py FOLDER"""

import csv
import re
import sys

GROUPS = [
    ("Samples", r"sample_"),
    ("Ring in", r"ring_in_"),
    ("Ring out", r"ring_out_"),
    ("Downlink ready", r"downlink_ready$"),
    ("Downlink out", r"downlink_(data|valid)"),
    ("Scan in", r"scan_in"),
    ("Scan out", r"scan_out"),
]
CORNERS = ("slow", "typ", "fast")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: acceptance_table.py FOLDER")
    rows = {}
    for corner in CORNERS:
        path = f"{sys.argv[1]}/slack_{corner}.csv"
        try:
            with open(path, newline="") as handle:
                rows[corner] = list(csv.DictReader(handle))
        except OSError as error:
            sys.exit(f"acceptance_table.py: {error}")
        if not rows[corner]:
            sys.exit(f"acceptance_table.py: {path} holds no row")

    print(f"{'group':<16}{'pins':>5}{'setup flat':>12}{'setup view':>12}{'hold flat':>11}{'hold view':>11}  difference (ps)")
    for name, pattern in GROUPS:
        def select(corner, check):
            return [row for row in rows[corner] if re.match(pattern, row["pin"]) and row["check"] == check]
        setup = select("slow", "setup")
        hold = select("fast", "hold")
        if not setup or not hold:
            sys.exit(f"acceptance_table.py: no setup or hold row for {name}")
        try:
            differences = [float(row["difference_ns"]) * 1e3 for corner in CORNERS
                           for row in rows[corner] if re.match(pattern, row["pin"])]
            print(f"{name:<16}{len({row['pin'] for row in setup}):>5}"
                  f"{min(float(row['flat_ns']) for row in setup):>12.3f}"
                  f"{min(float(row['model_worst_ns']) for row in setup):>12.3f}"
                  f"{min(float(row['flat_ns']) for row in hold):>11.3f}"
                  f"{min(float(row['model_worst_ns']) for row in hold):>11.3f}"
                  f"  {min(differences):+.1f} to {max(differences):+.1f}")
        except (KeyError, ValueError) as error:
            sys.exit(f"acceptance_table.py: unreadable row in {name}: {error}")


if __name__ == "__main__":
    main()
