#!/usr/bin/env python3
# ============================================================================
# bump_picture.py  Supply bumps over the top's M8 and M9 straps
# ============================================================================

import argparse
import re
import sys

from bump_map import BumpMapError, NAME, NETS, read_bumps

STRIPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
BLOCKAGE = re.compile(r"^\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
STRAP_LAYERS = ("M8", "M9")
KEEPOUT_LAYERS = tuple(f"M{index}" for index in range(1, 8))

VDD_COLOURS = {"M8": 0xf2b8b0, "M9": 0xd0483c, "bump": 0x6e0f08}
VSS_COLOURS = {"M8": 0xb4c4ee, "M9": 0x3f63c8, "bump": 0x0b2060}


class PictureError(Exception):
    pass


# ============================================================================
# Layout and bump map
# ============================================================================

def read_def(path, part_master):
    units = die = None
    section = net = None
    stripes = {(net, layer): [] for net in NETS for layer in STRAP_LAYERS}
    blocked = {}
    partitions = []
    try:
        stream = open(path)
    except OSError as error:
        raise PictureError(f"cannot read the layout {path}: {error.strerror}")
    with stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            if re.match(r"(COMPONENTS|BLOCKAGES|SPECIALNETS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) == part_master:
                    partitions.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
            elif section == "BLOCKAGES":
                match = BLOCKAGE.match(line)
                if match:
                    box = tuple(int(value) for value in match.group(2, 3, 4, 5))
                    blocked.setdefault(box, set()).add(match.group(1))
            elif section == "SPECIALNETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = STRIPE.search(line)
                if match and (net, match.group(1)) in stripes:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    stripes[(net, match.group(1))].append((int(match.group(2)), x0, y0, x1, y1))

    if units is None or die is None or len(die) != 4:
        raise PictureError(f"{path}: no UNITS or DIEAREA line")
    for key, found in stripes.items():
        if not found:
            raise PictureError(f"{path}: no {key[1]} stripe of {key[0]} in SPECIALNETS")
    keepouts = [box for box, layers in blocked.items() if set(KEEPOUT_LAYERS) <= layers]
    if len(keepouts) != 1:
        raise PictureError(f"{path}: {len(keepouts)} boxes blocked on every layer from M1 to M7, expected one keep-out")
    if not partitions:
        raise PictureError(f"{path}: no instance of {part_master} in COMPONENTS")

    scale = 1.0 / units
    return {"die": [value * scale for value in die], "keepout": [value * scale for value in keepouts[0]],
            "partitions": [(name, x * scale, y * scale, orient) for name, x, y, orient in partitions],
            "stripes": {key: [(width * scale, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
                              for width, x0, y0, x1, y1 in found] for key, found in stripes.items()}}


def read_size(lef_path, master):
    try:
        text = open(lef_path).read()
    except OSError as error:
        raise PictureError(f"cannot read the abstract {lef_path}: {error.strerror}")
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not match:
        raise PictureError(f"{lef_path}: no SIZE of {master}")
    return float(match.group(1)), float(match.group(2))


def bump_sites(bumps):
    """Pitch, origin and the sites that the map leaves out, from the names B_column_row."""
    places = {}
    for name, (net, x, y, _) in bumps.items():
        column, row = (int(value) for value in NAME.match(name).groups())
        places[(column, row)] = (net, x, y)
    columns = sorted({column for column, _ in places})
    rows = sorted({row for _, row in places})
    xs = {column: x for (column, _), (_, x, _) in places.items()}
    ys = {row: y for (_, row), (_, _, y) in places.items()}
    if len(columns) < 2 or len(rows) < 2:
        raise PictureError("the bump map holds fewer than two columns or rows")
    pitch = (xs[columns[-1]] - xs[columns[0]]) / (columns[-1] - columns[0])
    origin = (xs[columns[0]] - columns[0] * pitch, ys[rows[0]] - rows[0] * pitch)
    for (column, row), (_, x, y) in places.items():
        if abs(x - origin[0] - column * pitch) > 1e-3 or abs(y - origin[1] - row * pitch) > 1e-3:
            raise PictureError(f"bump B_{column:02d}_{row:02d} is off the grid of pitch {pitch:.3f} um")
    missing = [(column, row) for column in range(columns[0], columns[-1] + 1)
               for row in range(rows[0], rows[-1] + 1) if (column, row) not in places]
    return pitch, origin, missing


# ============================================================================
# Drawing
# ============================================================================

def frame(db, box, width):
    outer = db.DPolygon(db.DBox(*box))
    inner = db.DBox(box[0] + width, box[1] + width, box[2] - width, box[3] - width)
    return db.Region(outer.to_itype(0.001)) - db.Region(db.DPolygon(inner).to_itype(0.001))


def draw(arguments, layout_data, part_size, bumps, column):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kve_bumps")
    layers = {}

    def layer(name, number):
        layers[name] = layout.layer(number, 0)
        return top.shapes(layers[name])

    # straps, lower layer first
    for index, layer_name in enumerate(STRAP_LAYERS):
        for net_index, net in enumerate(NETS):
            shapes = layer(f"{layer_name} {net}", 10 * (index + 1) + net_index)
            for width, x0, y0, x1, y1 in layout_data["stripes"][(net, layer_name)]:
                half = width / 2.0
                if x0 == x1:
                    shapes.insert(db.DBox(x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                else:
                    shapes.insert(db.DBox(min(x0, x1), y0 - half, max(x0, x1), y0 + half))

    die = layout_data["die"]
    part_width, part_height = part_size
    shapes = layer("partitions", 30)
    for _, x, y, orient in layout_data["partitions"]:
        size = (part_height, part_width) if orient in ("E", "W", "FE", "FW") else (part_width, part_height)
        shapes.insert(frame(db, (x, y, x + size[0], y + size[1]), 1.2))
    layer("die", 31).insert(frame(db, die, 1.5))
    layer("keepout", 32).insert(db.DBox(*layout_data["keepout"]))

    pitch, origin, missing = bump_sites(bumps)
    for net_index, net in enumerate(NETS):
        shapes = layer(f"bump {net}", 40 + net_index)
        for bump_net, x, y, size in bumps.values():
            if bump_net == net:
                shapes.insert(db.DBox(x - size / 2.0, y - size / 2.0, x + size / 2.0, y + size / 2.0))
    pad = next(iter(bumps.values()))[3]
    shapes = layer("left out", 42)
    for site_column, site_row in missing:
        x, y = origin[0] + site_column * pitch, origin[1] + site_row * pitch
        shapes.insert(db.DBox(x - pad / 2.0, y - pad / 2.0, x + pad / 2.0, y + pad / 2.0))

    # zoom on one bump column, beside the die
    centre = origin[0] + column * pitch
    first_row, last_row = arguments.zoom_rows
    window = (centre - 0.6 * pitch, origin[1] + first_row * pitch - 0.3 * pitch,
              centre + 0.6 * pitch, origin[1] + last_row * pitch + 0.3 * pitch)
    magnify = (die[3] - die[1] - 20.0) / (window[3] - window[1])
    zoom_x = die[2] + 45.0
    zoom_y = die[1] + 10.0
    clipped = layout.clip(top.cell_index(), db.DBox(*window).to_itype(layout.dbu))
    top.insert(db.DCellInstArray(clipped, db.DCplxTrans(magnify, 0, False, zoom_x - window[0] * magnify,
                                                         zoom_y - window[1] * magnify)))
    zoom_box = (zoom_x, zoom_y, zoom_x + (window[2] - window[0]) * magnify, zoom_y + (window[3] - window[1]) * magnify)
    shapes = layer("frames", 50)
    shapes.insert(frame(db, window, 1.2))
    shapes.insert(frame(db, zoom_box, 1.2))

    # labels and legend
    texts = layer("labels", 60)

    def label(text, x, y, size=7.0):
        item = db.DText(text, db.DTrans(db.DVector(x, y)))
        item.size = size
        texts.insert(item)

    label(f"kve, {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, bumps over the M8 and M9 straps",
          die[0], die[3] + 10.0, 9.0)
    label(f"bump column {column}, x = {centre:.0f} um", zoom_box[0], zoom_box[3] + 14.0, 7.0)
    label(f"rows {first_row} to {last_row}, {magnify:.2f}x", zoom_box[0], zoom_box[3] + 4.0, 7.0)
    for name, x, y, _ in layout_data["partitions"]:
        label(name, x + 4.0, y + 4.0, 7.0)
    for name, (_, x, y, _) in bumps.items():
        if window[0] < x < window[2] and window[1] < y < window[3]:
            label(name, zoom_box[2] + 4.0, zoom_y + (y - window[1]) * magnify - 3.0, 6.0)
    for site_column, site_row in missing:
        x, y = origin[0] + site_column * pitch, origin[1] + site_row * pitch
        if window[0] < x < window[2] and window[1] < y < window[3]:
            label(f"B_{site_column:02d}_{site_row:02d}", zoom_box[2] + 4.0, zoom_y + (y - window[1]) * magnify + 1.0, 6.0)
            label("left out", zoom_box[2] + 4.0, zoom_y + (y - window[1]) * magnify - 8.0, 6.0)

    legend = [("M9 VDD", "M9 VDD"), ("M9 VSS", "M9 VSS"), ("M8 VDD", "M8 VDD"), ("M8 VSS", "M8 VSS"),
              ("bump VDD", "VDD bump"), ("bump VSS", "VSS bump"), ("left out", "bump site left out"),
              ("keepout", "keep-out"), ("partitions", "partition")]
    x = die[0]
    y = die[1] - 24.0
    for name, text in legend:
        top.shapes(layers[name]).insert(db.DBox(x, y, x + 12.0, y + 12.0))
        label(text, x + 16.0, y + 2.0, 7.0)
        x += 16.0 + 7.0 * 0.8 * len(text) + 16.0

    # view
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("default-text-size", "7"),
                       ("no-stipple", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)

    styles = {
        "M8 VDD": (VDD_COLOURS["M8"], 0, 1),
        "M8 VSS": (VSS_COLOURS["M8"], 0, 1),
        "M9 VDD": (VDD_COLOURS["M9"], 0, 1),
        "M9 VSS": (VSS_COLOURS["M9"], 0, 1),
        "partitions": (0x505050, 0, 1),
        "die": (0x000000, 0, 1),
        "keepout": (0x202020, 5, 2),
        "bump VDD": (VDD_COLOURS["bump"], 9, 3),
        "bump VSS": (VSS_COLOURS["bump"], 9, 3),
        "left out": (0x202020, 1, 2),
        "frames": (0x000000, 0, 1),
        "labels": (0x000000, 0, 1),
    }
    for name, (colour, pattern, width) in styles.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    extent = (die[0] - 8.0, die[1] - 32.0, zoom_box[2] + 60.0, die[3] + 28.0)
    width = int(round((extent[2] - extent[0]) * arguments.scale))
    height = int(round((extent[3] - extent[1]) * arguments.scale))
    view.save_image_with_options(arguments.out, width, height, 0, 2, 0, db.DBox(*extent), False)
    return width, height, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-master", default="kve_part")
    parser.add_argument("--column", type=int, default=11)
    parser.add_argument("--zoom-rows", type=int, nargs=2, default=(4, 7))
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        import klayout.lay  # noqa: F401
    except ImportError:
        print(f"bump picture: {sys.executable} has no klayout module; run it with the Python of PYTHON_EXE",
              file=sys.stderr)
        return 1

    try:
        bumps = read_bumps(arguments.bumps)
        part_size = read_size(arguments.part_lef, arguments.part_master)
        layout_data = read_def(arguments.def_path, arguments.part_master)
        width, height, missing = draw(arguments, layout_data, part_size, bumps, arguments.column)
    except (BumpMapError, PictureError) as error:
        print(f"bump picture: {error}", file=sys.stderr)
        return 1

    counts = ", ".join(f"{net} {len(layout_data['stripes'][(net, layer)])} on {layer}"
                       for layer in STRAP_LAYERS for net in NETS)
    left = ", ".join(f"B_{column:02d}_{row:02d}" for column, row in missing) or "none"
    print(f"bump picture: {arguments.out}, {width} x {height} px; {len(bumps)} bumps, left out {left}; straps {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
