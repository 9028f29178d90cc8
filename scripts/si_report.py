#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# si_report.py
# Summary of setup and hold at the crosstalk bound
# ------------------------------------------------------------------------------

"""Usage: si_report.py SI_BUILD SOURCE [FLOORS OUTLINE]

Reads the session tables that flow/si_timing.tcl wrote for both revisions,
both corners and the three modes, prints the worst slack nominal and at the
bound by path class, and the failing endpoints. Each check's worst slack at
the bound must be at or above its floor: 0, or with FLOORS (a table of
outline, revision, mode, corner, check and floor, as flow/si_flow_floors.tsv)
the floor listed there for OUTLINE, where one is. Exits 1 when a figure is
below its floor, 2 when a table, row, figure or floor is missing or unread.
"""

import sys
from pathlib import Path

REVISIONS = ["base", "flight"]
CORNERS = ["slow", "fast"]
MODES = ["func_115", "func_130", "shift"]
CHECKS = ["setup", "hold"]
SCENES = ["nominal", "bound"]
CLASSES = ["all", "update", "downlink_ready", "clock_gates", "sram_inputs",
           "sram_outputs", "sample_in", "downlink_out"]
OPTIONAL = ["step_selects"]
HEADER = ["class", "check", "scene", "wns", "tns", "failing", "endpoints"]
ENDPOINT_HEADER = ["class", "check", "endpoint", "bound", "nominal"]
LISTED = 12


class Unread(Exception):
    pass


FLOOR_HEADER = ["outline", "revision", "mode", "corner", "check", "floor"]


