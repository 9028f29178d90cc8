#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# coupling_variant.py
# The flow's extraction with part of its coupling moved to ground
# ------------------------------------------------------------------------------
#
# Writes a copy of the flow's nominal SPEF in which some coupling is counted as
# capacitance to ground instead, each net keeping its total capacitance and
# its resistance, so that the crosstalk bound can be timed on it:
#
#   far      the couplings of net pairs that sign-off's extraction holds at
#            0.1 fF or less (those across free tracks, see run B6) are
#            grounded; every other coupling is kept as it is
#   signoff  each net pair's coupling is scaled down to sign-off's value for
#            that pair, where the flow's is larger, and the rest grounded
#
# usage: coupling_variant.py far|signoff FLOW_SPEF SIGNOFF_SPEF OUT_SPEF
#
# Fails through coupling_compare.py's reader on a file it cannot read, and
# when the variant keeps no coupling.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coupling_compare as compare  # noqa: E402


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("far", "signoff"):
        compare.fail("usage: coupling_variant.py far|signoff FLOW_SPEF SIGNOFF_SPEF OUT_SPEF")
    mode, flow_path, signoff_path, out_path = sys.argv[1:]
    flow_pairs = compare.read_spef(flow_path)["pairs"]
    signoff_pairs = compare.read_spef(signoff_path)["pairs"]

    lines = open(flow_path).read().splitlines()
    names = {}
    pin_net = {}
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
                names[key] = compare.norm(value)
                continue
            if text == "":
                continue
            section = None
        if text.startswith("*D_NET"):
            current = text.split()[1]
            section = "net"
        elif text.startswith("*CONN"):
            section = "conn"
        elif text.startswith(("*CAP", "*RES", "*END")):
            section = None
        elif section == "conn" and text.startswith(("*I", "*P")):
            pin_net[text.split()[1]] = current

    def net_of(node):
        return pin_net.get(node, node.split(":")[0])

    kept = 0.0
    grounded = 0.0
    section = None
    index = 0
    with open(out_path, "w") as out:
        for line in lines:
            text = line.strip()
            if text.startswith("*D_NET"):
                current = text.split()[1]
                section = None
            elif text.startswith("*CAP"):
                section = "cap"
                index = 0
            elif text.startswith(("*RES", "*END", "*CONN", "*INDUC")):
                section = None
            elif section == "cap" and text:
                fields = text.split()
                if len(fields) == 3:
                    index += 1
                    out.write(f"{index} {fields[1]} {fields[2]}\n")
                    continue
                if len(fields) != 4:
                    compare.fail(f"{flow_path}: unread capacitance line: {text}")
                first, second = net_of(fields[1]), net_of(fields[2])
                own, other = (fields[1], second) if first == current else (fields[2], first)
                key = tuple(sorted((names.get(current, current), names.get(other, other))))
                value = float(fields[3])
                reference = signoff_pairs.get(key, 0.0)
                if mode == "far":
                    keep = value if reference > 1e-4 else 0.0
                else:
                    total = flow_pairs.get(key, 0.0)
                    keep = value * min(1.0, reference / total) if total > 0 else 0.0
                ground = value - keep
                kept += keep
                grounded += ground
                if keep > 0:
                    index += 1
                    out.write(f"{index} {fields[1]} {fields[2]} {keep:.6g}\n")
                if ground > 0:
                    index += 1
                    out.write(f"{index} {own} {ground:.6g}\n")
                continue
            out.write(line + "\n")
    if kept == 0.0:
        compare.fail(f"variant {mode} keeps no coupling")
    print(f"coupling_variant: {mode}: {kept / 2:.2f} pF of coupling kept, {grounded / 2:.2f} pF grounded "
          f"(each pair counted once), {out_path}")


if __name__ == "__main__":
    main()
