#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# delivery_split.py
# Outcome of every reply of the bench runs
# ------------------------------------------------------------------------------
"""Usage: delivery_split.py LOG [LOG ...]

Each LOG is the output of one testbench run (workload or overlap) with
delivery_monitor.sv bound in."""

import os
import re
import sys

RUNS = ("workload", "overlap")

# Detector kinds of the testbench
OPEN, REPLY_B, TOO_SOON, NO_BUFFER = 0, 1, 2, 3
KINDS = ("window opened", "taken as reply B", "too soon", "no free buffer")

# Offsets at which the detector takes a fire as the window's reply B, and
# below which a strong reply B stops reply A (specification, section 4.2)
OFFSET_LOW = 8
OFFSET_HIGH = 64
QUIET_OFFSET = 40
RATIO = 5

ROWS = [
    ("sent",          "Sent"),
    ("own",           "Delivered in its own role"),
    ("other_role",    "Delivered in the other role"),
    ("failed_short",  "FAILED, short format (DF below 16)"),
    ("failed_17_18",  "FAILED, DF17 or DF18"),
    ("failed_long",   "FAILED, other long format"),
    ("dropped",       "Dropped, too soon or no free buffer"),
    ("opened_by_b",   f"Not detected, reply B opened the window (offset below {QUIET_OFFSET})"),
    ("both_missed",   "Not detected, nor the other reply of its pair"),
    ("below_ratio",   f"Not detected, reply B below {RATIO} times reply A"),
    ("above_ratio",   f"Not detected, reply B {RATIO} times reply A or more"),
    ("place_taken",   "Not detected, its place taken by a fire at no reply start"),
    ("other_miss",    "Not detected, other"),
]

REPLY_ONLY = {"opened_by_b": "A", "below_ratio": "B", "above_ratio": "B", "place_taken": "B"}

HEADER = re.compile(r"DELIVERY run (\S+) replies (\d+) fires (\d+)$")
REPLY = re.compile(r"DELIVERY reply (\d+) role ([01]) format (\d+) position (\d+) magnitude (\d+) "
                   r"detector (-1|[0-3]) as_a (\d+) as_b (\d+)$")
FIRE = re.compile(r"DELIVERY fire (\d+) position (\d+) kind ([0-3]) at_reply ([01])$")
END = "DELIVERY end"

TOTALS = {
    "model": (r"INFO {run}: windows (\d+) too_soon (\d+) no_buffer (\d+) clean (\d+) corrected (\d+) "
              r"failed (\d+) overflow (\d+) sent (\d+) signatures (\d+)$"),
    "reply_a": r"INFO {run}: reply A sent (\d+), detected (\d+), delivered (\d+)$",
    "reply_b": (r"INFO {run}: reply B sent (\d+), detected as B (\d+), delivered as B (\d+); "
                r"detected as A (\d+), delivered as A (\d+)$"),
    "stray": (r"INFO {run}: at no reply start: (\d+) windows opened, (\d+) taken as reply B; "
              r"too_soon (\d+) no_buffer (\d+)$"),
}
TOTALS_PREFIX = {
    "model": "INFO {run}: windows ",
    "reply_a": "INFO {run}: reply A sent ",
    "reply_b": "INFO {run}: reply B sent ",
    "stray": "INFO {run}: at no reply start",
}


