#!/usr/bin/env python3
# ============================================================================
# check_top_ir.py  Static IR drop of the top grid, own solver
# ============================================================================

import argparse
import json
import os
import re
import sys
import time
import tomllib

import numpy as np

from check_ir_total import CheckError, read_report


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path} ({what})")
    return path


# ============================================================================
# Kit resistances
# ============================================================================

def read_stack(path):
    """Routing and cut layers of the technology LEF, bottom up."""
    metals, cuts, widths = [], {}, {}
    layer = kind = None
    previous_metal = None
    pending_cut = None
    with open(need_file(path, "technology LEF")) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and len(fields) == 2:
                layer, kind = fields[1], None
                continue
            if layer is None:
                continue
            if fields[0] == "TYPE" and len(fields) >= 2:
                if kind is not None:
                    continue
                kind = fields[1]
                if kind == "ROUTING":
                    metals.append(layer)
                    if pending_cut is not None:
                        cuts[pending_cut] = (previous_metal, layer)
                        pending_cut = None
                    previous_metal = layer
                elif kind == "CUT" and previous_metal is not None:
                    pending_cut = layer
            elif fields[0] == "WIDTH" and kind == "ROUTING" and layer not in widths:
                match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
                if match:
                    widths[layer] = float(match.group(1))
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
                layer = None
    if not metals:
        raise CheckError(f"{path}: no routing layer found")
    for metal in metals:
        if metal not in widths:
            raise CheckError(f"{path}: routing layer {metal} has no WIDTH")
    return metals, cuts, widths


def read_rcx_rules(path, metals, widths):
    """Resistance per length at minimum width of every metal, kohm/um."""
    per_length = {}
    count = None
    current = None
    with open(need_file(path, "extraction rules")) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "LayerCount":
                count = int(fields[1])
            elif len(fields) >= 3 and fields[0] == "Metal" and fields[2] == "RESOVER":
                current = int(fields[1])
            elif len(fields) >= 5 and fields[0] == "DIST" and current is not None:
                rule_width = float(fields[4])
            elif fields == ["END", "DIST"]:
                current = None
            elif current is not None and len(fields) == 4:
                value = float(fields[3])
                per_length.setdefault(current, set()).add((rule_width, value))
    if count != len(metals):
        raise CheckError(f"{path}: LayerCount {count} differs from the {len(metals)} routing layers of the LEF")
    table = {}
    for index, metal in enumerate(metals, start=1):
        entries = per_length.get(index)
        if not entries:
            raise CheckError(f"{path}: no RESOVER value for Metal {index} ({metal})")
        if len(entries) != 1:
            raise CheckError(f"{path}: Metal {index} ({metal}) has several RESOVER values {sorted(entries)}")
        rule_width, value = entries.pop()
        if abs(rule_width - widths[metal]) > 1e-6:
            raise CheckError(f"{path}: Metal {index} RESOVER width {rule_width} is not {metal}'s minimum {widths[metal]}")
        table[metal] = (value, rule_width)
    return table


