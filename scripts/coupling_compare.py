#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# coupling_compare.py
# Where the flow's extraction and sign-off's extraction differ in coupling
# ------------------------------------------------------------------------------
#
# Reads one routed DEF, two nominal SPEF files of it (the flow's extraction and
# sign-off's) and the extraction rules that sign-off uses, and writes a report
# in three parts:
#
#   1. Totals of each SPEF: ground and coupling capacitance, and the number of
#      coupled net pairs. Each coupling is listed in both nets' sections, so the
#      physical coupling is half the sum over the sections.
#   2. The rules: for each metal, the rows of its same-layer tables (OVER,
#      UNDER, DIAGUNDER and their combinations) that carry a coupling term, at
#      the table's smallest spacing and at wider spacings.
#   3. Parallel runs in the DEF: net pairs whose parallel wires lie on one
#      layer at one track separation (1, 2 or 3 routing tracks apart, at least
#      20 um of overlap in all), with the coupling of each extraction divided
#      by that overlap (median and mean, fF per um). Couplings elsewhere on the
#      same pair (crossings, short runs) are included in the pair's figure.
#
# Fails on a missing file, on a line of a capacitance section that it cannot
# read, on a SPEF without couplings, and when no net of the DEF is found in a
# SPEF.

import argparse
import collections
import re
import statistics
import sys


def fail(message):
    print(f"coupling_compare: {message}", file=sys.stderr)
    sys.exit(1)


def norm(name):
    return name.replace("\\", "")


def read_spef(path):
    """Coupling by net pair (counted once), ground and coupling sums."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    pin_net = {}
    lines = handle.read().splitlines()
    handle.close()
    section = None
    current = None
    for line in lines:
        text = line.strip()
        if text == "*NAME_MAP":
            section = "map"
            continue
        if section == "map":
            if text.startswith("*") and " " in text and not text.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                key, value = text.split(None, 1)
                names[key] = norm(value)
                continue
            if text == "":
                continue
            section = None
        if text.startswith("*D_NET"):
            current = text.split()[1]
            section = "net"
            continue
        if text.startswith("*CONN"):
            section = "conn"
            continue
        if text.startswith(("*CAP", "*RES", "*END")):
            section = None
            continue
        if section == "conn" and text.startswith(("*I", "*P")):
            pin_net[text.split()[1]] = current

    def net_of(node):
        if node in pin_net:
            return pin_net[node]
        return node.split(":")[0]

    pairs = collections.defaultdict(float)
    ground = 0.0
    coupling = 0.0
    nets = set()
    section = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("*D_NET"):
            current = text.split()[1]
            nets.add(names.get(current, current))
            section = None
            continue
        if text.startswith("*CAP"):
            section = "cap"
            continue
        if text.startswith(("*RES", "*END", "*CONN", "*INDUC")):
            section = None
            continue
        if section != "cap" or not text:
            continue
        fields = text.split()
        try:
            if len(fields) == 3:
                ground += float(fields[2])
            elif len(fields) == 4:
                value = float(fields[3])
                coupling += value
                first = net_of(fields[1])
                second = net_of(fields[2])
                if current == first:
                    other = second
                elif current == second:
                    other = first
                else:
                    fail(f"{path}:{number}: coupling names neither node of net {current}")
                key = tuple(sorted((names.get(current, current), names.get(other, other))))
                # Counted once: from the section of the pair's first net
                if names.get(current, current) == key[0]:
                    pairs[key] += value
            else:
                fail(f"{path}:{number}: unread capacitance line: {text}")
        except ValueError:
            fail(f"{path}:{number}: unread capacitance line: {text}")
    if coupling == 0.0:
        fail(f"{path}: no coupling capacitance")
    return {"pairs": pairs, "ground": ground, "coupling": coupling, "nets": nets}


def read_rules(path):
    """Same-layer coupling rows by metal: (at smallest spacing, wider, rows)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    metal = None
    first = None
    inside = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "Metal" and len(fields) >= 3 and fields[2] in ("OVER", "UNDER", "DIAGUNDER", "RESOVER", "OVERUNDER"):
            metal = int(fields[1]) if fields[2] != "RESOVER" and fields[2] != "DIAGUNDER" else None
            continue
        if fields[0] == "DIST":
            inside = metal is not None
            first = None
            continue
        if fields[0] == "END":
            inside = False
            continue
        if inside:
            try:
                spacing, cc = float(fields[0]), float(fields[1])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unread rules line: {line}")
            row = table[metal]
            if first is None:
                first = spacing
                row[0] += 1
                row[1] += cc > 0
            else:
                row[2] += 1
                row[3] += cc > 0
    if not table:
        fail(f"{path}: no same-layer tables")
    return table


