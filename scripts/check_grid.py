#!/usr/bin/env python3
# ============================================================================
# check_grid.py  Top grid straps and partition vias against the plan
# ============================================================================

import argparse
import bisect
import re
import sys

from check_ir_total import CheckError
from check_top_ir import need_file, place, read_macros

NETS = ("VDD", "VSS")
POWER, GROUND = NETS
PIN_LAYER, STRAP_LAYER = "M6", "M7"
LISTED = 40

OPTION_FLAGS = {"followpins"}
OPTION_VALUES = {"grid", "layer", "width", "spacing", "pitch", "offset", "nets",
                 "number_of_straps", "starts_with"}


# ============================================================================
# Plan and kit
# ============================================================================

def tcl_words(text):
    return [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", text)]


def read_plan(path):
    requests = []
    with open(need_file(path, "grid plan")) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("#") or not line.strip():
                continue
            words = tcl_words(line)
            where = f"{path}:{number}"
            try:
                grid = words[0]
                area = [float(value) for value in words[1:5]]
            except (IndexError, ValueError):
                raise CheckError(f"{where}: unparsed plan line: {line.strip()}")
            options = {}
            index = 5
            while index < len(words):
                key = words[index].lstrip("-")
                if key in OPTION_FLAGS:
                    options[key] = True
                    index += 1
                elif key in OPTION_VALUES and index + 1 < len(words):
                    options[key] = words[index + 1]
                    index += 2
                else:
                    raise CheckError(f"{where}: option {words[index]} is not modelled by this check")
            for key in ("grid", "layer", "width"):
                if key not in options:
                    raise CheckError(f"{where}: request without -{key}")
            if options["grid"] != grid:
                raise CheckError(f"{where}: request of grid {options['grid']} filed under {grid}")
            requests.append({"grid": grid, "area": area, "options": options, "line": number})
    if not requests:
        raise CheckError(f"{path}: no strap request")
    return requests


def read_directions(path):
    directions = {}
    layer = None
    with open(need_file(path, "technology LEF")) as stream:
        for line in stream:
            fields = line.replace(";", " ").split()
            if len(fields) == 2 and fields[0] == "LAYER":
                layer = fields[1]
            elif layer and len(fields) == 2 and fields[0] == "DIRECTION" and layer not in directions:
                directions[layer] = fields[1]
            elif len(fields) == 2 and fields[0] == "END" and fields[1] == layer:
                layer = None
    if not directions:
        raise CheckError(f"{path}: no routing layer with a DIRECTION")
    return directions


# ============================================================================
# Planned straps
# ============================================================================

# The grid generator steps from the area's low edge plus the offset, one
# group a pitch, and keeps a strap while its centre lies on or inside the
# area's high edge, so the last strap may stand out by half its width.
def plan_straps(request, directions, units):
    options = request["options"]
    layer = options["layer"]
    where = f"plan line {request['line']}"
    direction = directions.get(layer)
    if direction not in ("VERTICAL", "HORIZONTAL"):
        raise CheckError(f"{where}: layer {layer} has no routing direction in the technology LEF")
    request["vertical"] = direction == "VERTICAL"

    def dbu(key, default=None):
        if key not in options:
            if default is None:
                raise CheckError(f"{where}: request without -{key}")
            return default
        try:
            return round(float(options[key]) * units)
        except ValueError:
            raise CheckError(f"{where}: -{key} {options[key]} is not a number")

    x0, y0, x1, y1 = (round(value * units) for value in request["area"])
    request["box"] = (x0, y0, x1, y1)
    start, end = (x0, x1) if request["vertical"] else (y0, y1)
    width = dbu("width")
    request["width_dbu"] = width
    # Without -nets a group starts with the ground net, as in the DEF.
    if "nets" in options:
        nets = options["nets"].split()
    elif options.get("starts_with", "GROUND") == "POWER":
        nets = [POWER, GROUND]
    else:
        nets = [GROUND, POWER]
    if len(nets) > 1 and "spacing" not in options:
        raise CheckError(f"{where}: two nets without -spacing are not modelled by this check")
    spacing = dbu("spacing", 0)
    pitch = dbu("pitch", 0)
    offset = dbu("offset", 0)
    count = int(options.get("number_of_straps", 0))
    if pitch <= 0 and count == 0:
        raise CheckError(f"{where}: neither a pitch nor a number of straps")

    straps = []
    groups = 0
    position = start + offset
    while position <= end:
        centre = position
        for net in nets:
            if centre > end or centre - width // 2 >= end:
                return straps
            straps.append((net, centre))
            centre += width + spacing
        groups += 1
        if count and groups == count:
            break
        position += pitch
    return straps


# ============================================================================
# DEF
# ============================================================================

def read_def(path, master):
    """Units, generated vias, the partitions and the supply nets' routing."""
    design = {"units": None, "vias": {}, "components": [], "wires": {net: [] for net in NETS},
              "net_vias": {net: [] for net in NETS}}
    section = None
    statement = ""
    net = None
    routed = False
    closed = False
    with open(need_file(path, "top DEF")) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if section is None:
                if fields[0] == "UNITS" and len(fields) >= 4:
                    design["units"] = int(fields[3])
                elif fields[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = fields[0]
                elif fields[0] == "NETS":
                    break
                continue
            if fields[0] == "END" and len(fields) >= 2 and fields[1] == section:
                closed = closed or section == "SPECIALNETS"
                section = None
                continue
            if section in ("VIAS", "COMPONENTS"):
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "VIAS":
                    read_via(design, text, where)
                else:
                    read_component(design, text, master, where)
                continue
            if fields[0] == "-":
                net = fields[1] if fields[1] in design["wires"] else None
                routed = False
            elif fields[0] == "(" and not routed:
                pass
            elif fields[0] == ";" or line.strip().startswith("+ USE"):
                pass
            elif net is None:
                continue
            elif fields[0] == "NEW" or fields[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
                routed = True
                read_route(design, net, line, where)
            else:
                raise CheckError(f"{where}: unparsed SPECIALNETS line: {line.strip()}")
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not closed:
        raise CheckError(f"{path}: no complete SPECIALNETS section")
    for name in NETS:
        if not design["wires"][name]:
            raise CheckError(f"{path}: net {name} has no wire in SPECIALNETS")
    return design


def read_via(design, text, where):
    words = text.replace("(", " ").replace(")", " ").replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise CheckError(f"{where}: unparsed via definition: {text.strip()}")
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers = {words[index + 1], words[index + 3]}
        elif word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
    design["vias"][words[1]] = layers


def read_component(design, text, master, where):
    words = text.split()
    if len(words) < 3 or words[0] != "-" or words[2] != master:
        return
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        raise CheckError(f"{where}: {words[1]} is not placed")
    design["components"].append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))


def read_route(design, net, line, where):
    words = line.replace(";", " ").split()
    words = words[1:] if words[0] == "NEW" else words[2:]
    try:
        layer, width = words[0], int(words[1])
    except (IndexError, ValueError):
        raise CheckError(f"{where}: unparsed SPECIALNETS line: {line.strip()}")
    index = 2
    shape = None
    while index + 2 < len(words) and words[index] == "+":
        if words[index + 1] == "SHAPE":
            shape = words[index + 2]
        elif words[index + 1] not in ("STYLE", "MASK"):
            raise CheckError(f"{where}: + {words[index + 1]} is not read by this check: {line.strip()}")
        index += 3
    points = []
    rest = words[index:]
    while len(rest) >= 4 and rest[0] == "(" and rest[3] == ")":
        x = points[-1][0] if rest[1] == "*" and points else rest[1]
        y = points[-1][1] if rest[2] == "*" and points else rest[2]
        try:
            points.append((int(x), int(y)))
        except ValueError:
            raise CheckError(f"{where}: unparsed point: {line.strip()}")
        rest = rest[4:]
    if not points:
        raise CheckError(f"{where}: no point: {line.strip()}")
    if len(rest) == 1 and len(points) == 1:
        design["net_vias"][net].append((rest[0], points[0][0], points[0][1], where))
    elif not rest and len(points) == 2:
        (x0, y0), (x1, y1) = points
        design["wires"][net].append((layer, width, x0, y0, x1, y1, shape, where))
    else:
        raise CheckError(f"{where}: neither a two-point wire nor a single via: {line.strip()}")


# ============================================================================
# Straps in the DEF
# ============================================================================

def stripe_wires(design, directions):
    """Straight SHAPE STRIPE wires as (layer, net, width, centre, low, high)."""
    wires = []
    odd = []
    for net in NETS:
        for layer, width, x0, y0, x1, y1, shape, _ in design["wires"][net]:
            if shape != "STRIPE":
                continue
            vertical = directions.get(layer) == "VERTICAL"
            if (vertical and x0 != x1) or (not vertical and y0 != y1):
                odd.append(f"{layer} {net} wire ({x0} {y0}) ({x1} {y1}) across the layer's direction")
                continue
            if vertical:
                wires.append((layer, net, width, x0, min(y0, y1), max(y0, y1)))
            else:
                wires.append((layer, net, width, y0, min(x0, x1), max(x0, x1)))
    return wires, odd


# A strap is cut back to the outer edge of the last strap that it meets on
# the layer below or above, which may stand outside the area by half that
# strap's width.
def end_allowance(requests, metals):
    widest = {}
    for request in requests:
        layer = request["options"]["layer"]
        widest[layer] = max(widest.get(layer, 0), request["width_dbu"])
    allowance = {}
    for layer in widest:
        index = metals.index(layer) if layer in metals else -1
        neighbours = [metals[i] for i in (index - 1, index + 1) if 0 <= i < len(metals)] if index >= 0 else []
        allowance[layer] = max([widest.get(name, 0) for name in neighbours] + [0]) // 2
    return allowance


def contains(request, wire, allowance):
    _, _, width, centre, low, high = wire
    x0, y0, x1, y1 = request["box"]
    across, along = ((x0, x1), (y0, y1)) if request["vertical"] else ((y0, y1), (x0, x1))
    return (across[0] <= centre <= across[1]
            and low >= along[0] - allowance and high <= along[1] + allowance)


def match_straps(requests, wires, allowance):
    """Each wire goes to the smallest grid area that holds it and plans it."""
    planned = {}
    for index, request in enumerate(requests):
        for net, centre in request["straps"]:
            planned[(index, net, centre)] = 0
    by_layer = {}
    for index, request in enumerate(requests):
        by_layer.setdefault(request["options"]["layer"], []).append(index)
    for indices in by_layer.values():
        indices.sort(key=lambda i: (requests[i]["box"][2] - requests[i]["box"][0])
                     * (requests[i]["box"][3] - requests[i]["box"][1]))
    unplanned = []
    for wire in wires:
        layer, net, width, centre, low, high = wire
        owner = None
        for index in by_layer.get(layer, []):
            request = requests[index]
            if request["width_dbu"] != width or not contains(request, wire, allowance.get(layer, 0)):
                continue
            if (index, net, centre) in planned:
                owner = index
                break
        if owner is None:
            unplanned.append(wire)
        else:
            planned[(owner, net, centre)] += 1
    return planned, unplanned


# ============================================================================
# Partition pins and their vias
# ============================================================================

def partition_crossings(design, macros, master, wires, units):
    """Crossings of each partition's M6 supply pins with the top's M7 straps."""
    lef = macros[master]
    results = []
    straps = {net: [w for w in wires if w[0] == STRAP_LAYER and w[1] == net] for net in NETS}
    vias = {net: [] for net in NETS}
    for net in NETS:
        for name, x, y, where in design["net_vias"][net]:
            if name not in design["vias"]:
                raise CheckError(f"{where}: via {name} of net {net} is not defined in the VIAS section")
            if design["vias"][name] >= {PIN_LAYER, STRAP_LAYER}:
                vias[net].append((x, y))
        vias[net].sort()
    for name, x, y, orient in sorted(design["components"]):
        origin = (x / units, y / units)
        rows = []
        for net in NETS:
            pin = lef["pins"].get(net)
            if pin is None:
                raise CheckError(f"{master} has no pin {net} in its LEF")
            rects = [place(box, origin, orient, lef["size"]) for layer, box in pin["rects"] if layer == PIN_LAYER]
            if not rects:
                raise CheckError(f"{master} pin {net} has no {PIN_LAYER} shape in its LEF")
            crossings = []
            for rect in rects:
                px0, py0, px1, py1 = (round(value * units) for value in rect)
                for _, _, width, centre, low, high in straps[net]:
                    sx0, sx1 = centre - width // 2, centre + width // 2
                    box = (max(px0, sx0), max(py0, low), min(px1, sx1), min(py1, high))
                    if box[0] < box[2] and box[1] < box[3]:
                        crossings.append(box)
            points = vias[net]
            covered = []
            for box in crossings:
                first = bisect.bisect_left(points, (box[0], box[1]))
                last = bisect.bisect_right(points, (box[2], box[3]))
                covered.append(any(box[1] <= vy <= box[3] for _, vy in points[first:last]))
            rows.append((net, crossings, covered))
        results.append((name, rows))
    return results


# ============================================================================
# Run
# ============================================================================

def um(value, units):
    return f"{value / units:.3f}"


def listed(lines):
    shown = lines[:LISTED]
    if len(lines) > LISTED:
        shown.append(f"  ... and {len(lines) - LISTED} more")
    return shown


def check(args):
    directions = read_directions(args.tech_lef)
    metals = [layer for layer in directions if re.fullmatch(r"M\d+", layer)]
    requests = read_plan(args.plan)
    macros = read_macros(args.part_lef)
    if args.part_master not in macros:
        raise CheckError(f"{args.part_lef}: no macro {args.part_master}")
    design = read_def(args.def_path, args.part_master)
    units = design["units"]

    followpins = []
    straps = []
    for request in requests:
        if request["options"].get("followpins"):
            followpins.append(request["options"]["layer"])
            continue
        request["straps"] = plan_straps(request, directions, units)
        if not request["straps"]:
            raise CheckError(f"plan line {request['line']}: the request gives no strap")
        straps.append(request)
    wires, odd = stripe_wires(design, directions)
    allowance = end_allowance(straps, metals)
    planned, unplanned = match_straps(straps, wires, allowance)

    failures = []
    print(f"check_grid {args.def_path} against {args.plan}")
    print(f"{'layer':<6} {'net':<4} {'planned':>8} {'found':>6} {'unplanned':>10}")
    layers = sorted({r["options"]["layer"] for r in straps} | {w[0] for w in wires},
                    key=lambda name: metals.index(name) if name in metals else len(metals))
    for layer in layers:
        for net in NETS:
            keys = [key for key in planned if straps[key[0]]["options"]["layer"] == layer and key[1] == net]
            found = sum(1 for key in keys if planned[key])
            extra = sum(1 for wire in unplanned if wire[0] == layer and wire[1] == net)
            print(f"{layer:<6} {net:<4} {len(keys):>8} {found:>6} {extra:>10}")
    for layer in followpins:
        print(f"{layer:<6} followpins, not counted")

    missing = []
    for (index, net, centre), count in sorted(planned.items(), key=lambda item: (item[0][0], item[0][2])):
        if count == 0:
            request = straps[index]
            axis = "x" if request["vertical"] else "y"
            missing.append(f"  {request['options']['layer']} {net} strap at {axis}={um(centre, units)} "
                           f"(grid {request['grid']}, plan line {request['line']}) is missing from the DEF")
    extra_lines = []
    for layer, net, width, centre, low, high in unplanned:
        axis = "x" if directions.get(layer) == "VERTICAL" else "y"
        extra_lines.append(f"  {layer} {net} strap at {axis}={um(centre, units)}, width {um(width, units)}, "
                           f"from {um(low, units)} to {um(high, units)} is planned by no request")
    if missing:
        failures.append(f"{len(missing)} planned straps missing")
        print(f"FAIL {len(missing)} planned straps missing:")
        print("\n".join(listed(missing)))
    if extra_lines or odd:
        failures.append(f"{len(extra_lines) + len(odd)} straps planned by no request")
        print(f"FAIL {len(extra_lines) + len(odd)} straps planned by no request:")
        print("\n".join(listed(extra_lines + [f"  {text}" for text in odd])))

    results = partition_crossings(design, macros, args.part_master, wires, units)
    if len(results) != args.partitions:
        failures.append(f"{len(results)} instances of {args.part_master}, expected {args.partitions}")
        print(f"FAIL {len(results)} instances of {args.part_master} in the DEF, expected {args.partitions}")
    print(f"{'partition':<10} {'net':<4} {'crossings':>10} {'vias':>6}")
    open_lines = []
    for name, rows in results:
        for net, crossings, covered in rows:
            print(f"{name:<10} {net:<4} {len(crossings):>10} {sum(covered):>6}")
            if not crossings:
                open_lines.append(f"  {name} {net}: no {STRAP_LAYER} strap crosses its {PIN_LAYER} pins")
            for box, done in zip(crossings, covered):
                if not done:
                    open_lines.append(f"  {name} {net}: {PIN_LAYER} pin meets {STRAP_LAYER} strap at "
                                      f"x={um((box[0] + box[2]) // 2, units)} y={um((box[1] + box[3]) // 2, units)} "
                                      f"without a via")
    if open_lines:
        failures.append(f"{len(open_lines)} partition pin crossings without a via")
        print(f"FAIL {len(open_lines)} partition pin crossings without a via:")
        print("\n".join(listed(open_lines)))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-master", default="kve_part")
    parser.add_argument("--partitions", type=int, default=4)
    args = parser.parse_args()
    try:
        failures = check(args)
    except CheckError as error:
        print(f"GRID CHECK FAILED: {error}")
        return 1
    if failures:
        print(f"GRID CHECK FAILED: {'; '.join(failures)}")
        return 1
    print("GRID CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