def read_set_rc(path):
    """Layer and via resistances of the flow's set_layer_rc lines, kohm."""
    layers, vias = {}, {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    with open(need_file(path, "flow RC settings")) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                target = layers if match.group(1) == "layer" else vias
                target[match.group(2)] = float(match.group(3))
    if not vias:
        raise CheckError(f"{path}: no set_layer_rc -via line")
    return layers, vias


def resistances(args):
    metals, cuts, widths = read_stack(args.tech_lef)
    rules = read_rcx_rules(args.rcx_rules, metals, widths)
    flow_layers, flow_vias = read_set_rc(args.set_rc)
    sheet, sheet_source = {}, {}
    for metal in metals:
        value, width = rules[metal]
        sheet[metal] = value * 1000.0 * width
        sheet_source[metal] = "rules"
    for text in args.sheet:
        name, _, value = text.partition("=")
        if name not in sheet or not value:
            raise CheckError(f"--sheet {text}: give LAYER=OHMS for a routing layer of {args.tech_lef}")
        sheet[name] = float(value)
        sheet_source[name] = "argument"
    cut_ohms = {cut: flow_vias[cut] * 1000.0 for cut in cuts if cut in flow_vias}
    for text in args.via:
        name, _, value = text.partition("=")
        if name not in cuts or not value:
            raise CheckError(f"--via {text}: give CUT=OHMS for a cut layer of {args.tech_lef}")
        cut_ohms[name] = float(value)
    kit = {
        "metals": metals, "cuts": cuts, "widths": widths, "sheet": sheet, "sheet_source": sheet_source,
        "rules": rules, "flow_layers": flow_layers, "cut_ohms": cut_ohms, "flow_vias": flow_vias,
    }
    return kit


def print_resistances(args, kit, used_layers, used_cuts):
    print(f"top ir: metal resistance from {args.rcx_rules} (RESOVER per length at the minimum width,")
    print("top ir:   kohm/um as set_layer_rc takes it), times the minimum width of")
    print(f"top ir:   {args.tech_lef}; vias from the set_layer_rc -via lines of {args.set_rc}")
    print(f"{'layer':<6} {'width um':>9} {'rules kohm/um':>14} {'sheet ohm/sq':>13} {'setRC ohm/sq':>13}  used")
    for metal in kit["metals"]:
        if metal not in used_layers:
            continue
        value, width = kit["rules"][metal]
        flow = kit["flow_layers"].get(metal)
        flow_text = f"{flow * 1000.0 * width:13.4f}" if flow is not None else f"{'none':>13}"
        source = "given by argument" if kit["sheet_source"][metal] == "argument" else "rules"
        print(f"{metal:<6} {width:>9.3f} {value:>14.6g} {kit['sheet'][metal]:>13.4f} {flow_text}  {source}")
    print(f"{'cut':<6} {'ohm a cut':>9}  between")
    for cut, (below, above) in kit["cuts"].items():
        if cut in used_cuts:
            print(f"{cut:<6} {kit['cut_ohms'][cut]:>9.2f}  {below} and {above}")
    missing = [metal for metal in kit["metals"] if metal in used_layers and metal not in kit["flow_layers"]]
    if missing:
        print(f"top ir: note that set_layer_rc gives {', '.join(missing)} no resistance, so the rules' values stand for every metal")


# ============================================================================
# LEF views of the blocks
# ============================================================================

def read_macros(path):
    """Size and supply pin rectangles of every macro of a LEF, in um."""
    macros = {}
    macro = pin = None
    layer = None
    with open(need_file(path, "macro LEF")) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2 and not line[0].isspace():
                macro = {"size": None, "pins": {}}
                macros[fields[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif fields[0] == "SIZE" and len(fields) >= 4:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and len(fields) >= 2:
                pin, layer = fields[1], None
                macro["pins"][pin] = {"use": None, "rects": []}
            elif pin is not None and fields[0] == "USE":
                macro["pins"][pin]["use"] = fields[1]
            elif pin is not None and fields[0] == "LAYER":
                layer = fields[1]
            elif pin is not None and fields[0] == "RECT":
                try:
                    box = [float(value) for value in fields[1:5]]
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed RECT line: {line.strip()}")
                macro["pins"][pin]["rects"].append((layer, box))
            elif pin is not None and fields[0] == "END" and len(fields) >= 2 and fields[1] == pin:
                pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"{path}: macro {name} has no SIZE")
    return macros


def place(box, origin, orient, size):
    """Transform a LEF rectangle into the top's frame."""
    width, height = size
    x0, y0, x1, y1 = box
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise CheckError(f"unknown orientation {orient}")
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ============================================================================
# DEF reading
# ============================================================================

def parse_via(name, text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    via = {"name": name, "layers": None, "cuts": 0, "box": None}
    rule = {}
    rects = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "VIARULE":
            index += 2
        elif token in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[token] = (int(tokens[index + 1]), int(tokens[index + 2]))
            index += 3
        elif token == "ENCLOSURE" or token == "OFFSET":
            index += 5
        elif token == "LAYERS":
            via["layers"] = tuple(tokens[index + 1:index + 4])
            index += 4
        elif token == "RECT":
            layer = tokens[index + 1]
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
            rects.append((layer, numbers))
            index += 10
        else:
            raise CheckError(f"via {name}: unparsed token {token!r} in the VIAS section")
    if via["layers"] is not None:
        for key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            if key not in rule:
                raise CheckError(f"via {name}: VIARULE via without {key}")
        (cut_x, cut_y), (space_x, space_y), (rows, cols) = rule["CUTSIZE"], rule["CUTSPACING"], rule["ROWCOL"]
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        span_x = cols * cut_x + (cols - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        via["cuts"] = rows * cols
        via["box"] = (origin_x - span_x // 2, origin_y - span_y // 2, origin_x + span_x // 2, origin_y + span_y // 2)
    else:
        layers = []
        for layer, _ in rects:
            if layer not in layers:
                layers.append(layer)
        if len(layers) != 3:
            raise CheckError(f"via {name}: expected shapes on three layers, found {layers}")
        via["rect_layers"] = layers
        via["rects"] = rects
    return via


def resolve_rect_via(via, kit):
    """Order a RECT via's layers as bottom metal, cut, top metal."""
    layers = via["rect_layers"]
    cut = [layer for layer in layers if layer in kit["cuts"]]
    if len(cut) != 1:
        raise CheckError(f"via {via['name']}: no single cut layer among {layers}")
    below, above = kit["cuts"][cut[0]]
    if below not in layers or above not in layers:
        raise CheckError(f"via {via['name']}: layers {layers} do not match cut {cut[0]} ({below}, {above})")
    via["layers"] = (below, cut[0], above)
    boxes = [numbers for layer, numbers in via["rects"] if layer == cut[0]]
    via["cuts"] = len(boxes)
    via["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_def(path, nets, masters):
    design = {"units": None, "die": None, "rows": [], "vias": {}, "components": [],
              "wires": {net: [] for net in nets}, "net_vias": {net: [] for net in nets}, "nets_seen": set()}
    section = None
    statement = []
    net = None
    with open(need_file(path, "top DEF")) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if section is None:
                if head == "DESIGN" and len(fields) >= 2:
                    design["name"] = fields[1]
                elif head == "UNITS":
                    design["units"] = int(fields[3])
                elif head == "DIEAREA":
                    values = [int(value) for value in fields if value.lstrip("-").isdigit()]
                    design["die"] = values[:4]
                elif head == "ROW":
                    read_row(design, fields, path, number)
                elif head in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = head
                elif head == "NETS":
                    break
                continue
            if head == "END" and len(fields) >= 2 and fields[1] == section:
                if section == "SPECIALNETS":
                    design["closed"] = True
                    break
                section = None
                continue
            if section == "VIAS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement).split(None, 2)
                    statement = []
                    if text[0] != "-" or len(text) < 3:
                        raise CheckError(f"{path}:{number}: unparsed via definition")
                    design["vias"][text[1]] = parse_via(text[1], text[2].rstrip().rstrip(";"))
            elif section == "COMPONENTS":
                if head == "-" and len(fields) >= 3 and fields[2] in masters:
                    read_component(design, fields, path, number)
            elif section == "SPECIALNETS":
                if head == "-":
                    net = fields[1] if fields[1] in design["wires"] else None
                    design["nets_seen"].add(fields[1])
                    continue
                if head == ";":
                    net = None
                    continue
                if net is None:
                    continue
                read_route(design, net, line, path, number)
    if not design.get("closed"):
        raise CheckError(f"{path}: no complete SPECIALNETS section (END SPECIALNETS missing)")
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if design["die"] is None:
        raise CheckError(f"{path}: no DIEAREA line")
    for name in nets:
        if name not in design["nets_seen"]:
            raise CheckError(f"{path}: net {name} is not in SPECIALNETS")
        if not design["wires"][name]:
            raise CheckError(f"{path}: net {name} has no wire in SPECIALNETS")
    return design


def read_row(design, fields, path, number):
    try:
        name, site = fields[1], fields[2]
        x, y = int(fields[3]), int(fields[4])
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x, step_y = int(fields[11]), int(fields[12])
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: unparsed ROW line: {' '.join(fields)}")
    design["rows"].append((name, site, x, y, count_x, count_y, step_x, step_y))


def read_component(design, fields, path, number):
    line = " ".join(fields)
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if not match:
        raise CheckError(f"{path}:{number}: unparsed placement of {fields[1]}: {line}")
    design["components"].append((fields[1], fields[2], int(match.group(2)), int(match.group(3)), match.group(4)))


def read_route(design, net, line, path, number):
    text = line.strip().rstrip(";").strip()
    if not text:
        return
    if text.startswith("+ USE") or text.startswith("+ WEIGHT") or text.startswith("+ SOURCE"):
        return
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] == "+" and tokens[1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
        tokens = tokens[2:]
    elif tokens[0] == "NEW":
        tokens = tokens[1:]
    else:
        raise CheckError(f"{path}:{number}: unparsed SPECIALNETS line: {line.strip()}")
    try:
        layer, width = tokens[0], int(tokens[1])
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: unparsed SPECIALNETS line: {line.strip()}")
    index = 2
    shape = None
    while index < len(tokens) and tokens[index] == "+":
        key = tokens[index + 1]
        if key == "SHAPE":
            shape = tokens[index + 2]
        elif key not in ("STYLE", "MASK"):
            raise CheckError(f"{path}:{number}: unparsed option + {key} in SPECIALNETS")
        index += 3
    points = []
    via_name = None
    while index < len(tokens):
        if tokens[index] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise CheckError(f"{path}:{number}: unclosed point in SPECIALNETS")
            values = tokens[index + 1:close]
            last = points[-1] if points else None
            if len(values) < 2 or (last is None and "*" in values[:2]):
                raise CheckError(f"{path}:{number}: unparsed point in SPECIALNETS: {line.strip()}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif tokens[index] == "MASK":
            index += 2
        else:
            via_name = tokens[index]
            index += 1
            if index < len(tokens):
                raise CheckError(f"{path}:{number}: text after via {via_name} in SPECIALNETS: {line.strip()}")
    if not points:
        raise CheckError(f"{path}:{number}: no point in SPECIALNETS line: {line.strip()}")
    for start, end in zip(points, points[1:]):
        if start[0] != end[0] and start[1] != end[1]:
            raise CheckError(f"{path}:{number}: diagonal wire in SPECIALNETS: {line.strip()}")
        design["wires"][net].append((layer, width, start[0], start[1], end[0], end[1], width // 2, shape))
    if via_name is not None:
        design["net_vias"][net].append((layer, points[-1][0], points[-1][1], via_name, number))


# ============================================================================
# Network
# ============================================================================

class Wires:
    """Straight wires of one net, with a bucket index for point look-ups."""

    CELL = 5000

    def __init__(self):
        self.layer, self.axis, self.fixed, self.start, self.end = [], [], [], [], []
        self.width, self.rect, self.owner = [], [], []
        self.buckets = {}
        self.positions = []

    def add(self, layer, x0, y0, x1, y1, width, extension, owner):
        if y0 == y1 and x0 != x1:
            axis, fixed, start, end = 0, y0, min(x0, x1), max(x0, x1)
        elif x0 == x1 and y0 != y1:
            axis, fixed, start, end = 1, x0, min(y0, y1), max(y0, y1)
        else:
            axis, fixed, start, end = 0, y0, min(x0, x1), max(x0, x1)
        half = width // 2
        if axis == 0:
            rect = (start - extension, fixed - half, end + extension, fixed + half)
        else:
            rect = (fixed - half, start - extension, fixed + half, end + extension)
        index = len(self.layer)
        self.layer.append(layer)
        self.axis.append(axis)
        self.fixed.append(fixed)
        self.start.append(start)
        self.end.append(end)
        self.width.append(width)
        self.rect.append(rect)
        self.owner.append(owner)
        self.positions.append({start, end})
        for cell_x in range(rect[0] // self.CELL, rect[2] // self.CELL + 1):
            for cell_y in range(rect[1] // self.CELL, rect[3] // self.CELL + 1):
                self.buckets.setdefault((layer, cell_x, cell_y), []).append(index)
        return index

    def find(self, layer, x, y, axis=None):
        for index in self.buckets.get((layer, x // self.CELL, y // self.CELL), ()):
            rect = self.rect[index]
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] and (axis is None or self.axis[index] == axis):
                return index
        return None

    def position(self, index, x, y):
        value = x if self.axis[index] == 0 else y
        return min(max(value, self.start[index]), self.end[index])

    def point(self, index, position):
        if self.axis[index] == 0:
            return position, self.fixed[index]
        return self.fixed[index], position


def build_wires(design, net, kit, partitions, macros_lef, part_master):
    # A special wire of the DEF reaches half its width past each end point, so
    # a via at a strap's end still lands. LEF pin rectangles stand as drawn.
    wires = Wires()
    for layer, width, x0, y0, x1, y1, extension, shape in design["wires"][net]:
        if layer not in kit["sheet"]:
            raise CheckError(f"net {net}: wire on layer {layer}, which is not a routing layer of the LEF")
        wires.add(layer, x0, y0, x1, y1, width, extension, ("top", shape))
    units = design["units"]
    pin_wires = {}
    for name, master, x, y, orient in partitions:
        macro = macros_lef[master]
        pin = macro["pins"].get(net)
        if pin is None:
            raise CheckError(f"{part_master} has no pin {net} in its LEF")
        pin_wires[name] = []
        for strap, (layer, box) in enumerate(pin["rects"]):
            xl, yl, xh, yh = place(box, (x / units, y / units), orient, macro["size"])
            xl, yl, xh, yh = (round(value * units) for value in (xl, yl, xh, yh))
            if xh - xl >= yh - yl:
                centre = (yl + yh) // 2
                index = wires.add(layer, xl, centre, xh, centre, yh - yl, 0, ("pin", name, strap))
            else:
                centre = (xl + xh) // 2
                index = wires.add(layer, centre, yl, centre, yh, xh - xl, 0, ("pin", name, strap))
            pin_wires[name].append(index)
    return wires, pin_wires


def junctions(wires):
    """Pairs of collinear wires of one layer that overlap or touch."""
    groups = {}
    for index in range(len(wires.layer)):
        groups.setdefault((wires.layer[index], wires.axis[index], wires.fixed[index]), []).append(index)
    pairs = []
    for members in groups.values():
        if len(members) < 2:
            continue
        members.sort(key=lambda index: wires.start[index])
        reach_index = members[0]
        for index in members[1:]:
            extension_a = (wires.rect[reach_index][2 + wires.axis[reach_index]] - wires.end[reach_index])
            extension_b = (wires.start[index] - wires.rect[index][wires.axis[index]])
            if wires.start[index] - extension_b <= wires.end[reach_index] + extension_a:
                meet = min(max(wires.start[index], wires.start[reach_index]), wires.end[reach_index])
                meet_b = min(max(meet, wires.start[index]), wires.end[index])
                wires.positions[reach_index].add(meet)
                wires.positions[index].add(meet_b)
                pairs.append((reach_index, meet, index, meet_b))
            if wires.end[index] > wires.end[reach_index]:
                reach_index = index
    return pairs


def build_network(args, design, net, kit, partitions, macros_lef, part_master, sources, supply):
    units = design["units"]
    wires, pin_wires = build_wires(design, net, kit, partitions, macros_lef, part_master)
    pads = {}
    links = []
    strips = []
    used_cuts = set()
    strip_length = round(args.strip_um * units)

    # vias onto the wires
    for layer, x, y, name, number in design["net_vias"][net]:
        via = design["vias"].get(name)
        if via is None:
            raise CheckError(f"net {net}: via {name} (DEF line {number}) is not defined in VIAS")
        if via["layers"] is None:
            resolve_rect_via(via, kit)
        cut = via["layers"][1]
        if cut not in kit["cuts"]:
            raise CheckError(f"via {name}: {cut} is not a cut layer of {args.tech_lef}")
        below, above = kit["cuts"][cut]
        if cut not in kit["cut_ohms"]:
            raise CheckError(f"via {name} uses cut layer {cut}, for which {args.set_rc} gives no resistance")
        used_cuts.add(cut)
        box = via["box"]
        span_x, span_y = box[2] - box[0], box[3] - box[1]
        # A long array between two wires along it is spread over its span. One
        # where wide straps cross at right angles is a single link.
        axis = 0 if span_x >= span_y else 1
        low = wires.find(below, x, y, axis)
        high = wires.find(above, x, y, axis)
        if max(span_x, span_y) > strip_length and low is not None and high is not None:
            centre = x if axis == 0 else y
            first = centre + (box[0] if axis == 0 else box[1])
            last = centre + (box[2] if axis == 0 else box[3])
            strips.append((low, high, first, last, via["cuts"], kit["cut_ohms"][cut]))
            continue
        ends = []
        for layer_name in (below, above):
            index = wires.find(layer_name, x, y)
            if index is None:
                key = (layer_name, x, y)
                pads.setdefault(key, []).append(name)
                ends.append(("pad", key))
            else:
                position = wires.position(index, x, y)
                wires.positions[index].add(position)
                ends.append(("wire", index, position))
        links.append((ends[0], ends[1], kit["cut_ohms"][cut] / via["cuts"]))

    # feed points
    fixed_points = []
    for layer, x_um, y_um in sources:
        x, y = round(x_um * units), round(y_um * units)
        index = wires.find(layer, x, y)
        if index is None:
            raise CheckError(f"feed point of {net} at ({x_um:.3f}, {y_um:.3f}) on {layer} lies on no {layer} wire of {net}")
        position = wires.position(index, x, y)
        wires.positions[index].add(position)
        fixed_points.append((index, position))

    # partition straps, split for their load
    step = round(args.step_um * units)
    centres = {}
    for name, straps in pin_wires.items():
        for index in straps:
            start, end = wires.start[index], wires.end[index]
            count = max(1, -(-(end - start) // step))
            for part in range(count + 1):
                wires.positions[index].add(start + (end - start) * part // count)
            if args.point_load:
                middle = (start + end) // 2
                wires.positions[index].add(middle)
                centres.setdefault(name, []).append((index, middle))

    pairs = junctions(wires)

    # The V1 arrays under the followpins run the length of a row, so they are
    # split into one link at every node along their span, by length.
    for low, high, first, last, cuts, ohms in strips:
        inside = {position for position in wires.positions[low] | wires.positions[high] if first <= position <= last}
        inside.add(max(first, wires.start[low], wires.start[high]))
        inside.add(min(last, wires.end[low], wires.end[high]))
        for index in (low, high):
            wires.positions[index].update(min(max(p, wires.start[index]), wires.end[index]) for p in inside)

    # a via end that meets no wire and no other via stands on a macro pin
    dangling = {}
    for (layer_name, x, y), names in pads.items():
        if len(names) == 1:
            dangling[(names[0], layer_name)] = dangling.get((names[0], layer_name), 0) + 1

    # node numbers
    node_of = []
    count = 0
    node_wire, node_position = [], []
    for index, positions in enumerate(wires.positions):
        ordered = sorted(positions)
        node_of.append({position: count + offset for offset, position in enumerate(ordered)})
        node_wire.extend([index] * len(ordered))
        node_position.extend(ordered)
        count += len(ordered)
    wire_nodes = count
    pad_node = {}
    for key in pads:
        pad_node[key] = count
        count += 1
    node_wire = np.array(node_wire + [-1] * len(pad_node), dtype=np.int64)
    node_position = np.array(node_position + [0] * len(pad_node), dtype=np.int64)
    pad_keys = list(pad_node)

    def node(end):
        if end[0] == "pad":
            return pad_node[end[1]]
        return node_of[end[1]][end[2]]

    # resistors
    first_nodes, second_nodes, ohms_list, kinds = [], [], [], []
    layer_names = kit["metals"]
    layer_code = {name: code for code, name in enumerate(layer_names)}
    for index, mapping in enumerate(node_of):
        ids = list(mapping.values())
        positions = list(mapping.keys())
        if len(ids) < 2:
            continue
        sheet = kit["sheet"][wires.layer[index]]
        width = wires.width[index]
        if width <= 0:
            raise CheckError(f"net {net}: wire of width 0 on {wires.layer[index]} at "
                             f"{wires.point(index, wires.start[index])}")
        for a, b, pa, pb in zip(ids, ids[1:], positions, positions[1:]):
            first_nodes.append(a)
            second_nodes.append(b)
            ohms_list.append(sheet * (pb - pa) / width)
            kinds.append(layer_code[wires.layer[index]])
    via_kind = len(layer_names)
    for end_a, end_b, ohms in links:
        first_nodes.append(node(end_a))
        second_nodes.append(node(end_b))
        ohms_list.append(ohms)
        kinds.append(via_kind)
    for low, high, first, last, cuts, cut_ohms in strips:
        shared = sorted(p for p in node_of[low] if p in node_of[high] and first <= p <= last)
        if not shared:
            raise CheckError(f"net {net}: a via array between {wires.layer[low]} and {wires.layer[high]} has no common node")
        total = max(shared[-1] - shared[0], 1)
        bounds = [shared[0]] + [(a + b) / 2 for a, b in zip(shared, shared[1:])] + [shared[-1]]
        for position, left, right in zip(shared, bounds, bounds[1:]):
            share = (right - left) / total if len(shared) > 1 else 1.0
            if share <= 0:
                continue
            first_nodes.append(node_of[low][position])
            second_nodes.append(node_of[high][position])
            ohms_list.append(cut_ohms / (cuts * share))
            kinds.append(via_kind)

    # shorts: touching wires and, for the calibration, each partition's terminal
    parent = np.arange(count + len(centres), dtype=np.int64)

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(a, b):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)

    for index_a, position_a, index_b, position_b in pairs:
        join(node_of[index_a][position_a], node_of[index_b][position_b])
    terminal = {}
    centre_of = {}
    for name, master, x, y, orient in partitions:
        width, height = macros_lef[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        centre_of[name] = (x / units + width / 2.0, y / units + height / 2.0)
    for offset, (name, taps) in enumerate(centres.items()):
        terminal[name] = count + offset
        for index, middle in taps:
            join(terminal[name], node_of[index][middle])
    total_nodes = count + len(centres)
    while True:
        grand = parent[parent]
        if np.array_equal(grand, parent):
            break
        parent = grand
    first_nodes = parent[np.array(first_nodes, dtype=np.int64)]
    second_nodes = parent[np.array(second_nodes, dtype=np.int64)]
    ohms_array = np.array(ohms_list, dtype=np.float64)
    kinds = np.array(kinds, dtype=np.int64)
    keep = first_nodes != second_nodes
    if np.any(ohms_array[keep] <= 0):
        zero = np.flatnonzero(keep & (ohms_array <= 0))[0]
        raise CheckError(f"net {net}: resistor of {ohms_array[zero]} ohm between nodes {first_nodes[zero]} and {second_nodes[zero]}")

    network = {
        "net": net, "wires": wires, "node_of": node_of, "node_wire": node_wire, "node_position": node_position,
        "pad_keys": pad_keys, "wire_nodes": wire_nodes, "parent": parent, "total": total_nodes,
        "a": first_nodes[keep], "b": second_nodes[keep], "g": 1.0 / ohms_array[keep], "kind": kinds[keep],
        "fixed": np.unique(parent[[node_of[i][p] for i, p in fixed_points]]), "terminal": terminal,
        "terminal_root": {int(parent[node]): name for name, node in terminal.items()}, "centre_of": centre_of,
        "via_kind": via_kind,
        "pin_wires": pin_wires, "dangling": dangling, "used_cuts": used_cuts, "strips": len(strips),
        "links": len(links), "junctions": len(pairs), "supply": supply,
    }
    return network


def node_place(network, node, units):
    """Layer and position of a node, in um."""
    wires = network["wires"]
    index = network["node_wire"][node] if node < len(network["node_wire"]) else -1
    if index < 0:
        for name, terminal in network["terminal"].items():
            if terminal == node:
                return "terminal", name, None
        layer, x, y = network["pad_keys"][node - network["wire_nodes"]]
        return layer, x / units, y / units
    x, y = wires.point(index, int(network["node_position"][node]))
    return wires.layer[index], x / units, y / units


# ============================================================================
# Loads
# ============================================================================

def spread(positions, start, end, first, last):
    """Share of [first, last] that each node of a wire stands for."""
    positions = np.asarray(positions, dtype=np.float64)
    bounds = np.concatenate(([start], (positions[1:] + positions[:-1]) / 2.0, [end]))
    left = np.maximum(bounds[:-1], first)
    right = np.minimum(bounds[1:], last)
    return np.clip(right - left, 0.0, None)


def partition_loads(network, loads, amps, point_load):
    wires = network["wires"]
    parent = network["parent"]
    for name, straps in network["pin_wires"].items():
        if point_load:
            loads[network["parent"][network["terminal"][name]]] += amps
            continue
        lengths = np.array([wires.end[i] - wires.start[i] for i in straps], dtype=np.float64)
        if lengths.sum() <= 0:
            raise CheckError(f"{name}: its {network['net']} straps have no length")
        for index, length in zip(straps, lengths):
            mapping = network["node_of"][index]
            positions = list(mapping.keys())
            ids = parent[np.fromiter(mapping.values(), dtype=np.int64)]
            share = spread(positions, wires.start[index], wires.end[index], wires.start[index], wires.end[index])
            np.add.at(loads, ids, amps * (length / lengths.sum()) * share / share.sum())


def row_boxes(design, site_size, partitions_boxes):
    units = design["units"]
    width_site, height_site = (round(value * units) for value in site_size)
    boxes = []
    for name, site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if count_y == 1:
            box = (x, y, x + max(step_x, width_site) * (count_x - 1) + width_site, y + height_site)
            boxes.append((name, box))
        else:
            for row in range(count_y):
                boxes.append((f"{name}[{row}]", (x, y + row * step_y, x + width_site * count_x, y + row * step_y + height_site)))
    outside = []
    for name, box in boxes:
        if any(box[0] < p[2] and p[0] < box[2] and box[1] < p[3] and p[1] < box[3] for p in partitions_boxes):
            continue
        outside.append((name, box))
    if not outside:
        raise CheckError("the DEF has no row outside the partitions")
    return outside


def row_loads(network, loads, rows, amps, rail_layer, units):
    wires = network["wires"]
    parent = network["parent"]
    rails = {}
    for index in range(len(wires.layer)):
        if wires.layer[index] == rail_layer and wires.axis[index] == 0 and wires.owner[index][0] == "top" \
                and wires.owner[index][1] == "FOLLOWPIN":
            rails.setdefault(wires.fixed[index], []).append(index)
    if not rails:
        raise CheckError(f"net {network['net']}: no {rail_layer} followpin in SPECIALNETS")
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in rows)
    carried = np.zeros_like(loads, dtype=bool)
    for name, box in rows:
        row_amps = amps * (box[2] - box[0]) * (box[3] - box[1]) / area
        pieces = []
        for edge in (box[1], box[3]):
            for index in rails.get(edge, ()):
                low, high = max(box[0], wires.start[index]), min(box[2], wires.end[index])
                if high > low:
                    pieces.append((index, low, high))
        covered = sum(high - low for _, low, high in pieces)
        if covered < 0.99 * (box[2] - box[0]):
            raise CheckError(f"row {name} at ({box[0] / units:.3f}, {box[1] / units:.3f}): its {network['net']} "
                             f"followpin covers {100.0 * covered / (box[2] - box[0]):.0f}% of it")
        for index, low, high in pieces:
            mapping = network["node_of"][index]
            positions = list(mapping.keys())
            ids = parent[np.fromiter(mapping.values(), dtype=np.int64)]
            share = spread(positions, wires.start[index], wires.end[index], low, high)
            if share.sum() <= 0:
                continue
            np.add.at(loads, ids, row_amps * (high - low) / covered * share / share.sum())
            carried[ids[share > 0]] = True
    return carried


# ============================================================================
# Solver
# ============================================================================

def components(count, a, b):
    """Label of the connected piece of every node."""
    label = np.arange(count, dtype=np.int64)
    while True:
        low = np.minimum(label[a], label[b])
        changed = False
        for side in (a, b):
            before = label[side]
            np.minimum.at(label, side, low)
            changed = changed or np.any(label[side] != before)
        label = label[label]
        label = label[label]
        if not changed:
            break
    return label


def check_pieces(network, loads, units):
    total = network["total"]
    parent = network["parent"]
    alive = np.zeros(total, dtype=bool)
    alive[parent] = True
    label = components(total, network["a"], network["b"])
    fed = np.zeros(total, dtype=bool)
    fed[label[network["fixed"]]] = True
    roots = np.flatnonzero(alive & (label == np.arange(total)))
    unfed = roots[~fed[roots]]
    if unfed.size:
        sizes = np.bincount(label[alive], minlength=total)
        drawn = np.bincount(label, weights=loads, minlength=total)
        worst = unfed[np.argsort(-sizes[unfed])][:3]
        lines = []
        for piece in worst:
            members = np.flatnonzero(alive & (label == piece))
            layer, x, y = node_place(network, members[0], units)
            where = f"{layer} ({x:.3f}, {y:.3f})" if x is not None else f"{layer} of {y}"
            lines.append(f"{sizes[piece]} nodes at {where}, drawing {drawn[piece] * 1000.0:.3f} mA")
        raise CheckError(f"net {network['net']}: {unfed.size} disconnected pieces with no feed point, "
                         f"the largest: {'; '.join(lines)}")
    return alive


def solve(network, loads, tolerance, limit):
    total = network["total"]
    a, b, g = network["a"], network["b"], network["g"]
    fixed = np.zeros(total, dtype=bool)
    fixed[network["fixed"]] = True
    diagonal = np.bincount(a, weights=g, minlength=total) + np.bincount(b, weights=g, minlength=total)
    free = ~fixed & (diagonal > 0)
    index = -np.ones(total, dtype=np.int64)
    index[free] = np.arange(free.sum())
    both = free[a] & free[b]
    fa, fb, fg = index[a[both]], index[b[both]], g[both]
    size = int(free.sum())
    diag = diagonal[free]
    rhs = loads[free]
    inverse = 1.0 / diag

    # edges sorted by node keep the gathers local, which halves the time of a product
    order = np.lexsort((fb, fa))
    fa, fb, fg = fa[order], fb[order], fg[order]

    def apply(vector):
        return diag * vector - np.bincount(fa, weights=fg * vector[fb], minlength=size) \
            - np.bincount(fb, weights=fg * vector[fa], minlength=size)

    x = rhs * inverse
    residual = rhs - apply(x)
    z = residual * inverse
    direction = z.copy()
    rz = residual @ z
    norm = np.linalg.norm(rhs)
    if norm == 0:
        raise CheckError(f"net {network['net']}: no load current")
    iterations = 0
    relative = np.linalg.norm(residual) / norm
    while relative > tolerance:
        if iterations >= limit:
            raise CheckError(f"net {network['net']}: the solver did not converge in {limit} iterations "
                             f"(relative residual {relative:.2e}, bound {tolerance:.0e})")
        product = apply(direction)
        step = rz / (direction @ product)
        x += step * direction
        residual -= step * product
        iterations += 1
        # recompute the residual now and then, so rounding cannot fake convergence
        if iterations % 50 == 0:
            residual = rhs - apply(x)
        relative = np.linalg.norm(residual) / norm
        z = residual * inverse
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    relative = np.linalg.norm(rhs - apply(x)) / norm
    if relative > tolerance * 10:
        raise CheckError(f"net {network['net']}: the true residual {relative:.2e} exceeds the bound {tolerance:.0e}")
    drop = np.zeros(total)
    drop[free] = x
    fed_amps = np.sum(g * np.abs(drop[a] - drop[b]) * (fixed[a] ^ fixed[b]))
    return drop, iterations, relative, fed_amps


# ============================================================================
# Report
# ============================================================================

def node_map(network, drop, kit, units):
    """Layer, place and drop of every wire node that stands for itself."""
    wires = network["wires"]
    count = len(network["node_wire"])
    ids = np.arange(count)
    own = (network["parent"][:count] == ids) & (network["node_wire"] >= 0)
    ids = ids[own]
    wire = network["node_wire"][ids]
    position = network["node_position"][ids]
    axis = np.array(wires.axis)[wire]
    fixed = np.array(wires.fixed)[wire]
    code = {name: index for index, name in enumerate(kit["metals"])}
    layer = np.array([code[name] for name in wires.layer])[wire]
    pin = np.array([owner[0] == "pin" for owner in wires.owner])[wire]
    x = np.where(axis == 0, position, fixed) / units
    y = np.where(axis == 0, fixed, position) / units
    return {"x": x, "y": y, "layer": layer, "pin": pin, "drop_mv": drop[ids] * 1000.0}


def strap_currents(network, drop, units):
    """Current into each partition through each strap above its pins."""
    wires = network["wires"]
    owner_pin = np.array([owner[0] == "pin" for owner in wires.owner] + [False])
    node_wire = network["node_wire"]
    total = network["total"]
    wire_of = np.full(total, len(wires.owner), dtype=np.int64)
    known = node_wire >= 0
    wire_of[np.flatnonzero(known)] = node_wire[known]
    a, b, g = network["a"], network["b"], network["g"]
    vias = network["kind"] == network["via_kind"]
    pin_a, pin_b = owner_pin[wire_of[a]], owner_pin[wire_of[b]]
    chosen = vias & (pin_a ^ pin_b)
    amps = np.abs(g[chosen] * (drop[a[chosen]] - drop[b[chosen]]))
    pin_end = np.where(pin_a[chosen], a[chosen], b[chosen])
    top_end = np.where(pin_a[chosen], b[chosen], a[chosen])
    table = {}
    for amp, pin_node, top_node in zip(amps, pin_end, top_end):
        name = wires.owner[wire_of[pin_node]][1]
        strap = wire_of[top_node]
        key = wires.fixed[strap] if strap < len(wires.owner) else -1
        table.setdefault(name, {}).setdefault(key, 0.0)
        table[name][key] += amp
    summary = {}
    for name, straps in sorted(table.items()):
        ordered = sorted(straps.items(), key=lambda item: -item[1])
        summary[name] = {"total_ma": sum(straps.values()) * 1000.0, "straps": len(straps),
                         "largest": [(x / units, amp * 1000.0) for x, amp in ordered[:2]]}
    return summary


def describe(network, node, rows, macros, units):
    if int(node) in network["terminal_root"]:
        name = network["terminal_root"][int(node)]
        x, y = network["centre_of"][name]
        return f"terminal of {name} at its centre ({x:.3f}, {y:.3f})", "terminal", x, y
    layer, x, y = node_place(network, node, units)
    wires = network["wires"]
    index = network["node_wire"][node]
    text = f"{layer} ({x:.3f}, {y:.3f})"
    if index >= 0 and wires.owner[index][0] == "pin":
        _, name, strap = wires.owner[index]
        text = f"{name}, {network['net']} strap {strap + 1} of its {len(network['pin_wires'][name])} ({layer} at y = {y:.3f}), x = {x:.3f}"
    else:
        for name, box in rows:
            if box[0] <= x * units <= box[2] and box[1] <= y * units <= box[3]:
                text += f", followpin of row {name}"
                break
        near = None
        for name, box in macros:
            dx = max(box[0] - x * units, 0, x * units - box[2])
            dy = max(box[1] - y * units, 0, y * units - box[3])
            distance = (dx * dx + dy * dy) ** 0.5 / units
            if near is None or distance < near[1]:
                near = (name, distance)
        if near is not None and near[1] <= 20.0:
            text += f", {near[1]:.1f} um from {near[0]}" if near[1] > 0 else f", over {near[0]}"
    return text, layer, x, y


def read_power(path, level, what):
    report = read_report(path, level, f"missing file ({what}); give the power by argument instead")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        raise CheckError(f"{path} holds no power_mw figure (power check not run?)")
    return float(power)


def read_supply(args, net):
    if args.supply is not None:
        return args.supply, "given by argument"
    pattern = re.compile(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([0-9.eE+-]+)\s*\)')
    with open(need_file(args.liberty, "Liberty of the power corner")) as stream:
        for number, line in enumerate(stream, start=1):
            match = pattern.search(line)
            if match and match.group(1) == net:
                return float(match.group(2)), f"{args.liberty}:{number}"
            if number > 2000:
                break
    raise CheckError(f"{args.liberty}: no voltage_map for {net} in its header")


def read_sources(path, nets):
    try:
        with open(need_file(path, "feed points")) as stream:
            config = tomllib.loads(stream.read())
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path} is not TOML: {error}")
    table = config.get("power", {}).get("sources", {})
    sources = {}
    for net in nets:
        points = table.get(net)
        if not points:
            raise CheckError(f"{path}: no power.sources.{net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise CheckError(f"{path}: feed point {point!r} of {net} is not [layer, x, y]")
        sources[net] = [(point[0], float(point[1]), float(point[2])) for point in points]
    return sources


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--part-lef", required=True, help="LEF view of the partition")
    parser.add_argument("--part-master", default="kve_part")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the top's macros, to name them")
    parser.add_argument("--site-lef", required=True, help="LEF that defines the rows' site")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--sources", required=True, help="TOML with power.sources per net")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--liberty", help="Liberty of the power corner, for the supply voltage")
    parser.add_argument("--supply", type=float, help="supply in V, instead of the Liberty's")
    parser.add_argument("--part-report", help="report.json of the partition's sign-off run")
    parser.add_argument("--part-power", type=float, help="power of one partition in mW")
    parser.add_argument("--top-report", help="report.json of the top's sign-off run")
    parser.add_argument("--top-power", type=float, help="the top's own power in mW, without the partitions")
    parser.add_argument("--limit", type=float, default=1.8, help="allowed drop of the top, percent of the supply")
    parser.add_argument("--point-load", action="store_true", help="load each partition at one centre terminal")
    parser.add_argument("--sheet", action="append", default=[], help="LAYER=OHMS sheet resistance override")
    parser.add_argument("--via", action="append", default=[], help="CUT=OHMS resistance a cut override")
    parser.add_argument("--rail-layer", default="M1", help="layer of the followpins that feed the top's cells")
    parser.add_argument("--step-um", type=float, default=1.35, help="longest piece of a partition strap")
    parser.add_argument("--strip-um", type=float, default=5.0, help="via arrays longer than this are spread")
    parser.add_argument("--tolerance", type=float, default=1e-9, help="relative residual bound of the solver")
    parser.add_argument("--max-iterations", type=int, default=40000)
    parser.add_argument("--power-net", default="VDD", help="net whose voltage_map gives the supply")
    parser.add_argument("--map", help="write every node's layer, place and drop to this .npz")
    parser.add_argument("--out", required=True, help="result JSON")
    return parser.parse_args()


def main():
    args = parse_arguments()
    began = time.time()
    try:
        result = run(args, began)
    except CheckError as error:
        print(f"TOP IR CHECK FAILED: {error}")
        return 1
    return 0 if result else 1


def run(args, began):
    kit = resistances(args)
    sources = read_sources(args.sources, args.nets)

    # powers
    if args.part_power is not None:
        part_mw, part_from = args.part_power, "given by argument"
    elif args.part_report:
        part_mw, part_from = read_power(args.part_report, args.part_master, "the partition's sign-off report"), args.part_report
    else:
        raise CheckError("no partition power: give --part-report or --part-power")

    macros_lef = read_macros(args.part_lef)
    if args.part_master not in macros_lef:
        raise CheckError(f"{args.part_lef} holds no macro {args.part_master}")
    for path in args.macro_lef:
        macros_lef.update(read_macros(path))
    design = read_def(args.def_path, args.nets, set(macros_lef))
    units = design["units"]
    partitions = [c for c in design["components"] if c[1] == args.part_master]
    if not partitions:
        raise CheckError(f"{args.def_path}: no instance of {args.part_master} in COMPONENTS")
    sites = read_sites(args.site_lef)
    row_sites = {row[1] for row in design["rows"]}
    for site in row_sites:
        if site not in sites:
            raise CheckError(f"{args.site_lef}: no SITE {site}, which the DEF's rows use")
    if len(row_sites) != 1:
        raise CheckError(f"rows of several sites {sorted(row_sites)}")
    site_size = sites[row_sites.pop()]

    if args.top_power is not None:
        top_mw, top_from = args.top_power, "given by argument"
    elif args.top_report:
        whole = read_power(args.top_report, design.get("name"), "the top's sign-off report")
        top_mw = whole - len(partitions) * part_mw
        top_from = f"{args.top_report} ({whole:.2f} mW less {len(partitions)} x {part_mw:.2f} mW)"
        if top_mw <= 0:
            raise CheckError(f"the top's power figure {whole:.2f} mW is not above its {len(partitions)} partitions' "
                             f"{len(partitions) * part_mw:.2f} mW; give --top-power")
    else:
        raise CheckError("no top power: give --top-report or --top-power")

    part_boxes = []
    for name, master, x, y, orient in partitions:
        width, height = macros_lef[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        part_boxes.append((x, y, x + round(width * units), y + round(height * units)))
    macro_boxes = []
    for name, master, x, y, orient in design["components"]:
        if master == args.part_master:
            continue
        width, height = macros_lef[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        macro_boxes.append((name, (x, y, x + round(width * units), y + round(height * units))))
    rows = row_boxes(design, site_size, part_boxes)

    mode = "point" if args.point_load else "distributed"
    print("top ir: estimate; the power rests on the SRAM macros' assumed power, so every figure below is an estimate")
    print(f"top ir: {args.def_path}, {len(partitions)} x {args.part_master} from {args.part_lef}, loads {mode}")
    results = {}
    used_layers, used_cuts = set(), set()
    networks = {}
    for net in args.nets:
        supply, supply_from = read_supply(args, args.power_net)
        network = build_network(args, design, net, kit, partitions, macros_lef, args.part_master, sources[net], supply)
        networks[net] = (network, supply, supply_from)
        used_layers.update(network["wires"].layer)
        used_cuts.update(network["used_cuts"])
    print_resistances(args, kit, used_layers, used_cuts)
    print(f"top ir: supply {networks[args.nets[0]][1]:g} V ({networks[args.nets[0]][2]})")
    print(f"top ir: power of each {args.part_master} {part_mw:.3f} mW ({part_from}); the top's own {top_mw:.3f} mW ({top_from})")
    if args.point_load:
        print("top ir: calibration, each partition loaded at one terminal tied to every strap at its middle, as the sign-off does")
    else:
        print(f"top ir: each partition's current spread along its straps by length, in pieces of at most {args.step_um:g} um")
    print(f"top ir: the top's own current spread over {len(rows)} rows outside the partitions by area, at their {args.rail_layer} followpins")

    verdict_ok = True
    maps = {}
    for net in args.nets:
        network, supply, _ = networks[net]
        total = network["total"]
        loads = np.zeros(total)
        part_amps = part_mw / 1000.0 / supply
        top_amps = top_mw / 1000.0 / supply
        partition_loads(network, loads, part_amps, args.point_load)
        carried = row_loads(network, loads, rows, top_amps, args.rail_layer, units)
        check_pieces(network, loads, units)
        started = time.time()
        drop, iterations, residual, fed_amps = solve(network, loads, args.tolerance, args.max_iterations)
        solve_seconds = time.time() - started
        drawn = loads.sum()
        if abs(fed_amps - drawn) > 1e-6 * drawn + 1e-9:
            raise CheckError(f"net {net}: the feed points carry {fed_amps:.6f} A against {drawn:.6f} A drawn")

        pin_nodes = []
        for name, straps in network["pin_wires"].items():
            for index in straps:
                pin_nodes.extend(network["node_of"][index].values())
        pin_nodes = np.unique(network["parent"][np.array(pin_nodes, dtype=np.int64)])
        if args.point_load:
            pin_nodes = np.array([network["parent"][node] for node in network["terminal"].values()])
        pin_worst = pin_nodes[np.argmax(drop[pin_nodes])]
        cell_nodes = np.flatnonzero(carried)
        cell_worst = cell_nodes[np.argmax(drop[cell_nodes])]
        entry = {"supply_v": supply, "load_a": float(drawn), "feed_points": len(sources[net]),
                 "nodes": int(total), "resistors": int(network["a"].size), "iterations": iterations,
                 "residual": float(residual), "solve_s": round(solve_seconds, 1)}
        for key, node in (("partition_pins", pin_worst), ("top_cells", cell_worst)):
            text, layer, x, y = describe(network, node, rows, macro_boxes, units)
            entry[key] = {"drop_mv": float(drop[node] * 1000.0), "drop_pct": float(drop[node] / supply * 100.0),
                          "at": text, "layer": layer, "x_um": x, "y_um": y}
        if args.point_load:
            entry["terminals"] = {name: float(drop[network["parent"][node]] * 1000.0)
                                  for name, node in network["terminal"].items()}
        worst = max(entry["partition_pins"]["drop_pct"], entry["top_cells"]["drop_pct"])
        entry["drop_pct"] = worst
        entry["drop_mv"] = worst * supply * 10.0
        entry["verdict"] = "pass" if worst <= args.limit else "fail"
        verdict_ok = verdict_ok and entry["verdict"] == "pass"
        results[net] = entry
        notes = ", ".join(f"{count} {name} on no {layer} wire" for (name, layer), count in sorted(network["dangling"].items()))
        print(f"top ir: {net}: {total} nodes, {network['a'].size} resistors, {len(sources[net])} feed points, "
              f"{drawn:.4f} A drawn, {network['strips']} via arrays spread along their wires")
        if notes:
            print(f"top ir: {net}: via ends left open (macro pins are not modelled): {notes}")
        print(f"top ir: {net}: solved in {iterations} iterations, relative residual {residual:.1e}, {solve_seconds:.1f} s; "
              f"feed points carry {fed_amps:.4f} A")
        if args.point_load:
            print(f"top ir: {net}: terminal drop " + ", ".join(f"{name} {mv:.2f} mV" for name, mv in entry["terminals"].items()))
        if args.map:
            maps[net] = node_map(network, drop, kit, units)
        entry["straps"] = strap_currents(network, drop, units)
        for name, item in entry["straps"].items():
            largest = ", ".join(f"{amp:.1f} mA at x = {x:.3f}" for x, amp in item["largest"])
            print(f"top ir: {net}: {name}: {item['total_ma']:.1f} mA in the vias onto its pins from {item['straps']} straps, "
                  f"the largest {largest}")

    print(f"{'rail':<5} {'where':<15} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  at")
    for net, entry in results.items():
        for key, label in (("partition_pins", "partition pins"), ("top_cells", "top cells")):
            item = entry[key]
            print(f"{net:<5} {label:<15} {item['drop_mv']:>8.2f} {item['drop_pct']:>7.3f} {args.limit:>8.2f}  {item['at']}")
    for net, entry in results.items():
        print(f"{net:<5} {'worst':<15} {entry['drop_mv']:>8.2f} {entry['drop_pct']:>7.3f} {args.limit:>8.2f}  {entry['verdict']} (estimate)")

    summary = {
        "name": "kve", "estimate": True, "loads": mode, "limit_pct": args.limit,
        "power_mw": {"partition": part_mw, "partitions": len(partitions), "top_own": top_mw},
        "resistance": {"sheet_ohm_sq": {m: kit["sheet"][m] for m in sorted(used_layers)},
                       "cut_ohm": {c: kit["cut_ohms"][c] for c in sorted(used_cuts)},
                       "sources": [args.rcx_rules, args.set_rc] + (["--sheet " + s for s in args.sheet])
                       + (["--via " + s for s in args.via])},
        "nets": results, "seconds": round(time.time() - began, 1),
        "verdict": "pass" if verdict_ok else "fail",
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.map:
        np.savez_compressed(args.map, layers=np.array(kit["metals"]),
                            **{f"{net}_{key}": value for net, table in maps.items() for key, value in table.items()})
    with open(args.out, "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"top ir: result in {args.out}, {time.time() - began:.0f} s in all")
    if not verdict_ok:
        failed = [net for net, entry in results.items() if entry["verdict"] != "pass"]
        print(f"TOP IR CHECK FAILED: estimated drop over {args.limit:g}% on {', '.join(failed)}")
        return False
    print("TOP IR CHECK PASSED (estimate)")
    return True


def read_sites(path):
    sites = {}
    name = None
    with open(need_file(path, "site LEF")) as stream:
        for line in stream:
            fields = line.replace(";", " ").split()
            if len(fields) == 2 and fields[0] == "SITE":
                name = fields[1]
            elif name and fields and fields[0] == "SIZE" and len(fields) >= 4:
                sites[name] = (float(fields[1]), float(fields[3]))
                name = None
            elif fields and fields[0] == "END":
                name = None
    if not sites:
        raise CheckError(f"{path}: no SITE with a SIZE")
    return sites


if __name__ == "__main__":
    sys.exit(main())
