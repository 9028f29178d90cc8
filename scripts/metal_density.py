#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_density.py
# Drawn density of each fill layer over the block
# ------------------------------------------------------------------------------
"""Usage: metal_density.py GDS TOP"""

import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# GDS layer, datatypes that add to it and datatypes that cut it, as the kit's
# density deck forms each layer
LAYERS = [
    ("Activ",     1,   (0, 20, 22), ()),
    ("GatPoly",   5,   (0, 22),     ()),
    ("Metal1",    8,   (0, 22),     (24,)),
    ("Metal2",    10,  (0, 22),     (24,)),
    ("Metal3",    30,  (0, 22),     (24,)),
    ("Metal4",    50,  (0, 22),     (24,)),
    ("Metal5",    67,  (0, 22),     (24,)),
    ("TopMetal1", 126, (0, 22),     (24,)),
    ("TopMetal2", 134, (0, 22),     (24,)),
]

# Layers that the block must draw on, so that a wrong or truncated GDS fails
# here instead of reading as free area
EXPECTED = {"Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

MACRO = re.compile(r"^RM_IHPSG13_")

# Window of the kit's local density rules and its step
WINDOW_UM = 800.0
STEP_UM = 400.0

# Metal plates wider than this each way need slits
PLATE_UM = 35.0


def fail(message):
    sys.exit(f"metal_density: {message}")


def layer_region(layout, top, store, number, added, cut):
    """Merged shapes of one layer below the top cell, kept in hierarchy"""
    def part(datatype):
        index = layout.find_layer(number, datatype)
        return None if index is None else db.Region(top.begin_shapes_rec(index), store)

    parts = [region for region in map(part, added) if region is not None]
    if not parts:
        return db.Region()
    region = parts[0]
    for other in parts[1:]:
        region += other
    for datatype in cut:
        other = part(datatype)
        if other is not None:
            region -= other
    region.merge()
    return region


def windows(outline, window, step):
    """Window grid from the south-west corner, with a last row and column flush to the edges"""
    def origins(low, high):
        if high - low <= window:
            return [low]
        found = []
        position = low
        while position + window <= high:
            found.append(position)
            position += step
        if found[-1] + window < high:
            found.append(high - window)
        return found

    boxes = []
    for x in origins(outline.left, outline.right):
        for y in origins(outline.bottom, outline.top):
            boxes.append(db.Box(x, y, min(x + window, outline.right), min(y + window, outline.top)))
    return boxes


def main():
    if len(sys.argv) != 3:
        fail(__doc__)
    path, top_name = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        fail(f"no file {path}")

    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    dbu = layout.dbu

    # Hierarchical shapes, so that the SRAM arrays are merged once per cell
    store = db.DeepShapeStore()
    store.threads = 4

    # ------------------------------------------------------------------------------
    # Outline and SRAM footprints
    # ------------------------------------------------------------------------------

    outline = top.bbox()
    if outline.empty() or outline.area() == 0:
        fail(f"cell {top_name} is empty")
    outline_area = outline.area() * dbu * dbu

    footprints = db.Region()
    macros = 0
    for instance in top.each_inst():
        if MACRO.match(instance.cell.name):
            footprints.insert(instance.bbox())
            macros += 1
    if macros == 0:
        fail(f"no SRAM instance in {top_name}")
    footprints.merge()
    footprints &= db.Region(outline)
    macro_area = footprints.area() * dbu * dbu
    outside_area = (db.Region(outline) - footprints).area() * dbu * dbu

    print(f"gds      {path}")
    print(f"outline  {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um, {outline_area:,.0f} um2")
    print(f"macros   {macros}, {macro_area:,.0f} um2 ({100.0 * macro_area / outline_area:.1f}% of the outline)")
    print()

    # ------------------------------------------------------------------------------
    # Density by layer
    # ------------------------------------------------------------------------------

    window = int(round(WINDOW_UM / dbu))
    step = int(round(STEP_UM / dbu))
    boxes = windows(outline, window, step)

    plate = int(round(PLATE_UM / 2 / dbu))

    print(f"{'layer':<10} {'drawn um2':>12} {'outline %':>10} {'macros %':>9} {'outside %':>10} "
          f"{'free um2':>12} {'window min %':>13} {'window max %':>13} {'plates':>7}")
    missing = []
    for name, number, added, cut in LAYERS:
        region = layer_region(layout, top, store, number, added, cut) & db.Region(outline)
        drawn = region.area() * dbu * dbu
        if drawn == 0 and name in EXPECTED:
            missing.append(name)
        in_macros = (region & footprints).area() * dbu * dbu
        outside = drawn - in_macros

        flat = region.dup()
        flat.flatten()
        shares = []
        for box in boxes:
            pixel = flat.rasterize(box.p1, db.Vector(box.width(), box.height()), 1, 1)
            shares.append(100.0 * pixel[0][0] / box.area())

        plates = "-"
        if "Metal" in name:
            plates = str(region.sized(-plate).sized(plate).count())

        print(f"{name:<10} {drawn:>12,.0f} {100.0 * drawn / outline_area:>10.2f} "
              f"{100.0 * in_macros / macro_area:>9.2f} "
              f"{100.0 * outside / outside_area:>10.2f} {outline_area - drawn:>12,.0f} "
              f"{min(shares):>13.2f} {max(shares):>13.2f} {plates:>7}")

    print()
    print(f"windows  {len(boxes)} of up to {WINDOW_UM:.0f} x {WINDOW_UM:.0f} um at a step of {STEP_UM:.0f} um, from the outline's south-west corner")
    print(f"plates   metal areas that hold a square of {PLATE_UM:.0f} x {PLATE_UM:.0f} um")
    if missing:
        fail(f"no shapes on {', '.join(missing)}")


if __name__ == "__main__":
    main()