def fail(message):
    print(f"delivery_split: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reading a log
# ------------------------------------------------------------------------------

def read_log(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    if sum(line == "BENCH PASS" for line in lines) != 1 or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{path}: the testbench did not print BENCH PASS once")

    headers = [HEADER.match(line) for line in lines if line.startswith("DELIVERY run ")]
    if len(headers) != 1 or headers[0] is None:
        fail(f"{path}: no single monitor header")
    run, reply_count, fire_count = headers[0].group(1), int(headers[0].group(2)), int(headers[0].group(3))
    if run not in RUNS:
        fail(f"{path}: run {run} is not one of {', '.join(RUNS)}")

    replies = []
    fires = []
    ended = 0
    for number, line in enumerate(lines, 1):
        if not line.startswith("DELIVERY"):
            continue
        if line == END:
            ended += 1
            continue
        if line.startswith("DELIVERY run "):
            continue
        reply = REPLY.match(line)
        fire = FIRE.match(line)
        if ended or not (reply or fire):
            fail(f"{path}:{number}: unparsed line: {line}")
        if reply:
            values = list(map(int, reply.groups()))
            if values[0] != len(replies):
                fail(f"{path}:{number}: reply {values[0]} out of order")
            replies.append(dict(zip(("index", "role", "format", "position", "magnitude", "detector", "as_a", "as_b"),
                                    values)))
        else:
            values = list(map(int, fire.groups()))
            if values[0] != len(fires):
                fail(f"{path}:{number}: fire {values[0]} out of order")
            fires.append(dict(zip(("index", "position", "kind", "at_reply"), values)))
    if ended != 1:
        fail(f"{path}: monitor listing not ended once")
    if len(replies) != reply_count or len(fires) != fire_count:
        fail(f"{path}: {len(replies)} replies and {len(fires)} fires listed, header gives {reply_count} and {fire_count}")
    if not replies:
        fail(f"{path}: no reply on air")
    for before, after in zip(replies, replies[1:]):
        if after["position"] <= before["position"]:
            fail(f"{path}: reply {after['index']} starts before reply {before['index']}")

    totals = {}
    for key, pattern in TOTALS.items():
        prefix = TOTALS_PREFIX[key].format(run=run)
        found = [line for line in lines if line.startswith(prefix)]
        if len(found) != 1:
            fail(f"{path}: {len(found)} lines begin with '{prefix}', expected 1")
        match = re.match(pattern.format(run=re.escape(run)), found[0])
        if match is None:
            fail(f"{path}: unparsed line: {found[0]}")
        totals[key] = tuple(map(int, match.groups()))

    return run, replies, fires, totals


# ------------------------------------------------------------------------------
# Checks against the testbench's own totals
# ------------------------------------------------------------------------------

def delivered(reply):
    return reply["as_a"] > 0 or reply["as_b"] > 0


def check_totals(path, run, replies, fires, totals):
    role_a = [r for r in replies if r["role"] == 0]
    role_b = [r for r in replies if r["role"] == 1]
    stray = [f for f in fires if not f["at_reply"]]
    windows, _, _, clean, corrected, failed, overflow, sent, _ = totals["model"]

    counted = {
        "reply_a": (len(role_a),
                    sum(r["detector"] == OPEN for r in role_a),
                    sum(r["as_a"] > 0 for r in role_a)),
        "reply_b": (len(role_b),
                    sum(r["detector"] == REPLY_B for r in role_b),
                    sum(r["as_b"] > 0 for r in role_b),
                    sum(r["detector"] == OPEN for r in role_b),
                    sum(r["as_a"] > 0 for r in role_b)),
        "stray": (sum(f["kind"] == OPEN for f in stray),
                  sum(f["kind"] == REPLY_B for f in stray),
                  sum(f["kind"] == TOO_SOON for f in fires),
                  sum(f["kind"] == NO_BUFFER for f in fires)),
    }
    for key, values in counted.items():
        if values != totals[key]:
            fail(f"{path}: monitor counts {values} differ from the testbench's {key} totals {totals[key]}")

    # Every message that left is a reply on air, and every detected reply
    # that did not leave was FAILED, which holds only without overflow
    if overflow:
        fail(f"{path}: {overflow} words lost to overflow, so FAILED replies cannot be told apart")
    fired = [r for r in replies if r["detector"] in (OPEN, REPLY_B)]
    lost = sum(not delivered(r) for r in fired) + sum(f["kind"] in (OPEN, REPLY_B) for f in stray)
    checks = [
        ("windows", sum(f["kind"] == OPEN for f in fires), windows),
        ("words sent", sum(delivered(r) for r in replies), sent),
        ("clean and corrected", sum(delivered(r) for r in replies), clean + corrected),
        ("failed", lost, failed),
    ]
    for name, mine, theirs in checks:
        if mine != theirs:
            fail(f"{path}: {name} {mine} from the monitor, {theirs} from the testbench")
    return checks


# ------------------------------------------------------------------------------
# Outcome of each reply
# ------------------------------------------------------------------------------

def partner_of(replies, index):
    reply = replies[index]
    if reply["role"] == 0:
        following = replies[index + 1] if index + 1 < len(replies) else None
        return following if following and following["role"] == 1 else None
    if index == 0 or replies[index - 1]["role"] != 0:
        return None
    return replies[index - 1]


def ratio_bounds(reply_a, reply_b):
    """Bounds of B over A as drawn: each part of a magnitude is cut by less than 1"""
    if reply_a["magnitude"] == 0:
        return None
    return reply_b["magnitude"] / (reply_a["magnitude"] + 1), (reply_b["magnitude"] + 1) / reply_a["magnitude"]


def outcome(path, replies, fires, index):
    reply = replies[index]
    role = "A" if reply["role"] == 0 else "B"
    own = reply["as_a"] if role == "A" else reply["as_b"]
    if own:
        return "own"
    if delivered(reply):
        return "other_role"
    if reply["detector"] in (OPEN, REPLY_B):
        if reply["format"] < 16:
            return "failed_short"
        return "failed_17_18" if reply["format"] in (17, 18) else "failed_long"
    if reply["detector"] in (TOO_SOON, NO_BUFFER):
        return "dropped"

    partner = partner_of(replies, index)
    if partner is None:
        return "other_miss"
    if partner["detector"] < 0:
        return "both_missed"
    if role == "A":
        offset = partner["position"] - reply["position"]
        return "opened_by_b" if partner["detector"] == OPEN and offset < QUIET_OFFSET else "other_miss"

    offset = reply["position"] - partner["position"]
    if partner["detector"] != OPEN or not OFFSET_LOW <= offset <= OFFSET_HIGH:
        return "other_miss"
    opened = [f for f in fires if f["kind"] == OPEN and abs(f["position"] - partner["position"]) <= 1]
    for start in opened:
        for fire in fires:
            distance = fire["position"] - start["position"]
            if fire["kind"] == REPLY_B and not fire["at_reply"] and OFFSET_LOW <= distance <= OFFSET_HIGH:
                return "place_taken"
    bounds = ratio_bounds(partner, reply)
    if bounds is None:
        fail(f"{path}: reply {partner['index']} has no magnitude")
    if bounds[1] < RATIO:
        return "below_ratio"
    if bounds[0] >= RATIO:
        return "above_ratio"
    fail(f"{path}: reply {reply['index']} is between {bounds[0]:.2f} and {bounds[1]:.2f} times its reply A, "
         f"too close to {RATIO} to place")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def nearest(replies, position):
    before = [r for r in replies if r["position"] <= position]
    after = [r for r in replies if r["position"] > position]
    return before[-1:] + after[:1]


def neighbour(reply, fire):
    distance = fire["position"] - reply["position"]
    where = f"{distance} samples after" if distance >= 0 else f"{-distance} samples before"
    role = "A" if reply["role"] == 0 else "B"
    return (f"{where} reply {reply['index']} ({role}, DF{reply['format']}, magnitude {reply['magnitude']}, "
            f"detector {reply['detector']})")


def main():
    paths = sys.argv[1:]
    if not paths:
        fail(__doc__)

    columns = []
    strays = []
    notes = []
    checked = []
    for path in paths:
        run, replies, fires, totals = read_log(path)
        if any(run == column[0] for column in columns):
            fail(f"{path}: run {run} given twice")
        checks = check_totals(path, run, replies, fires, totals)
        checked.append((run, checks))

        for role_number, role in ((0, "A"), (1, "B")):
            counts = {key: 0 for key, _ in ROWS}
            for index, reply in enumerate(replies):
                if reply["role"] == role_number:
                    counts["sent"] += 1
                    counts[outcome(path, replies, fires, index)] += 1
            columns.append((run, role, counts))

        stray = [f for f in fires if not f["at_reply"]]
        for fire in stray:
            notes.append(f"{run}: fire at {fire['position']} {KINDS[fire['kind']]}, " + ", ".join(
                neighbour(reply, fire) for reply in nearest(replies, fire["position"])))
        strays.append((run, sum(f["kind"] == OPEN for f in stray), sum(f["kind"] == REPLY_B for f in stray),
                       sum(f["kind"] == TOO_SOON for f in fires), sum(f["kind"] == NO_BUFFER for f in fires)))

    print("| Outcome | " + " | ".join(f"`{run}` reply {role}" for run, role, _ in columns) + " |")
    print("|---" * (len(columns) + 1) + "|")
    for key, label in ROWS:
        cells = []
        for _, role, counts in columns:
            cells.append("" if REPLY_ONLY.get(key, role) != role else str(counts[key]))
        print(f"| {label} | " + " | ".join(cells) + " |")
    print()

    print("| Fires at no reply start | " + " | ".join(f"`{run}`" for run, *_ in strays) + " |")
    print("|---" * (len(strays) + 1) + "|")
    for position, label in enumerate((kind[0].upper() + kind[1:] for kind in KINDS), 1):
        print(f"| {label} | " + " | ".join(str(stray[position]) for stray in strays) + " |")
    print()

    for note in notes:
        print(note)
    for run, checks in checked:
        print(f"{run}: monitor equals the testbench's totals; "
              + ", ".join(f"{name} {value}" for name, value, _ in checks))


if __name__ == "__main__":
    main()
