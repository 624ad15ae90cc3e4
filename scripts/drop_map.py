#!/usr/bin/env python3
# ============================================================================
# drop_map.py  Static drop map of one rail from sign-off
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at (?P<at>\S+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Colour scale from no drop to the top of the scale
SCALE_COLOURS = (0x2c3e99, 0x2a8ed6, 0x3fbf9a, 0x9fd84a, 0xf6d330, 0xf08a24, 0xd7301f)
EMPTY_COLOUR = 0xe4e4e4


class MapError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def open_text(path, what):
    if not os.path.isfile(path):
        raise MapError(f"missing file {path} ({what})")
    if os.path.getsize(path) == 0:
        raise MapError(f"{path} is empty ({what})")
    return open(path)


def read_voltages(path, die, blocks):
    """Points of the rail as (instance, x, y, volts), with the terminals of hard blocks apart."""
    points = []
    block_points = []
    with open_text(path, "sign-off voltage CSV") as stream:
        header = stream.readline().rstrip("\r\n")
        if header != HEADER:
            raise MapError(f"{path}: header '{header}' is not '{HEADER}'")
        for number, line in enumerate(stream, start=2):
            text = line.rstrip("\r\n")
            if not text:
                raise MapError(f"{path}:{number}: unparsed line: empty")

            # An instance name can hold commas, so the fields are taken from the right
            fields = text.rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0] or not fields[1] or not fields[2]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed line: {text[:120]}")
            if not (die[0] - 1e-3 <= x <= die[2] + 1e-3 and die[1] - 1e-3 <= y <= die[3] + 1e-3):
                raise MapError(f"{path}:{number}: {fields[0]} at ({x}, {y}) lies outside the die "
                               f"({die[0]:g}, {die[1]:g}) to ({die[2]:g}, {die[3]:g})")
            (block_points if fields[0] in blocks else points).append((fields[0], x, y, volts))
    if not points and not block_points:
        raise MapError(f"{path} holds its header and no point")
    return points, block_points


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open_text(path, "macro abstract") as stream:
            text = stream.read()
        found = re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M)
        if not found:
            raise MapError(f"{path}: no MACRO with a SIZE")
        for name, width, height in found:
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    """Design name, die box and the placed blocks of the given masters, in um."""
    name = units = die = None
    section = False
    blocks = {}
    with open_text(path, "layout DEF") as stream:
        for number, line in enumerate(stream, start=1):
            if name is None and line.startswith("DESIGN "):
                name = line.split()[1]
            elif units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) < 4 or len(values) % 2:
                    raise MapError(f"{path}:{number}: unparsed DIEAREA line")
                xs, ys = values[0::2], values[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                fields = line.split(None, 3)
                if len(fields) >= 3 and fields[0] == "-" and fields[2] in sizes:
                    match = COMPONENT.match(line)
                    if not match:
                        raise MapError(f"{path}:{number}: {fields[1]} of {fields[2]} has no placement on its line")
                    blocks[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if name is None or units is None or die is None:
        raise MapError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    scale = 1.0 / units
    boxes = {}
    for instance, (master, x, y, orient) in blocks.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[instance] = (master, (x * scale, y * scale, x * scale + width, y * scale + height))
    return name, tuple(value * scale for value in die), boxes


def read_report(path, level, net):
    """Worst drop of the net as the sign-off's ir check states it."""
    with open_text(path, "sign-off report") as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise MapError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise MapError(f"{path} is the run of {report.get('name')!r}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise MapError(f"{path} holds no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            match = DROP_TEXT.match(item.get("text", ""))
            if not match:
                raise MapError(f"{path}: unparsed text of drop/{net}: {item.get('text')!r}")
            text = match.group("mv")
            decimals = len(text.split(".")[1]) if "." in text else 0
            return float(text), 0.5 * 10.0 ** -decimals + 1e-6, match.group("at")
    raise MapError(f"{path}: the ir check has no item drop/{net}")


# ============================================================================
# Drop and colour scale
# ============================================================================

def nice_step(top):
    raw = top / 6.0
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if factor * power >= raw:
            return factor * power
    return 10.0 * power


def colour_at(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE_COLOURS) - 1)
    index = min(int(fraction), len(SCALE_COLOURS) - 2)
    part = fraction - index
    low, high = SCALE_COLOURS[index], SCALE_COLOURS[index + 1]
    channels = []
    for shift in (16, 8, 0):
        a, b = (low >> shift) & 0xff, (high >> shift) & 0xff
        channels.append(round(a + (b - a) * part))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def bin_drops(points, die, bin_um, drop_of, row_gap_um):
    """Worst drop in each bin of the die, keyed by column and row.

    A terminal stands for its cell, so each one's drop is carried along its
    row to the next terminal when that lies within row_gap_um. Bins inside
    wide cells are then not left empty.
    """
    rows = {}
    for _, x, y, volts in points:
        rows.setdefault(round(y, 4), []).append((x, drop_of(volts)))
    bins = {}

    def mark(column, row, drop):
        if drop > bins.get((column, row), -1.0):
            bins[(column, row)] = drop

    for y, row_points in rows.items():
        row_points.sort()
        row = int((y - die[1]) / bin_um)
        for index, (x, drop) in enumerate(row_points):
            first = int((x - die[0]) / bin_um)
            last = first
            if index + 1 < len(row_points):
                next_x, next_drop = row_points[index + 1]
                if next_x - x <= row_gap_um:
                    last = int((next_x - die[0]) / bin_um)
                    drop = max(drop, next_drop)
            for column in range(first, last + 1):
                mark(column, row, drop)
    return bins


# ============================================================================
# Drawing
# ============================================================================

def ring(db, x, y, outer, inner):
    shape = db.Region(db.DPolygon.ellipse(db.DBox(x - outer, y - outer, x + outer, y + outer), 64).to_itype(0.001))
    hole = db.Region(db.DPolygon.ellipse(db.DBox(x - inner, y - inner, x + inner, y + inner), 64).to_itype(0.001))
    return shape - hole


def frame(db, box, width):
    outer = db.Region(db.DBox(*box).to_itype(0.001))
    inner = db.Region(db.DBox(box[0] + width, box[1] + width, box[2] - width, box[3] - width).to_itype(0.001))
    return outer - inner


def draw(arguments, level, die, boxes, bins, block_drops, worst, scale_top, bands, texts):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{level}_drop_{arguments.net}")
    styles = []

    # The view paints each layer over the ones added before it
    def layer(name, colour, number):
        index = layout.layer(number, 0)
        styles.append((name, colour, index))
        return top.shapes(index)

    width_um, height_um = die[2] - die[0], die[3] - die[1]
    unit = max(width_um, height_um) / 100.0
    bin_um = arguments.bin_um

    # drop bins, one layer a band
    band_shapes = [db.Region() for _ in range(bands)]
    covered = db.Region()
    for (column, row), drop in bins.items():
        box = db.DBox(die[0] + column * bin_um, die[1] + row * bin_um,
                      die[0] + (column + 1) * bin_um, die[1] + (row + 1) * bin_um).to_itype(layout.dbu)
        band = min(int(drop / scale_top * bands), bands - 1)
        band_shapes[band].insert(box)
        covered.insert(box)
    band_colours = [colour_at((band + 0.5) / bands) for band in range(bands)]
    empty = db.Region(db.DBox(*die).to_itype(layout.dbu)) - covered.merged()
    layer("no cell terminal", EMPTY_COLOUR, 1).insert(empty)
    for band in range(bands):
        layer(f"band {band}", band_colours[band], 10 + band).insert(band_shapes[band].merged())

    # blocks, their terminals and the die
    outlines = layer("outlines", 0x303030, 40)
    for instance, (master, box) in boxes.items():
        outlines.insert(frame(db, box, unit * 0.25))
    for instance, x, y, drop in block_drops:
        band = min(int(drop / scale_top * bands), bands - 1)
        box = boxes[instance][1]
        half = min(unit * 1.5, 0.3 * (box[2] - box[0]), 0.3 * (box[3] - box[1]))
        top.shapes(layout.layer(10 + band, 0)).insert(db.DBox(x - half, y - half, x + half, y + half))
        outlines.insert(frame(db, (x - half, y - half, x + half, y + half), unit * 0.25))
    layer("die", 0x000000, 41).insert(frame(db, die, unit * 0.4))

    # worst point
    marker = layer("worst", 0x000000, 42)
    marker.insert(ring(db, worst[1], worst[2], unit * 2.4, unit * 1.8))
    marker.insert(db.DBox(worst[1] - unit * 3.4, worst[2] - unit * 0.15, worst[1] - unit * 1.2, worst[2] + unit * 0.15))
    marker.insert(db.DBox(worst[1] + unit * 1.2, worst[2] - unit * 0.15, worst[1] + unit * 3.4, worst[2] + unit * 0.15))

    # colour bar
    bar_x = die[2] + unit * 4.0
    bar_height = height_um * 0.9
    step_height = bar_height / bands
    for band in range(bands):
        top.shapes(layout.layer(10 + band, 0)).insert(
            db.DBox(bar_x, die[1] + band * step_height, bar_x + unit * 4.0, die[1] + (band + 1) * step_height))
    outlines.insert(frame(db, (bar_x, die[1], bar_x + unit * 4.0, die[1] + bar_height), unit * 0.15))
    ticks = layer("ticks", 0x000000, 43)
    labels = layer("labels", 0x000000, 50)

    def label(text, x, y, size):
        item = db.DText(text, db.DTrans(db.DVector(x, y)))
        item.size = size
        labels.insert(item)

    top_mv = scale_top * 1000.0
    step = nice_step(top_mv)
    digits = 0
    while digits < 3 and abs(round(step, digits) - step) > 1e-9 * step:
        digits += 1
    pct_digits = min(max(digits + 2, 2), 3)
    for tick in range(int(round(top_mv / step)) + 1):
        value = tick * step
        y = die[1] + value / top_mv * bar_height
        ticks.insert(db.DBox(bar_x + unit * 4.0, y - unit * 0.1, bar_x + unit * 5.0, y + unit * 0.1))
        label(f"{value:.{digits}f} mV  {value / 1000.0 / arguments.supply * 100.0:.{pct_digits}f}%",
              bar_x + unit * 5.8, y - unit * 0.9, unit * 1.8)
    label("Drop", bar_x, die[1] + bar_height + unit * 2.5, unit * 2.0)
    swatch_y = die[1] - unit * 14.0
    top.shapes(layout.layer(1, 0)).insert(db.DBox(die[0], swatch_y, die[0] + unit * 3.0, swatch_y + unit * 2.0))
    label("No cell terminal. A framed square is the one terminal that loads a block",
          die[0] + unit * 4.0, swatch_y + unit * 0.1, unit * 1.8)

    # titles and figures
    label(texts["title"], die[0], die[3] + unit * 6.5, unit * 2.6)
    label(texts["subtitle"], die[0], die[3] + unit * 2.5, unit * 1.8)
    label(texts["worst"], die[0], die[1] - unit * 5.0, unit * 1.8)
    label(texts["scaled"], die[0], die[1] - unit * 8.5, unit * 1.8)
    label(texts["source"], die[0], die[1] - unit * 18.5, unit * 1.4)
    for instance, (master, box) in boxes.items():
        if master == arguments.part_master:
            label(instance, box[0] + unit * 1.5, box[3] - unit * 3.5, unit * 2.2)
    for instance, x, y, drop in block_drops:
        if boxes[instance][0] == arguments.part_master:
            label(f"{drop * 1000.0:.2f} mV", x - unit * 4.0, y - unit * 6.5, unit * 2.0)

    # view
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("no-stipple", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    for name, colour, index in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    extent = (die[0] - unit * 3.0, die[1] - unit * 21.0, bar_x + unit * 30.0, die[3] + unit * 10.5)
    pixels = arguments.width_px / (extent[2] - extent[0])
    width = arguments.width_px
    height = int(round((extent[3] - extent[1]) * pixels))
    view.save_image_with_options(arguments.out, width, height, 0, 2, 0, db.DBox(*extent), False)
    return width, height


def tag_png(path, entries):
    """Adds text chunks after the PNG header, so the file names its generator."""
    with open(path, "rb") as stream:
        data = stream.read()
    signature = b"\x89PNG\r\n\x1a\n"
    if not data.startswith(signature) or data[12:16] != b"IHDR":
        raise MapError(f"{path} is not a PNG as written")
    end_of_header = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    chunks = b""
    for key, value in entries:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as stream:
        stream.write(data[:end_of_header] + chunks + data[end_of_header:])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its voltage")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--lef", action="append", default=[], help="abstract of blocks to outline")
    parser.add_argument("--part-master", default="kve_part")
    parser.add_argument("--report", help="report.json of the same run, whose worst drop must agree")
    parser.add_argument("--run", required=True, help="run and commit, for the title")
    parser.add_argument("--scale", type=float, default=1.25, help="design current over the workload's")
    parser.add_argument("--scale-top-mv", type=float, help="top of the colour scale")
    parser.add_argument("--bands", type=int, default=16)
    parser.add_argument("--bin-um", type=float, help="side of a map bin; default 1/250 of the die's longer side")
    parser.add_argument("--row-gap-um", type=float, default=3.0, help="longest gap along a row that a drop is carried over")
    parser.add_argument("--width-px", type=int, default=1400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        level, die, boxes = read_def(arguments.def_path, sizes)
        points, block_points = read_voltages(arguments.voltages, die, set(boxes))

        supply = arguments.supply
        if arguments.ground:
            def drop_of(volts):
                return volts
        else:
            def drop_of(volts):
                return supply - volts
        everything = points + block_points
        low = min(drop_of(volts) for _, _, _, volts in everything)
        if low < -1e-6:
            raise MapError(f"{arguments.voltages}: a point reads {-low * 1000.0:.3f} mV beyond the "
                           f"{'ground' if arguments.ground else f'supply of {supply:g} V'}; wrong --supply or --ground")
        worst_name, x, y, volts = max(everything, key=lambda point: drop_of(point[3]))
        worst_drop = drop_of(volts)
        if worst_drop > supply / 2.0:
            raise MapError(f"{arguments.voltages}: {worst_name} reads {volts:g} V, a drop of over half the supply; "
                           f"wrong --supply or --ground")

        if arguments.report:
            report_mv, tolerance, report_at = read_report(arguments.report, level, arguments.net)
            tied = {name for name, _, _, point_volts in everything if point_volts == volts}
            if abs(report_mv - worst_drop * 1000.0) > tolerance or report_at not in tied:
                raise MapError(f"the worst point {worst_drop * 1000.0:.3f} mV at {worst_name} differs from "
                               f"{arguments.report}: {report_mv} mV at {report_at}; the CSV and report are of different runs")

        if arguments.bin_um is None:
            arguments.bin_um = max(die[2] - die[0], die[3] - die[1]) / 250.0
        bins = bin_drops(points, die, arguments.bin_um, drop_of, arguments.row_gap_um)
        block_drops = [(name, bx, by, drop_of(v)) for name, bx, by, v in block_points]
        scale_top = arguments.scale_top_mv / 1000.0 if arguments.scale_top_mv else None
        if scale_top is None:
            step = nice_step(worst_drop * 1000.0)
            scale_top = math.ceil(worst_drop * 1000.0 / step - 1e-9) * step / 1000.0
        if worst_drop > scale_top * (1 + 1e-9):
            raise MapError(f"the worst drop {worst_drop * 1000.0:.3f} mV is above the colour scale's "
                           f"{scale_top * 1000.0:g} mV")

        pct = worst_drop / supply * 100.0
        texts = {
            "title": f"{level} {arguments.net} static drop, {arguments.run}",
            "subtitle": f"Workload power at SS and {supply:g} V, worst of each {arguments.bin_um:.2f} um bin; "
                        f"an estimate on SRAM power",
            "worst": f"Worst {worst_drop * 1000.0:.2f} mV ({pct:.3f}%) at {worst_name} ({x:.3f}, {y:.3f}), ringed",
            "scaled": f"At {arguments.scale:g} times the workload's power: {worst_drop * arguments.scale * 1000.0:.2f} mV "
                      f"({pct * arguments.scale:.3f}%)",
            "source": f"Drawn by scripts/drop_map.py from {arguments.voltages} and {arguments.def_path}",
        }

        try:
            import klayout.lay  # noqa: F401
        except ImportError:
            raise MapError(f"{sys.executable} has no klayout module; run it with the Python of PYTHON_EXE")
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        width, height = draw(arguments, level, die, boxes, bins, block_drops, (worst_name, x, y),
                             scale_top, arguments.bands, texts)
        tag_png(arguments.out, [
            ("Title", texts["title"]),
            ("Software", "scripts/drop_map.py"),
            ("Comment", f"Generated file, do not edit: make drop-maps draws it from {arguments.voltages} "
                        f"(sha256 {sha256(arguments.voltages)[:12]}) and {arguments.def_path}"),
        ])
    except MapError as error:
        print(f"DROP MAP FAILED: {error}", file=sys.stderr)
        return 1

    print(f"drop map: {level} {arguments.net} ({arguments.run}), {len(everything)} terminals, worst "
          f"{worst_drop * 1000.0:.3f} mV ({pct:.4f}%) at {worst_name} ({x:.3f}, {y:.3f}); "
          f"at {arguments.scale:g} x {worst_drop * arguments.scale * 1000.0:.3f} mV ({pct * arguments.scale:.4f}%)")
    for name, bx, by, drop in block_drops:
        print(f"drop map: {level} {arguments.net} terminal of {name} at ({bx:.3f}, {by:.3f}): "
              f"{drop * 1000.0:.3f} mV ({drop / supply * 100.0:.4f}%)")
    print(f"drop map: {arguments.out}, {width} x {height} px, scale 0 to {scale_top * 1000.0:g} mV in {arguments.bands} bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
