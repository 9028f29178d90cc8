#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# em_check.py
# DC current density of the supply grid's wires and vias
# ------------------------------------------------------------------------------
"""Usage: em_check.py --def DEF --lef LEF [--lef LEF ...]
                   --current NET=CSV [--current NET=CSV ...]
                   [--signoff-report REPORT_JSON] [--edge-um 100] --report TXT"""

import argparse
import csv
import hashlib
import json
import math
import os
import sys
from collections import defaultdict

# Coordinates in the drop analysis's file carry four decimals of a micron
TOLERANCE_UM = 0.0006

# Side of the look-up squares
BIN_UM = 20.0

# How far the drop analysis may move a via's nodes when it merges close nodes
MERGE_UM = 10.0

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF: layers, limits, vias and supply pins of the cells
# ------------------------------------------------------------------------------

# Lines that open or close a block carry no semicolon
LEF_HEADERS = {"LAYER", "MACRO", "PIN", "VIA", "VIARULE", "SITE", "END", "PORT", "OBS", "UNITS",
               "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


def lef_statements(path):
    """Yields the tokens of each statement, with comments removed."""
    if not os.path.isfile(path):
        raise CheckError(f"missing LEF {path}")
    tokens = []
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not tokens and ";" not in words and words[0] in LEF_HEADERS:
                yield words
                continue
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    if tokens:
        raise CheckError(f"{path}: the last statement has no semicolon")


class Technology:
    def __init__(self):
        self.layers = []          # metal and cut layers, bottom up
        self.kind = {}            # layer -> ROUTING or CUT
        self.limit = {}           # layer -> mA per um of width, or mA per cut
        self.vias = {}            # via name -> (cut layer, cut rectangles)
        self.macros = {}          # cell -> Macro

    def cut_between(self, lower, upper):
        try:
            low, high = self.layers.index(lower), self.layers.index(upper)
        except ValueError:
            return None
        if high != low + 2 or self.kind.get(self.layers[low + 1]) != "CUT":
            return None
        return self.layers[low + 1]


class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = 0.0
        self.height = 0.0
        self.pins = defaultdict(list)   # pin -> [(layer, x0, y0, x1, y1)]


def read_lef(path, tech):
    layer = None
    via = None
    macro = None
    pin = None
    pin_layer = None
    in_port = False
    skip = None
    for tokens in lef_statements(path):
        if not tokens:
            continue
        head = tokens[0]

        # Blocks that hold nothing the check needs
        if skip is not None:
            if tokens == ["END", skip]:
                skip = None
            continue
        if layer is None and via is None and macro is None and head in (
                "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            skip = tokens[1] if head in ("VIARULE", "SITE", "NONDEFAULTRULE") else head
            continue

        # Technology layers
        if macro is None and via is None and layer is None and head == "LAYER" and len(tokens) == 2:
            layer = tokens[1]
            continue
        if layer is not None:
            if head == "END" and tokens[1:] == [layer]:
                layer = None
            elif head == "TYPE" and tokens[1] in ("ROUTING", "CUT"):
                tech.kind[layer] = tokens[1]
                if layer not in tech.layers:
                    tech.layers.append(layer)
            elif head == "DCCURRENTDENSITY":
                if len(tokens) != 3 or tokens[1] != "AVERAGE":
                    raise CheckError(f"{path}: DCCURRENTDENSITY of {layer} is not one AVERAGE value")
                tech.limit[layer] = float(tokens[2])
            continue

        # Fixed vias
        if macro is None and head == "VIA" and via is None and len(tokens) >= 2:
            via = tokens[1]
            tech.vias[via] = (None, [])
            via_layer = None
            continue
        if via is not None:
            if head == "END" and tokens[1:] == [via]:
                via = None
            elif head == "LAYER":
                via_layer = tokens[1]
            elif head == "RECT" and tech.kind.get(via_layer) == "CUT":
                box = [float(value) for value in tokens[1:5]]
                tech.vias[via] = (via_layer, tech.vias[via][1] + [box])
            continue

        # Cells and macros
        if head == "MACRO":
            macro = Macro(tokens[1])
            tech.macros[macro.name] = macro
            continue
        if macro is not None:
            if head == "END" and tokens[1:] == [macro.name]:
                macro = None
            elif head == "CLASS" and pin is None:
                macro.block = tokens[1] in ("BLOCK", "RING", "PAD")
            elif head == "SIZE":
                macro.width, macro.height = float(tokens[1]), float(tokens[3])
            elif head == "ORIGIN" and (float(tokens[1]) != 0.0 or float(tokens[2]) != 0.0):
                raise CheckError(f"{path}: {macro.name} has an origin other than 0 0")
            elif head == "PIN":
                pin = tokens[1]
            elif pin is not None and head == "END" and tokens[1:] == [pin]:
                pin = None
            elif pin is not None and head == "PORT":
                in_port = True
            elif in_port and head == "END":
                in_port = False
            elif in_port and head == "LAYER":
                pin_layer = tokens[1]
            elif in_port and head == "RECT":
                values = [float(value) for value in tokens[1:] if value not in ("MASK",)]
                x0, y0, x1, y1 = values[-4:]
                macro.pins[pin].append((pin_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif in_port and head in ("POLYGON", "VIA"):
                macro.pins[pin].append(("unsupported", head, 0, 0, 0))


# ------------------------------------------------------------------------------
# DEF: rows, vias, components and the supply nets' special wiring
# ------------------------------------------------------------------------------

def def_statements(path, sections):
    """Yields (section, tokens) for the statements of the named sections."""
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    section = None
    tokens = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] in ("UNITS", "DIEAREA", "ROW"):
                    if words[0] in sections:
                        yield words[0], [word for word in words if word != ";"]
                    continue
                if words[0] in sections:
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            for token in stripped.split():
                if token == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(token)


def via_from_rule(name, tokens, units):
    """Cut layer and cut rectangles of a DEF via made from a via rule."""
    fields = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "+":
            key = tokens[index + 1]
            values = []
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "VIARULE" not in fields:
        if "RECT" in fields or "POLYGON" in fields:
            raise CheckError(f"DEF via {name} is drawn by rectangles, which this check does not read")
        raise CheckError(f"DEF via {name} has no via rule")
    if "PATTERN" in fields:
        raise CheckError(f"DEF via {name} has a cut pattern, which this check does not read")
    cut_layer = fields["LAYERS"][1]
    cut_x, cut_y = (int(value) / units for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) / units for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) / units for value in fields.get("ORIGIN", ["0", "0"]))
    total_x = columns * cut_x + (columns - 1) * space_x
    total_y = rows * cut_y + (rows - 1) * space_y
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x0 = origin_x - total_x / 2 + column * (cut_x + space_x)
            y0 = origin_y - total_y / 2 + row * (cut_y + space_y)
            cuts.append([x0, y0, x0 + cut_x, y0 + cut_y])
    return cut_layer, cuts


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.rows = []            # (x0, y0, x1, y1)
        self.vias = {}            # name -> (cut layer, cut rectangles)
        self.components = []      # (name, cell, x, y, orientation)
        self.net_pins = defaultdict(set)     # net -> pin names joined by "( * PIN )"
        self.net_instance_pins = defaultdict(set)   # net -> (instance, pin)
        self.wires = defaultdict(list)        # net -> [(layer, x0, y0, x1, y1, shape)]
        self.via_points = defaultdict(list)   # net -> [(via, x, y)]

    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no rows, so the core edge is unknown")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def read_def(path, nets, tech):
    layout = Layout()
    for section, tokens in def_statements(path, ("UNITS", "ROW", "VIAS", "COMPONENTS", "SPECIALNETS")):
        if section == "UNITS":
            layout.units = float(tokens[3])
        elif section == "ROW":
            site = tokens[2]
            x, y = int(tokens[3]), int(tokens[4])
            count_x = int(tokens[7]) if len(tokens) > 7 and tokens[6] == "DO" else 1
            step_x = int(tokens[11]) if len(tokens) > 11 and tokens[10] == "STEP" else 0
            layout.rows.append((x, y, x + count_x * step_x, y, site))
        elif section == "VIAS" and tokens and tokens[0] == "-":
            layout.vias[tokens[1]] = via_from_rule(tokens[1], tokens[2:], layout.units)
        elif section == "COMPONENTS" and tokens and tokens[0] == "-":
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    layout.components.append((tokens[1], tokens[2], x / layout.units, y / layout.units,
                                              tokens[index + 5]))
                    break
        elif section == "SPECIALNETS" and tokens and tokens[0] == "-" and tokens[1] in nets:
            read_special_net(tokens, layout)
    if not layout.rows:
        raise CheckError(f"{path}: no ROW statements")

    # Row tops from the core site's height
    height = None
    for macro in tech.macros.values():
        if not macro.block and macro.height > 0:
            height = macro.height if height is None else min(height, macro.height)
    if height is None:
        raise CheckError("no standard cell in the LEF files gives the row height")
    units = layout.units
    layout.rows = [(x0 / units, y0 / units, x1 / units, y0 / units + height) for x0, y0, x1, _, _ in layout.rows]
    for net in nets:
        if not layout.wires[net] and not layout.via_points[net]:
            raise CheckError(f"{path}: no special wiring on net {net}")
    return layout


def read_special_net(tokens, layout):
    net = tokens[1]
    units = layout.units
    index = 2

    # Connections before the first option
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance == "*":
                layout.net_pins[net].add(pin)
            elif instance != "PIN":
                layout.net_instance_pins[net].add((instance, pin))
            index += 4
        else:
            index += 1

    # Routed paths: layer, width, options, points and vias
    layer = None
    width = 0
    shape = ""
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            if tokens[index - 1] == "+" or token == "NEW":
                layer, width = tokens[index + 1], int(tokens[index + 2])
                shape = ""
                last = None
                index += 3
                continue
        if token == "+" and index + 1 < len(tokens):
            option = tokens[index + 1]
            if option == "SHAPE":
                shape = tokens[index + 2]
                index += 3
                continue
            if option in ("MASK", "STYLE"):
                index += 3
                continue
            if option in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
                continue
            if option in ("ROUTED", "FIXED", "COVER"):
                index += 1
                continue
            if option in ("RECT", "POLYGON", "VIA"):
                raise CheckError(f"special net {net}: + {option} shapes are not read by this check")
            raise CheckError(f"special net {net}: unknown option + {option}")
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise CheckError(f"special net {net}: a point with an extension, which this check does not read")
            if last is not None and width > 0:
                half = width / 2
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                if y0 == y1:
                    box = (x0, y0 - half, x1, y1 + half)
                elif x0 == x1:
                    box = (x0 - half, y0, x1 + half, y1)
                else:
                    raise CheckError(f"special net {net}: a diagonal wire on {layer}")
                layout.wires[net].append((layer,) + tuple(value / units for value in box) + (shape,))
            last = (x, y)
            index = close + 1
            continue
        if last is not None and token not in ("+", "NEW"):
            if token == "DO":
                raise CheckError(f"special net {net}: via arrays (DO ... BY) are not read by this check")
            layout.via_points[net].append((token, last[0] / units, last[1] / units))
            index += 1
            continue
        index += 1


# ------------------------------------------------------------------------------
# Shapes of one net, binned for look-up
# ------------------------------------------------------------------------------

class Bins:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, key, box, item):
        for bx in range(int(math.floor(box[0] / BIN_UM)), int(math.floor(box[2] / BIN_UM)) + 1):
            for by in range(int(math.floor(box[1] / BIN_UM)), int(math.floor(box[3] / BIN_UM)) + 1):
                self.bins[key, bx, by].append((box, item))

    def at(self, key, x, y):
        for box, item in self.bins.get((key, int(math.floor(x / BIN_UM)), int(math.floor(y / BIN_UM))), ()):
            if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM \
                    and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM:
                yield box, item

    def nearest(self, key, x, y, radius, centre):
        """Items within radius of a point, nearest first, by their centres."""
        found = set()
        for bx in range(int(math.floor((x - radius) / BIN_UM)), int(math.floor((x + radius) / BIN_UM)) + 1):
            for by in range(int(math.floor((y - radius) / BIN_UM)), int(math.floor((y + radius) / BIN_UM)) + 1):
                for _, item in self.bins.get((key, bx, by), ()):
                    distance = math.hypot(centre(item)[0] - x, centre(item)[1] - y)
                    if distance <= radius:
                        found.add((distance, item))
        return sorted(found)


