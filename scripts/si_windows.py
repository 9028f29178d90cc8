#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# si_windows.py
# Window-refined couplings in SPEF, and their table
# ------------------------------------------------------------------------------

import re
import sys

USAGE = """usage: si_windows.py rewrite CORNER_SPEF PAIRS OUT_SPEF
       si_windows.py table OUT RUN SETUP_STEM HOLD_STEM"""


def fail(message):
    sys.exit(f"si_windows: {message}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# Pair list
# ------------------------------------------------------------------------------

def read_pairs(path):
    pairs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no pair list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unread line: {line}")
        victim, aggressor, value = fields
        try:
            value = float(value)
        except ValueError:
            fail(f"{path}:{number}: unread coupling value: {line}")
        if (victim, aggressor) in pairs:
            fail(f"{path}:{number}: pair listed twice: {line}")
        pairs[(victim, aggressor)] = value
    if not pairs:
        fail(f"{path} lists no pair")
    return pairs


# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------

SECTION = re.compile(r"^\*(D_NET|CONN|CAP|RES|INDUC|END)\b")
INTERNAL = re.compile(r"^(\*\d+|[^:*]\S*):(\d+)$")


def read_structure(path):
    """Name map, net of every connection, C_UNIT in pF."""
    names = {}
    nets = {}
    owner = {}
    unit = None
    section = ""
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.rstrip("\n")
            if text.startswith("*C_UNIT"):
                fields = text.split()
                scales = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
                if len(fields) != 3 or fields[2].upper() not in scales:
                    fail(f"{path}:{number}: unread C_UNIT line: {text}")
                unit = float(fields[1]) * scales[fields[2].upper()]
                continue
            if text.startswith("*NAME_MAP"):
                section = "NAME_MAP"
                continue
            if text.startswith("*PORTS"):
                section = "PORTS"
                continue
            match = SECTION.match(text)
            if match:
                section = match.group(1)
                if section == "D_NET":
                    fields = text.split()
                    if len(fields) != 3:
                        fail(f"{path}:{number}: unread D_NET line: {text}")
                    net = fields[1]
                    name = plain(names.get(net, net))
                    if name in nets:
                        fail(f"{path}:{number}: net {name} described twice")
                    nets[name] = net
                continue
            if section == "NAME_MAP" and text:
                fields = text.split()
                if len(fields) != 2 or not fields[0].startswith("*"):
                    fail(f"{path}:{number}: unread name map line: {text}")
                names[fields[0]] = fields[1]
            elif section == "CONN" and text:
                fields = text.split()
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    fail(f"{path}:{number}: unread connection line: {text}")
                owner[fields[1]] = net
    if unit is None:
        fail(f"{path}: no C_UNIT line")
    if not nets:
        fail(f"{path}: no D_NET section")
    return nets, owner, unit


def node_net(node, owner, indices):
    if node in owner:
        return owner[node]
    match = INTERNAL.match(node)
    if match and match.group(1) in indices:
        return match.group(1)
    return None


def rewrite(spef_path, pairs_path, out_path):
    pairs = read_pairs(pairs_path)
    nets, owner, unit = read_structure(spef_path)
    indices = set(nets.values())
    for victim, aggressor in pairs:
        for name in (victim, aggressor):
            if name not in nets:
                fail(f"{pairs_path}: net {name} is not in {spef_path}")

    # Aggressors of each victim, by the file's net index
    aggressors = {}
    for victim, aggressor in pairs:
        aggressors.setdefault(nets[victim], {})[nets[aggressor]] = (victim, aggressor)
    grounded = {pair: 0.0 for pair in pairs}
    entries = 0
    couplings = 0

    section = ""
    net = None
    with open(spef_path) as spef, open(out_path, "w") as out:
        for number, line in enumerate(spef, 1):
            text = line.rstrip("\n")
            match = SECTION.match(text)
            if match:
                section = match.group(1)
                if section == "D_NET":
                    net = text.split()[1]
                out.write(line)
                continue
            if section != "CAP" or not text or text.startswith("//"):
                out.write(line)
                continue
            fields = text.split()
            if len(fields) == 3:
                out.write(line)
                continue
            if len(fields) != 4:
                fail(f"{spef_path}:{number}: unread capacitance line: {text}")
            couplings += 1
            if net not in aggressors:
                out.write(line)
                continue
            identifier, first, second, value = fields
            first_net = node_net(first, owner, indices)
            second_net = node_net(second, owner, indices)
            if first_net == net:
                local, other = first, second_net
            elif second_net == net:
                local, other = second, first_net
            else:
                fail(f"{spef_path}:{number}: coupling with no node on its own net: {text}")
            if other not in aggressors[net]:
                out.write(line)
                continue
            try:
                capacitance = float(value)
            except ValueError:
                fail(f"{spef_path}:{number}: unread capacitance value: {text}")
            out.write(f"{identifier} {local} {value}\n")
            grounded[aggressors[net][other]] += capacitance * unit * 1e3
            entries += 1

    if couplings == 0:
        fail(f"{spef_path} holds no coupling capacitance")
    for pair, listed in pairs.items():
        found = grounded[pair]
        if found == 0.0:
            fail(f"no coupling of {pair[0]} to {pair[1]} in {spef_path}")
        if abs(found - listed) > 1e-3 + 1e-3 * listed:
            fail(f"{pair[0]} to {pair[1]}: {found:.4f} fF in the file, {listed:.4f} fF listed")
    total = sum(grounded.values())
    print(f"si_windows: {out_path}: {len(pairs)} pairs, {entries} of {couplings} coupling entries "
          f"made grounded on the victim's side, {total:.2f} fF")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def read_tsv(path, columns):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no result {path}: {error}")
    comments = [line for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != columns:
        fail(f"{path}: header is not {' '.join(columns)}")
    for row in rows[1:]:
        if len(row) != len(columns):
            fail(f"{path}: unread line: {' '.join(row)}")
    return comments, [dict(zip(columns, row)) for row in rows[1:]]


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} is not a number: {row[key]}")


def check_table(stem, check):
    path_columns = ["endpoint", "bound", "nominal", "victims", "once_fF", "kept_fF", "pins"]
    coupling_columns = ["endpoint", "victim", "victim_start", "victim_end", "aggressor",
                        "aggressor_start", "aggressor_end", "coupling", "path_reason", "decision"]
    timing_columns = ["endpoint", "windowed", "rewritten_nominal", "same_path", "outside"]
    comments, paths = read_tsv(f"{stem}.paths.tsv", path_columns)
    _, couplings = read_tsv(f"{stem}.couplings.tsv", coupling_columns)
    _, timing = read_tsv(f"{stem}.windowed.tsv", timing_columns)
    if not paths:
        fail(f"{stem}.paths.tsv lists no endpoint")
    windowed = {row["endpoint"]: row for row in timing}
    if set(windowed) != {row["endpoint"] for row in paths} or len(timing) != len(paths):
        fail(f"{stem}.windowed.tsv does not time exactly the endpoints of {stem}.paths.tsv")

    lines = [f"## {check}: {comments[0].split(' on ', 1)[1]}", ""]
    lines.append(f"{'endpoint':<56} {'nominal':>8} {'bound':>8} {'windowed':>8} {'victims':>7} "
                 f"{'once fF':>8} {'kept fF':>8} {'path':>5} {'outside':>7}")
    worst = None
    passing = 0
    for row in paths:
        endpoint = row["endpoint"]
        timed = windowed[endpoint]
        slack = number(timed, "windowed", f"{stem}.windowed.tsv")
        worst = slack if worst is None else min(worst, slack)
        passing += slack >= 0
        path = "same" if timed["same_path"] == "yes" else "other"
        lines.append(f"{endpoint:<56} {number(row, 'nominal', stem):>+8.3f} {number(row, 'bound', stem):>+8.3f} "
                     f"{slack:>+8.3f} {row['victims']:>7} {number(row, 'once_fF', stem):>8.2f} "
                     f"{number(row, 'kept_fF', stem):>8.2f} {path:>5} {timed['outside']:>7}")
    lines.append("")
    lines.append(f"endpoints {len(paths)}, at or above 0 at the windowed bound {passing}, "
                 f"worst windowed slack {worst:+.3f} ns")

    reasons = {}
    for row in couplings:
        value = number(row, "coupling", f"{stem}.couplings.tsv")
        reasons[row["decision"]] = reasons.get(row["decision"], 0.0) + value
    lines.append("couplings on the paths by decision, fF summed over paths: " +
                 ", ".join(f"{name} {value:.2f}" for name, value in sorted(reasons.items())))

    # The largest coupling on the worst path that keeps the factor by overlap
    first = paths[0]["endpoint"]
    kept = [row for row in couplings if row["endpoint"] == first and row["path_reason"] == "overlap"]
    if not kept:
        fail(f"{stem}: no overlapping coupling on the path to {first}")
    example = max(kept, key=lambda row: float(row["coupling"]))
    lines.append(f"kept by overlap, largest on the path to {first}: victim {example['victim']} "
                 f"window {example['victim_start']} to {example['victim_end']} ns, aggressor "
                 f"{example['aggressor']} window {example['aggressor_start']} to "
                 f"{example['aggressor_end']} ns, {float(example['coupling']):.2f} fF")
    once = [row for row in couplings if row["endpoint"] == first and row["decision"] == "once"]
    if once:
        example = max(once, key=lambda row: float(row["coupling"]))
        lines.append(f"counted once, largest on the path to {first}: victim {example['victim']} "
                     f"window {example['victim_start']} to {example['victim_end']} ns, aggressor "
                     f"{example['aggressor']} window {example['aggressor_start']} to "
                     f"{example['aggressor_end']} ns, {float(example['coupling']):.2f} fF")
    return lines


def table(out_path, run, setup_stem, hold_stem):
    lines = [f"# Generated by scripts/si_windows.py (make si-windows) from flow/si_windows.tcl's results "
             f"on build/flow/finish.odb and build/flow/final/orr.spef; run {run}",
             "# Crosstalk bound refined by switching windows, 130 MHz; times in ns, couplings in fF",
             "# windowed: couplings whose windows are apart counted once on the victim, others x2 late, x0 early",
             "# path: the windowed bound's worst path to the endpoint passes the same pins as the bound's (same) or not;",
             "# outside: victims counted once whose arrival on that path lies outside every window they were judged in",
             ""]
    lines += check_table(setup_stem, "setup, slow corner")
    lines.append("")
    lines += check_table(hold_stem, "hold, fast corner")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "rewrite":
        rewrite(*arguments[1:])
    elif len(arguments) == 5 and arguments[0] == "table":
        table(*arguments[1:])
    else:
        fail(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
