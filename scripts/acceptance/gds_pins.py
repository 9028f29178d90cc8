# ------------------------------------------------------------------------------
# gds_pins.py
# Pin labels of the block's GDS, with layer and edge
# ------------------------------------------------------------------------------

import os
import subprocess
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layer names from the stream map
# ------------------------------------------------------------------------------

# A label layer is named "NAME layer/PIN"; the pin shapes under it lie on the
# layer's PIN,LEFPIN datatype.
script = "source flow/settings.tcl\nputs $layer_map\n"
layer_map = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.strip()

label_layers = {}
pin_layers = {}
with open(layer_map) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, kind, number, datatype = words
        if name == "NAME" and kind.endswith("/PIN"):
            label_layers[(int(number), int(datatype))] = kind.split("/")[0]
        elif kind == "PIN,LEFPIN":
            pin_layers[name] = (int(number), int(datatype))

if not label_layers:
    sys.exit("gds_pins: no label layers in the layer map")

# ------------------------------------------------------------------------------
# Labels and the pin shapes under them
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(os.environ["GDS"])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_pins: {len(tops)} top cells")
top = tops[0]
outline = top.bbox()
unit = layout.dbu

rows = []
faults = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    shapes = layout.layer(*pin_layers[layer])
    for text in top.shapes(index).each(db.Shapes.STexts):
        point = text.text_pos
        probe = db.Box(point, point)
        under = [shape for shape in top.shapes(shapes).each_overlapping(probe) if shape.is_box()]
        if not under:
            print(f"FAIL  label {text.text_string} on {layer} has no pin shape")
            faults += 1
            continue
        box = under[0].box
        gaps = {
            "west": box.left - outline.left,
            "east": outline.right - box.right,
            "south": box.bottom - outline.bottom,
            "north": outline.top - box.top,
        }
        edge = min(gaps, key=gaps.get)
        if gaps[edge] != 0:
            edge = "inside"
        if edge in ("west", "east"):
            position = (box.top + box.bottom) / 2 * unit
        else:
            position = (box.left + box.right) / 2 * unit
        rows.append((text.text_string, layer, edge, position))

with open(os.environ["GDS_PINS"], "w") as handle:
    handle.write("pin,layer,edge,position_um\n")
    for name, layer, edge, position in sorted(rows):
        handle.write(f"{name},{layer},{edge},{position:.3f}\n")

if faults or not rows:
    print(f"FAIL  gds: {faults} labels without a pin shape, {len(rows)} read")
    sys.exit(1)
print(f"PASS  gds: {len(rows)} pin labels in {top.name}, outline {outline.width() * unit:.2f} x {outline.height() * unit:.2f} um")