def placed_box(box, x, y, orientation, width, height):
    x0, y0, x1, y1 = box
    if orientation == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orientation == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orientation == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orientation == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    raise CheckError(f"orientation {orientation} is not read by this check")


def via_cuts(tech, layout, name):
    if name in layout.vias:
        return layout.vias[name]
    if name in tech.vias:
        return tech.vias[name]
    raise CheckError(f"via {name} is defined in neither the DEF nor the LEF")


def net_shapes(tech, layout, net):
    """Wires, via cuts and via metal, cell pins and macro pins of one net."""
    wires = Bins()
    cuts = Bins()
    metal = Bins()
    pins = Bins()
    for layer, x0, y0, x1, y1, shape in layout.wires[net]:
        wires.add(layer, (x0, y0, x1, y1), shape)

    vias = []
    for number, (name, x, y) in enumerate(layout.via_points[net]):
        cut_layer, rectangles = via_cuts(tech, layout, name)
        if cut_layer is None or not rectangles:
            raise CheckError(f"via {name} has no cut")
        box = (x + min(r[0] for r in rectangles), y + min(r[1] for r in rectangles),
               x + max(r[2] for r in rectangles), y + max(r[3] for r in rectangles))
        vias.append({"name": name, "x": x, "y": y, "cut": cut_layer, "cuts": len(rectangles), "segments": 0})
        cuts.add(cut_layer, box, number)
        position = tech.layers.index(cut_layer)
        for layer in (tech.layers[position - 1], tech.layers[position + 1]):
            metal.add(layer, box, number)

    pin_names = layout.net_pins[net]
    instance_pins = layout.net_instance_pins[net]
    for name, cell, x, y, orientation in layout.components:
        macro = tech.macros.get(cell)
        if macro is None:
            raise CheckError(f"cell {cell} of {name} is in no LEF file")
        for pin, rectangles in macro.pins.items():
            if pin not in pin_names and (name, pin) not in instance_pins:
                continue
            for layer, *box in rectangles:
                if layer == "unsupported":
                    raise CheckError(f"supply pin {pin} of {cell} has {box[0]} geometry, which this check does not read")
                kind = "macro pin" if macro.block else "cell pin"
                pins.add(layer, placed_box(box, x, y, orientation, macro.width, macro.height), (kind, name))
    return wires, cuts, metal, pins, vias