def read_floors(path, outline):
    """Floors of one outline by (revision, mode, corner, check); 0 where none"""
    if not path.is_file():
        raise Unread(f"missing floors {path}")
    lines = [line for line in path.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != FLOOR_HEADER:
        raise Unread(f"{path}: header is not {' '.join(FLOOR_HEADER)}")
    floors = {}
    outlines = set()
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != len(FLOOR_HEADER):
            raise Unread(f"{path}: unread line: {line}")
        name, revision, mode, corner, check, floor = words
        if (revision not in REVISIONS or (mode != "*" and mode not in MODES)
                or corner not in CORNERS or check not in CHECKS):
            raise Unread(f"{path}: unknown revision, mode, corner or check: {line}")
        try:
            value = float(floor)
        except ValueError:
            raise Unread(f"{path}: unread floor: {line}")
        outlines.add(name)
        if name != outline:
            continue
        for each in (MODES if mode == "*" else [mode]):
            key = (revision, each, corner, check)
            if key in floors:
                raise Unread(f"{path}: a second floor for {' '.join(key)}: {line}")
            floors[key] = value
    if outline not in outlines:
        raise Unread(f"{path}: no floor for outline {outline}")
    return floors


def read_table(path):
    if not path.is_file():
        raise Unread(f"missing table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unread(f"{path}: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(HEADER):
            raise Unread(f"{path}:{number}: unread line: {line}")
        name, check, scene, wns, tns, failing, endpoints = words
        if check not in CHECKS or scene not in SCENES or name not in CLASSES + OPTIONAL:
            raise Unread(f"{path}:{number}: unknown class, check or scene: {line}")
        try:
            figures = {
                "wns": None if wns == "none" else float(wns),
                "tns": float(tns),
                "failing": int(failing),
                "endpoints": int(endpoints),
            }
        except ValueError:
            raise Unread(f"{path}:{number}: unread figure: {line}")
        rows[(name, check, scene)] = figures
    for name in CLASSES:
        for check in CHECKS:
            for scene in SCENES:
                if (name, check, scene) not in rows:
                    raise Unread(f"{path}: no row for {name} {check} {scene}")
    for check in CHECKS:
        for scene in SCENES:
            if rows[("all", check, scene)]["wns"] is None:
                raise Unread(f"{path}: no path for all {check} {scene}")
    return rows


def read_endpoints(path):
    if not path.is_file():
        raise Unread(f"missing endpoint list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ENDPOINT_HEADER:
        raise Unread(f"{path}: header is not {' '.join(ENDPOINT_HEADER)}")
    found = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(ENDPOINT_HEADER):
            raise Unread(f"{path}:{number}: unread line: {line}")
        try:
            bound = float(words[3])
        except ValueError:
            raise Unread(f"{path}:{number}: unread slack: {line}")
        found.append((words[1], words[2], bound, words[4]))
    return found


def text(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    if len(sys.argv) not in (3, 5):
        print(__doc__)
        return 2
    build = Path(sys.argv[1])
    source = sys.argv[2]
    tables = {}
    endpoints = {}
    floors = {}
    try:
        if len(sys.argv) == 5:
            floors = read_floors(Path(sys.argv[3]), sys.argv[4])
        for revision in REVISIONS:
            for corner in CORNERS:
                for mode in MODES:
                    stem = build / revision / f"{corner}_{mode}"
                    tables[(revision, corner, mode)] = read_table(stem.with_suffix(".tsv"))
                    endpoints[(revision, corner, mode)] = read_endpoints(stem.with_suffix(".endpoints"))
    except Unread as error:
        print(f"SI-TIMING ERROR: {error}")
        return 2

    print(f"# Setup and hold at the crosstalk bound, {build}")
    print(f"# extraction: {source}; couplings x2 on late paths, x0 on early paths; times in ns")
    if len(sys.argv) == 5:
        print(f"# floors: {sys.argv[3]}, outline {sys.argv[4]}; 0 where none is listed")
    print()
    print("## Worst slack over all endpoints")
    print()
    print(f"{'revision':<8} {'mode':<9} {'corner':<6} {'check':<6} {'nominal':>8} {'bound':>8} {'cost':>7} {'tns':>9} {'failing':>7} {'floor':>7} verdict")
    misses = 0
    listed = 0
    for revision in REVISIONS:
        for mode in MODES:
            for corner in CORNERS:
                rows = tables[(revision, corner, mode)]
                for check in CHECKS:
                    nominal = rows[("all", check, "nominal")]
                    bound = rows[("all", check, "bound")]
                    cost = nominal["wns"] - bound["wns"]
                    floor = floors.get((revision, mode, corner, check), 0.0)
                    if bound["wns"] < floor:
                        misses += 1
                        verdict = "below floor"
                    elif bound["wns"] < 0:
                        listed += 1
                        verdict = "listed miss"
                    else:
                        verdict = "met"
                    print(f"{revision:<8} {mode:<9} {corner:<6} {check:<6} {nominal['wns']:+8.3f} {bound['wns']:+8.3f} "
                          f"{cost:7.3f} {bound['tns']:9.3f} {bound['failing']:7d} {floor:+7.3f} {verdict}")
    print()
    print("## Worst slack by path class, nominal / bound")
    print()
    names = CLASSES[1:] + OPTIONAL
    print(f"{'revision':<8} {'mode':<9} {'check':<6} {'corner':<6} " + " ".join(f"{name:>17}" for name in names))
    for revision in REVISIONS:
        for mode in MODES:
            for check in CHECKS:
                for corner in CORNERS:
                    rows = tables[(revision, corner, mode)]
                    cells = []
                    for name in names:
                        if (name, check, "bound") in rows:
                            cells.append(f"{text(rows[(name, check, 'nominal')]['wns'])}/{text(rows[(name, check, 'bound')]['wns'])}")
                        else:
                            cells.append("-")
                    print(f"{revision:<8} {mode:<9} {check:<6} {corner:<6} " + " ".join(f"{cell:>17}" for cell in cells))
    print()
    print("## Failing endpoints at the bound")
    print()
    for key in sorted(endpoints):
        found = sorted(endpoints[key], key=lambda entry: entry[2])
        if not found:
            continue
        revision, corner, mode = key
        print(f"{revision} {mode} {corner}: {len(found)} endpoints")
        for check, endpoint, bound, nominal in found[:LISTED]:
            print(f"  {check:<5} {bound:+.3f} (nominal {nominal}) {endpoint}")
        if len(found) > LISTED:
            print(f"  and {len(found) - LISTED} more")
    print()
    total = len(REVISIONS) * len(MODES) * len(CORNERS) * len(CHECKS)
    if misses:
        print(f"SI-TIMING MISS: {misses} of {total} checks below their floor at the bound")
        return 1
    if listed:
        print(f"SI-TIMING PASS: {total} checks at or above their floor at the bound, "
              f"{listed} of them below 0 within a listed miss")
    else:
        print(f"SI-TIMING PASS: {total} checks at or above 0 at the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