def read_def(path):
    """Straight wires by (layer, direction, coordinate) and the routing pitch."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    wires = collections.defaultdict(list)
    pitch = {}
    nets = set()
    inside = False
    net = None
    segment = re.compile(r"(?:ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)")
    tracks = re.compile(r"^TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+) ;")
    scale = None
    for line in handle:
        if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        match = tracks.match(line)
        if match:
            axis, step, layer = match.groups()
            pitch[(layer, "v" if axis == "X" else "h")] = int(step)
            continue
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = norm(text.split()[1])
            nets.add(net)
            continue
        match = segment.search(text)
        if not match:
            continue
        layer, x, y, x2, y2 = match.groups()
        x, y = int(x), int(y)
        if x2 == "*" and y2 != "*":
            low, high = sorted((y, int(y2)))
            wires[(layer, "v", x)].append((low, high, net))
        elif y2 == "*" and x2 != "*":
            low, high = sorted((x, int(x2)))
            wires[(layer, "h", y)].append((low, high, net))
    handle.close()
    if scale is None or not wires:
        fail(f"{path}: no units or no routed wires")
    return wires, pitch, nets, scale


def parallel_runs(wires, pitch, scale):
    """Overlap in um by net pair, layer and separation in tracks."""
    runs = collections.defaultdict(lambda: collections.defaultdict(float))
    for (layer, direction, coordinate), own in wires.items():
        step = pitch.get((layer, direction))
        if step is None:
            continue
        for separation in (1, 2, 3):
            other = wires.get((layer, direction, coordinate + separation * step))
            if not other:
                continue
            other = sorted(other)
            for low, high, net in own:
                for low2, high2, net2 in other:
                    if low2 >= high:
                        break
                    overlap = min(high, high2) - max(low, low2)
                    if overlap > 0 and net != net2:
                        key = tuple(sorted((net, net2)))
                        runs[key][(layer, direction, separation)] += overlap / scale
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wires, pitch, def_nets, scale = read_def(args.def_file)
    flow = read_spef(args.flow_spef)
    signoff = read_spef(args.signoff_spef)
    rules = read_rules(args.rules)
    for name, spef in (("flow", flow), ("sign-off", signoff)):
        if not def_nets & spef["nets"]:
            fail(f"no net of the DEF in the {name} SPEF")
    runs = parallel_runs(wires, pitch, scale)

    out = []
    out.append("Coupling of two extractions of one layout (scripts/coupling_compare.py)")
    out.append(f"DEF:          {args.def_file}")
    out.append(f"Flow SPEF:    {args.flow_spef}")
    out.append(f"Sign-off SPEF: {args.signoff_spef}")
    out.append(f"Rules:        {args.rules}")
    out.append("")
    out.append("1 Totals (pF; coupling counted once per pair)")
    out.append(f"{'extraction':<10} {'ground':>9} {'coupling':>9} {'pairs':>8}")
    for name, spef in (("flow", flow), ("sign-off", signoff)):
        out.append(f"{name:<10} {spef['ground']:9.2f} {spef['coupling'] / 2:9.2f} {len(spef['pairs']):8d}")
    common = set(flow["pairs"]) & set(signoff["pairs"])
    small = [key for key in common if signoff["pairs"][key] <= 1e-4]
    out.append(f"pairs in both: {len(common)}; of them {len(small)} at 0.1 fF or less in sign-off's, "
               f"carrying {sum(flow['pairs'][k] for k in small):.2f} pF in the flow's "
               f"and {sum(signoff['pairs'][k] for k in small):.2f} pF in sign-off's")
    out.append("")
    out.append("2 Rules: same-layer table rows with a coupling term")
    out.append(f"{'metal':<6} {'at smallest spacing':>20} {'at wider spacings':>18}")
    for metal in sorted(rules):
        first_rows, first_cc, wide_rows, wide_cc = rules[metal]
        out.append(f"{metal:<6} {first_cc:>10d} of {first_rows:<7d} {wide_cc:>8d} of {wide_rows:<7d}")
    out.append("")
    out.append("3 Parallel runs: coupling per um of overlap, pairs on one layer at one separation")
    out.append(f"{'layer':<7} {'dir':>3} {'tracks':>6} {'pitch um':>8} {'pairs':>6} {'mean um':>8} "
               f"{'flow median':>11} {'sign-off median':>15} {'flow mean':>9} {'sign-off mean':>13}")
    groups = collections.defaultdict(list)
    for key, places in runs.items():
        if len(places) != 1:
            continue
        (layer, direction, separation), length = next(iter(places.items()))
        if length < 20:
            continue
        groups[(layer, direction, separation)].append((length, flow["pairs"].get(key, 0.0), signoff["pairs"].get(key, 0.0)))
    if not groups:
        fail("no parallel runs found")
    for layer, direction, separation in sorted(groups):
        rows = groups[(layer, direction, separation)]
        step = pitch[(layer, direction)]
        flow_per = [1000 * f / l for l, f, s in rows]
        sign_per = [1000 * s / l for l, f, s in rows]
        out.append(f"{layer:<7} {direction:>3} {separation:>6d} {step / scale:>8.2f} {len(rows):>6d} "
                   f"{statistics.mean(l for l, f, s in rows):>8.1f} "
                   f"{statistics.median(flow_per):>11.4f} {statistics.median(sign_per):>15.4f} "
                   f"{statistics.mean(flow_per):>9.4f} {statistics.mean(sign_per):>13.4f}")
    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