# ------------------------------------------------------------------------------
# Current file
# ------------------------------------------------------------------------------

def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing current file {path}")
    rows = []
    bad = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise CheckError(f"{path}: header is {header}, not {CSV_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
                if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                    raise ValueError
                rows.append(values)
            except ValueError:
                bad.append((number, ",".join(row)))
    if not rows and not bad:
        raise CheckError(f"{path}: no segments")
    return rows, bad


def read_terminals(path):
    """Instance terminal nodes of the drop analysis, each a pin's virtual centre."""
    if not os.path.isfile(path):
        raise CheckError(f"missing voltage file {path}")
    terminals = {}
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise CheckError(f"{path}: header is {header}, not {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                terminals[row[2], round(float(row[3]), 4), round(float(row[4]), 4)] = row[0]
            except ValueError:
                raise CheckError(f"{path} line {number} is not read: {','.join(row)}")
    return terminals


# ------------------------------------------------------------------------------
# Segments against the layout
# ------------------------------------------------------------------------------

def cross_section(box, x0, y0, x1, y1):
    """Width of a shape across the current of a segment inside it."""
    across_y = box[3] - box[1]
    across_x = box[2] - box[0]
    if abs(y1 - y0) <= TOLERANCE_UM:
        return across_y
    if abs(x1 - x0) <= TOLERANCE_UM:
        return across_x
    return min(across_x, across_y)


def check_net(net, rows, terminals, blocks, tech, shapes, results):
    wires, cuts, metal, pins, vias = shapes
    unmapped = results["unmapped"]
    via_segments = []

    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amperes = row
        current_ma = abs(amperes) * 1000.0

        # Wire segment, or the link from an instance's terminal node to its pins
        if layer0 == layer1:
            if tech.kind.get(layer0) != "ROUTING":
                unmapped.append((net, row, "not a metal layer"))
                continue
            width = 0.0
            for box, _ in wires.at(layer0, x0, y0):
                if box[0] - TOLERANCE_UM <= x1 <= box[2] + TOLERANCE_UM \
                        and box[1] - TOLERANCE_UM <= y1 <= box[3] + TOLERANCE_UM:
                    width = max(width, cross_section(box, x0, y0, x1, y1))
            kind = "wire"
            if width == 0.0:
                instance = terminals.get((layer0, round(x0, 4), round(y0, 4))) \
                    or terminals.get((layer1, round(x1, 4), round(y1, 4)))
                if instance is not None:
                    kind = "macro pin" if instance in blocks else "cell pin"
                else:
                    kind, width = junction(layer0, (x0, y0), (x1, y1), wires, metal, pins)
            if kind is None:
                unmapped.append((net, row, "on no wire, via or supply pin of the net"))
                continue
            record(results, net, kind, layer0, current_ma, width, row, limit(tech, layer0, width))
            continue

        # Via segment
        cut_layer = tech.cut_between(layer0, layer1) or tech.cut_between(layer1, layer0)
        if cut_layer is None:
            unmapped.append((net, row, "layers are not adjacent metals"))
            continue

        # Node merging can move the ends of a via onto nearby nodes of their metals
        found = sorted((math.hypot(vias[number]["x"] - x, vias[number]["y"] - y), number)
                       for x, y in ((x0, y0), (x1, y1)) for _, number in cuts.at(cut_layer, x, y))
        if not found:
            found = cuts.nearest(cut_layer, (x0 + x1) / 2, (y0 + y1) / 2, MERGE_UM,
                                 lambda number: (vias[number]["x"], vias[number]["y"]))
            results["moved"] += 1 if found else 0
        if not found:
            unmapped.append((net, row, f"on no {cut_layer} via of the net within {MERGE_UM:.0f} um"))
            continue
        number = found[0][1]
        if not on_metal(layer0, x0, y0, wires, metal, pins) or not on_metal(layer1, x1, y1, wires, metal, pins):
            unmapped.append((net, row, f"{cut_layer} via end off the metal of the net"))
            continue
        vias[number]["segments"] += 1
        via_segments.append((number, current_ma, row))

    # Every via of the layout is in the analysis, or the currents are of another layout
    for via in vias:
        if via["segments"] == 0:
            results["unseen"].append((net, via))

    # A via drawn as one node carries all its cuts; one drawn node by cut, one cut each
    for number, current_ma, row in via_segments:
        via = vias[number]
        cuts_each = via["cuts"] / via["segments"]
        record(results, net, "via", via["cut"], current_ma, cuts_each, row, limit(tech, via["cut"], cuts_each))


def limit(tech, layer, size):
    if layer not in tech.limit:
        return None
    return tech.limit[layer] * size


def on_metal(layer, x, y, wires, metal, pins):
    return any(True for _ in wires.at(layer, x, y)) or any(True for _ in metal.at(layer, x, y)) \
        or any(True for _ in pins.at(layer, x, y))


def junction(layer, start, end, wires, metal, pins):
    """A segment inside one supply pin, or between a wire and a via's metal."""
    inside = [item[0] for box, item in pins.at(layer, *start)
              if box[0] - TOLERANCE_UM <= end[0] <= box[2] + TOLERANCE_UM
              and box[1] - TOLERANCE_UM <= end[1] <= box[3] + TOLERANCE_UM]
    if inside:
        return ("macro pin" if "macro pin" in inside else "cell pin"), 0.0
    widths = []
    kinds = set()
    for x, y in (start, end):
        wire = max((cross_section(box, *start, *end) for box, _ in wires.at(layer, x, y)), default=0.0)
        via = max((cross_section(box, *start, *end) for box, _ in metal.at(layer, x, y)), default=0.0)
        pin = [item[0] for _, item in pins.at(layer, x, y)]
        if wire or via:
            widths.append(max(wire, via))
        elif pin:
            kinds.add("macro pin" if "macro pin" in pin else "cell pin")
        else:
            return None, 0.0
    if "macro pin" in kinds:
        return "macro pin", 0.0
    if "cell pin" in kinds:
        return "cell pin", 0.0
    return "junction", min(widths)


def record(results, net, kind, layer, current_ma, size, row, limit_ma):
    if limit_ma is None:
        raise CheckError(f"no DCCURRENTDENSITY in the LEF for {layer}")
    if kind in ("macro pin", "cell pin"):
        worst = results["pins"].get(kind)
        if worst is None or current_ma > worst[0]:
            results["pins"][kind] = (current_ma, layer, net, row)
        results["pin_count"][kind] += 1
        return
    use = current_ma / limit_ma if limit_ma > 0 else math.inf
    entry = (use, current_ma, size, limit_ma, net, kind, row)
    results["count"][layer] += 1
    if layer not in results["worst"] or use > results["worst"][layer][0]:
        results["worst"][layer] = entry
    if use > 1.0:
        results["over"].append(entry)
    if max(row[1], row[4]) >= results["edge_x"]:
        if layer not in results["edge"] or use > results["edge"][layer][0]:
            results["edge"][layer] = entry


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def location(row):
    layer0, x0, y0, layer1, x1, y1, _ = row
    if layer0 == layer1:
        return f"({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f})"
    return f"({x0:.2f}, {y0:.2f}) {layer0}-{layer1}"


def table(lines, title, entries, tech, cut):
    lines.append(title)
    lines.append(f"  {'Layer':<10} {'Net':<4} {'Use %':>8} {'Current mA':>11} "
                 f"{'Cuts' if cut else 'Width um':>9} {'Limit mA':>9}  Location")
    for layer in tech.layers:
        if layer not in entries or (tech.kind[layer] == "CUT") != cut:
            continue
        use, current_ma, size, limit_ma, net, kind, row = entries[layer]
        size_text = f"{size:.2f}" if not cut or size != int(size) else f"{int(size)}"
        note = "" if kind in ("wire", "via") else f"  ({kind})"
        lines.append(f"  {layer:<10} {net:<4} {100 * use:>8.2f} {current_ma:>11.4f} "
                     f"{size_text:>9} {limit_ma:>9.3f}  {location(row)}{note}")
    lines.append("")


def write_report(path, args, tech, results, core, power):
    lines = ["EM check of the supply grid (scripts/em_check.py)", ""]
    with open(args.def_file, "rb") as layout:
        digest = hashlib.sha256(layout.read()).hexdigest()
    lines.append(f"Layout:   {args.def_file} (sha256 {digest[:16]})")
    for net, current in args.current:
        lines.append(f"Currents: {net} {current}")
    if power is not None:
        lines.append(f"Run:      {power}")
    lines.append("Limits:   DCCURRENTDENSITY AVERAGE of the technology LEF, mA per um of width on")
    lines.append("          metals and mA per cut on vias. The SG13G2 Process Specification (section")
    lines.append("          2.15) gives the same values for 11 years at 105 C and no rule for 125 C,")
    lines.append("          so no temperature factor is applied.")
    lines.append(f"Core:     ({core[0]:.2f}, {core[1]:.2f}) - ({core[2]:.2f}, {core[3]:.2f}) um; "
                 f"east edge band from x = {results['edge_x']:.2f} um")
    lines.append("")

    lines.append("Limits read")
    for layer in tech.layers:
        if layer in results["count"]:
            unit = "mA per cut" if tech.kind[layer] == "CUT" else "mA per um"
            lines.append(f"  {layer:<10} {tech.limit[layer]:>6.2f} {unit:<10} {results['count'][layer]:>8} segments")
    lines.append("")

    table(lines, "Worst use by metal layer", results["worst"], tech, False)
    table(lines, "Worst use by via layer", results["worst"], tech, True)
    table(lines, f"Worst use within {args.edge_um:.0f} um of the east core edge", results["edge"], tech, False)
    table(lines, f"Worst via use within {args.edge_um:.0f} um of the east core edge", results["edge"], tech, True)

    lines.append("Pin metal of instances (not grid wiring, not judged)")
    for kind in ("cell pin", "macro pin"):
        if kind in results["pins"]:
            current_ma, layer, net, row = results["pins"][kind]
            lines.append(f"  {kind:<10} {results['pin_count'][kind]:>8} segments, largest {current_ma:.4f} mA "
                         f"on {net} {layer} {location(row)}")
    lines.append("")

    over = sorted(results["over"], key=lambda entry: -entry[0])
    lines.append(f"Via segments whose nodes the analysis merged off the via, mapped to the "
                 f"nearest via within {MERGE_UM:.0f} um: {results['moved']}")
    lines.append(f"Segments over the limit: {len(over)}")
    for use, current_ma, size, limit_ma, net, kind, row in over[:20]:
        lines.append(f"  {net} {row[0] if row[0] == row[3] else kind} {100 * use:.1f}% "
                     f"{current_ma:.4f} mA against {limit_ma:.4f} mA at {location(row)}")
    lines.append(f"Unparsed lines: {len(results['bad'])}")
    for net, number, text in results["bad"][:10]:
        lines.append(f"  {net} line {number}: {text}")
    lines.append(f"Unmapped segments: {len(results['unmapped'])}")
    for net, row, reason in results["unmapped"][:10]:
        lines.append(f"  {net} {location(row)}: {reason}")
    lines.append(f"Vias of the layout with no segment: {len(results['unseen'])}")
    for net, via in results["unseen"][:10]:
        lines.append(f"  {net} {via['name']} at ({via['x']:.2f}, {via['y']:.2f})")
    lines.append("")

    failed = bool(over or results["bad"] or results["unmapped"] or results["unseen"])
    lines.append("EM FAIL" if failed else "EM PASS")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return failed, lines


def run_summary(path):
    if path is None:
        return None
    if not os.path.isfile(path):
        raise CheckError(f"missing sign-off report {path}")
    with open(path) as report:
        data = json.load(report)
    figures = data.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{path} has no power_mw figure")
    drops = ", ".join(f"{key} {value:.3f}" for key, value in sorted(figures.items()) if key.startswith("ir_drop"))
    return f"{data.get('name')} {data.get('verdict')}, power {figures['power_mw']:.3f} mW, {drops}"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--current", action="append", required=True)
    parser.add_argument("--signoff-report")
    parser.add_argument("--edge-um", type=float, default=100.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    args.current = [tuple(item.split("=", 1)) for item in args.current]

    try:
        tech = Technology()
        for path in args.lef:
            read_lef(path, tech)
        nets = [net for net, _ in args.current]
        layout = read_def(args.def_file, nets, tech)
        core = layout.core()
        power = run_summary(args.signoff_report)

        results = {"worst": {}, "edge": {}, "over": [], "count": defaultdict(int), "pins": {},
                   "pin_count": defaultdict(int), "unmapped": [], "bad": [], "moved": 0, "unseen": [],
                   "edge_x": core[2] - args.edge_um}
        blocks = {name.replace("\\", "") for name, cell, *_ in layout.components if tech.macros[cell].block}
        for net, path in args.current:
            rows, bad = read_currents(path)
            results["bad"] += [(net, number, text) for number, text in bad]
            voltages = os.path.join(os.path.dirname(path), f"{net}.voltage.csv")
            terminals = read_terminals(voltages)
            check_net(net, rows, terminals, blocks, tech, net_shapes(tech, layout, net), results)
    except CheckError as error:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(f"EM ERROR: {error}\n")
        print(f"EM ERROR: {error}", file=sys.stderr)
        return 2

    failed, lines = write_report(args.report, args, tech, results, core, power)
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
