#!/usr/bin/env python3
# Top floorplan picture

import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

SLICE_MASTER = "msc_slice"
ROOT_PREFIX = "clock_root"
FEED_NAME = re.compile(r"slice_clock_feed_(\d+)_(\d+)$")
SLICE_INDEX = re.compile(r"(\d+)$")

# DEF sections that end with END and their name
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}

# DEF orientations as KLayout transformations, as OpenDB maps them
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}

PICTURE_WIDTH = 1200


class PictureError(Exception):
    pass


def progress(message):
    print(f"floorplan-picture: {message}", flush=True)


# Readers

def points(tokens):
    found = []
    for index, token in enumerate(tokens):
        if token == "(" and index + 2 < len(tokens):
            found.append((float(tokens[index + 1]), float(tokens[index + 2])))
    return found


def placement(tokens, name):
    for keyword in ("FIXED", "PLACED", "COVER"):
        if keyword in tokens:
            index = tokens.index(keyword)
            x, y = float(tokens[index + 2]), float(tokens[index + 3])
            return x, y, tokens[index + 5]
    raise PictureError(f"{name} is not placed")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = []
        self.rows = []
        self.blockages = []
        self.clock_pin = None
        self.slices = {}
        self.roots = []
        self.feeds = {}
        self.components = 0


def top_statement(design, tokens):
    keyword = tokens[0]
    if keyword == "DESIGN":
        design.name = tokens[1]
    elif keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
        design.units = float(tokens[3])
    elif keyword == "DIEAREA":
        design.die = points(tokens)
    elif keyword == "ROW":
        x, y = float(tokens[3]), float(tokens[4])
        count_x, step_x = int(tokens[7]), float(tokens[11])
        design.rows.append((tokens[1], x, y, x + count_x * step_x))


def component(design, tokens):
    name, master = tokens[1], tokens[2]
    x, y, orientation = placement(tokens, name)
    if master == SLICE_MASTER:
        design.slices[name] = (x, y, orientation)
    elif name.startswith(ROOT_PREFIX):
        design.roots.append((name, x, y))
    else:
        match = FEED_NAME.match(name)
        design.feeds.setdefault(int(match.group(1)), []).append((int(match.group(2)), name, x, y))


def pin(design, tokens):
    x, y, _ = placement(tokens, f"pin {tokens[1]}")
    design.clock_pin = (x, y)


def blockage(design, tokens):
    if tokens[1] != "PLACEMENT" or "SOFT" in tokens or "PARTIAL" in tokens:
        return
    for index, token in enumerate(tokens):
        if token == "RECT":
            (x1, y1), (x2, y2) = points(tokens[index + 1:index + 9])
            design.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def wanted_component(line):
    fields = line.split(None, 3)
    if len(fields) < 3:
        return False
    name, master = fields[1], fields[2]
    return master == SLICE_MASTER or name.startswith(ROOT_PREFIX) or FEED_NAME.match(name) is not None


def read_def(path):
    design = Design()
    section = None
    statement = None
    handler = None
    try:
        handle = open(path, "r", errors="replace")
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror or error}")

    def finish():
        try:
            handler(design, statement)
        except (ValueError, IndexError, AttributeError):
            raise PictureError(f"{path}: cannot read the statement {' '.join(statement[:4])} ...")

    # Stream the file and split only the statements the picture needs
    with handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue

            if statement is not None:
                statement.extend(line.split())
                if line.endswith(";"):
                    finish()
                    statement = None
                continue

            if section is not None:
                if line.startswith("END ") and line.split()[1] == section:
                    section = None
                    continue
                if not line.startswith("- "):
                    continue
                if section == "COMPONENTS":
                    design.components += 1
                    if not wanted_component(line):
                        continue
                    handler = component
                elif section == "PINS":
                    if line.split(None, 2)[1] != "clk":
                        continue
                    handler = pin
                elif section == "BLOCKAGES":
                    handler = blockage
                else:
                    continue
                statement = line.split()
                if line.endswith(";"):
                    finish()
                    statement = None
                continue

            keyword = line.split(None, 1)[0]
            if keyword in SECTIONS:
                section = keyword
            elif keyword == "END":
                break
            else:
                handler = top_statement
                statement = line.split()
                if line.endswith(";"):
                    finish()
                    statement = None
    if section is not None or statement is not None:
        raise PictureError(f"{path} ends inside {section or statement[0]}")
    return design


def read_slice_lef(path):
    try:
        with open(path, "r", errors="replace") as handle:
            tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    except OSError as error:
        raise PictureError(f"{path}: {error.strerror or error}")

    # Find the slice macro, its size, origin and the first shape of its clk pin
    try:
        start = next(index for index in range(len(tokens) - 1)
                     if tokens[index] == "MACRO" and tokens[index + 1] == SLICE_MASTER)
    except StopIteration:
        raise PictureError(f"{path} has no MACRO {SLICE_MASTER}")
    size = origin = clock_pin = None
    index = start + 2
    while index < len(tokens) and tokens[index:index + 2] != ["END", SLICE_MASTER]:
        token = tokens[index]
        if token == "SIZE" and size is None:
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "ORIGIN" and origin is None:
            origin = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif token == "PIN" and tokens[index + 1] == "clk":
            end = index + 2
            while end < len(tokens) and tokens[end:end + 2] != ["END", "clk"]:
                end += 1
            if "RECT" in tokens[index:end]:
                rect = tokens.index("RECT", index, end) + 1
                if tokens[rect] == "MASK":
                    rect += 2
                x1, y1, x2, y2 = (float(value) for value in tokens[rect:rect + 4])
                clock_pin = ((x1 + x2) / 2, (y1 + y2) / 2)
            index = end
        index += 1
    if size is None:
        raise PictureError(f"{path}: MACRO {SLICE_MASTER} has no SIZE")
    origin = origin or (0.0, 0.0)
    if clock_pin is not None:
        clock_pin = (clock_pin[0] + origin[0], clock_pin[1] + origin[1])
    return size, clock_pin


# Floorplan in microns

def check(design, path):
    if design.units is None:
        raise PictureError(f"{path} has no UNITS DISTANCE MICRONS")
    if len(design.die) < 2:
        raise PictureError(f"{path} has no DIEAREA")
    if not design.rows:
        raise PictureError(f"{path} has no ROW")
    if not design.slices:
        raise PictureError(f"{path} has no component of master {SLICE_MASTER}")
    if design.clock_pin is None:
        raise PictureError(f"{path} has no pin clk in its PINS")
    if len(design.roots) != 1:
        names = ", ".join(name for name, _, _ in design.roots) or "none"
        raise PictureError(f"{path} needs exactly one component named {ROOT_PREFIX}*, found {names}")
    if not design.feeds:
        raise PictureError(f"{path} has no component named slice_clock_feed_<slice>_<stage>")


def slice_indices(design):
    indices = {}
    for name in design.slices:
        match = SLICE_INDEX.search(name)
        if match is None:
            raise PictureError(f"slice {name} has no index at the end of its name")
        indices[int(match.group(1))] = name
    return indices


def slice_frame(x, y, orientation, size, scale):
    rotation = ORIENTATIONS.get(orientation)
    if rotation is None:
        raise PictureError(f"unknown orientation {orientation}")
    outline = db.DBox(0, 0, size[0], size[1]).transformed(rotation)
    return db.DTrans(db.DVector(x / scale - outline.left, y / scale - outline.bottom)) * rotation


def row_bands(design, slice_bottom, slice_top, scale):
    heights = sorted({y for _, _, y, _ in design.rows})
    height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
    if height is None:
        raise PictureError("the row height cannot be told from a single row")
    blocked = [db.DBox(x1 / scale, y1 / scale, x2 / scale, y2 / scale) for x1, y1, x2, y2 in design.blockages]

    # Sort the rows into strip and near band, leaving out those a hard placement blockage covers
    strip, near = db.Region(), db.Region()
    strip_rows = near_rows = covered = beside = 0
    for _, x1, y, x2 in design.rows:
        row = db.DBox(x1 / scale, y / scale, x2 / scale, (y + height) / scale)
        if any(block.contains(row.p1) and block.contains(row.p2) for block in blocked):
            covered += 1
        elif row.bottom >= slice_top - 1e-6:
            strip.insert(row.to_itype(0.001))
            strip_rows += 1
        elif row.top <= slice_bottom + 1e-6:
            near.insert(row.to_itype(0.001))
            near_rows += 1
        else:
            beside += 1
    if not strip_rows:
        raise PictureError("no row lies above the slices")
    if not near_rows:
        raise PictureError("no row lies below the slices")
    counts = {"strip": strip_rows, "near": near_rows, "covered": covered, "beside": beside}
    return strip.merged(), near.merged(), counts, height / scale


# Picture

LAYERS = (
    # name, fill, frame, dither pattern (0 solid, 1 hollow), frame width in pixels
    ("near", 0xF2B866, 0xC07A1A, 0, 1),
    ("strip", 0xB9D3F0, 0x5F8FC8, 0, 1),
    ("slice", 0x9CC79A, 0x3E7A3C, 0, 1),
    ("die", 0x000000, 0x000000, 1, 2),
    ("feed", 0xC8102E, 0xC8102E, 0, 2),
    ("root", 0x101010, 0x101010, 0, 1),
    ("pin", 0x6A1B9A, 0x6A1B9A, 0, 1),
    # Texts are drawn in the global text colour, but the renderer marks each text's origin with a dot in
    # its layer's frame colour, so every label layer takes the colour of the ground it is written on.
    ("label", 0xFFFFFF, 0xFFFFFF, 1, 1),
    ("slice_label", 0x9CC79A, 0x9CC79A, 1, 1),
    ("strip_label", 0xB9D3F0, 0xB9D3F0, 1, 1),
)


def text(shapes, string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(string, db.DTrans(db.DVector(x, y)), size, -1)
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def dot(shapes, x, y, radius):
    shapes.insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 24))


def triangle(shapes, x, y, size, upward):
    tip = size if upward else -size
    shapes.insert(db.DPolygon([db.DPoint(x - size / 2, y), db.DPoint(x + size / 2, y), db.DPoint(x, y + tip)]))


def draw(design, slice_size, slice_pin, run, output):
    scale = design.units
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("msc_top_floorplan")
    shapes = {}
    for number, (name, *_) in enumerate(LAYERS, 1):
        shapes[name] = cell.shapes(layout.layer(number, 0, name))

    # Draw the die outline
    die = db.DPolygon([db.DPoint(x / scale, y / scale) for x, y in design.die]) if len(design.die) > 2 else \
        db.DPolygon(db.DBox(*(value / scale for value in design.die[0] + design.die[1])))
    die_box = die.bbox()
    shapes["die"].insert(die)
    unit = die_box.width() / 80

    # Draw the slices and their clk pins
    indices = slice_indices(design)
    frames = {}
    for index, name in sorted(indices.items()):
        frame = slice_frame(*design.slices[name], slice_size, scale)
        frames[index] = frame
        shapes["slice"].insert(db.DBox(0, 0, *slice_size).transformed(frame))
    slice_boxes = [db.DBox(0, 0, *slice_size).transformed(frame) for frame in frames.values()]
    slice_bottom = min(box.bottom for box in slice_boxes)
    slice_top = max(box.top for box in slice_boxes)
    pin_offset = slice_pin or (slice_size[0] / 2, slice_size[1])
    pins = {index: frame * db.DPoint(*pin_offset) for index, frame in frames.items()}

    # Draw the strip and the near band from their rows
    strip, near, rows, row_height = row_bands(design, slice_bottom, slice_top, scale)
    for polygon in strip.each():
        shapes["strip"].insert(polygon.to_dtype(0.001))
    for polygon in near.each():
        shapes["near"].insert(polygon.to_dtype(0.001))

    # Draw the clock from the pin to the root and along each feed
    root_name, root_x, root_y = design.roots[0]
    root = db.DPoint(root_x / scale, root_y / scale)
    clock = db.DPoint(design.clock_pin[0] / scale, design.clock_pin[1] / scale)
    shapes["feed"].insert(db.DPath([clock, root], 0))
    stages = 0
    for index, feed in sorted(design.feeds.items()):
        if index not in pins:
            raise PictureError(f"feed of slice {index} has no slice with that index")
        feed.sort()
        numbers = [stage for stage, *_ in feed]
        if numbers != list(range(len(feed))):
            progress(f"warning: feed of slice {index} has stages {numbers}")
        route = [root] + [db.DPoint(x / scale, y / scale) for _, _, x, y in feed] + [pins[index]]
        shapes["feed"].insert(db.DPath(route, 0))
        for point in route[1:-1]:
            dot(shapes["feed"], point.x, point.y, 0.19 * unit)
        triangle(shapes["pin"], pins[index].x, pins[index].y, 0.5 * unit, False)
        stages += len(feed)
    missing = sorted(set(pins) - set(design.feeds))
    if missing:
        raise PictureError("no feed reaches " + ", ".join(indices[index] for index in missing))
    dot(shapes["root"], root.x, root.y, 0.34 * unit)
    triangle(shapes["pin"], clock.x, die_box.bottom, 0.75 * unit, True)

    # Label the slices, the strip and the clock
    label_size = min(unit, slice_size[0] / 9)
    for index, frame in frames.items():
        box = db.DBox(0, 0, *slice_size).transformed(frame)
        text(shapes["slice_label"], indices[index], box.center().x, box.center().y + label_size * 0.6, label_size,
             db.HAlign.HAlignCenter)
        count = len(design.feeds[index])
        text(shapes["slice_label"], f"{count} feed stage{'s' if count != 1 else ''}", box.center().x,
             box.center().y - label_size * 0.8, label_size * 0.7, db.HAlign.HAlignCenter)
    strip_box = strip.bbox().to_dtype(0.001)
    text(shapes["strip_label"], "strip", strip_box.left + 0.7 * unit, strip_box.center().y + 0.85 * unit, unit)
    text(shapes["label"], "clk", clock.x + 0.6 * unit, die_box.bottom + unit, 0.8 * unit)
    text(shapes["strip_label"], "root", root.x + 0.5 * unit, root.y + 0.7 * unit, 0.8 * unit)

    # Add the title above the die and the legend under it
    text(shapes["label"], f"{design.name or 'Top'} floorplan, layout run {run}  (die {die_box.width():.3f} x "
         f"{die_box.height():.3f} um)", die_box.left, die_box.top + 1.6 * unit, 1.25 * unit,
         valign=db.VAlign.VAlignBottom)
    pin_note = "clk pin of a slice, offset from the slice LEF" if slice_pin else \
        "clk pin of a slice, assumed at the middle of its north edge"
    legend = (
        ("die", "die outline"),
        ("slice", f"slice ({SLICE_MASTER}, {slice_size[0]:.3f} x {slice_size[1]:.3f} um)"),
        ("strip", f"strip, {rows['strip']} rows above the slices"),
        ("root", f"clock root buffer {root_name}"),
        ("near", f"near band, {rows['near']} rows below the slices"),
        ("feed", f"clk to the root, then {len(design.feeds)} slice feeds ({stages} buffers)"),
        ("pin", "clk pin of the top"),
        ("slice_pin", pin_note),
    )
    columns = 2
    column_width = die_box.width() * 0.42
    line_height = 1.6 * unit
    swatch = db.DVector(1.6 * unit, 1.0 * unit)
    for number, (layer, label) in enumerate(legend):
        x = die_box.left + (number % columns) * column_width
        y = die_box.bottom - 2.6 * unit - (number // columns) * line_height
        if layer == "feed":
            shapes["feed"].insert(db.DPath([db.DPoint(x, y), db.DPoint(x + swatch.x, y)], 0))
            dot(shapes["feed"], x + swatch.x / 2, y, 0.19 * unit)
        elif layer == "root":
            dot(shapes["root"], x + swatch.x / 2, y, 0.34 * unit)
        elif layer == "pin":
            triangle(shapes["pin"], x + swatch.x / 2, y - swatch.y / 2, swatch.y, True)
        elif layer == "slice_pin":
            triangle(shapes["pin"], x + swatch.x / 2, y + swatch.y / 2, swatch.y, False)
        else:
            shapes[layer].insert(db.DBox(x, y - swatch.y / 2, x + swatch.x, y + swatch.y / 2))
        text(shapes["label"], label, x + swatch.x + 0.8 * unit, y, 0.95 * unit)
    note_y = die_box.bottom - 2.6 * unit - (len(legend) + columns - 1) // columns * line_height
    note = f"Rows under a hard placement blockage ({rows['covered']}) are left out"
    if rows["beside"]:
        note += f", and so are {rows['beside']} rows beside the slices"
    text(shapes["label"], f"{note}. Rows are {row_height:.3f} um high.", die_box.left, note_y, 0.95 * unit)

    # Set the layer colours and render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill, frame_color, dither, width) in enumerate(LAYERS, 1):
        properties = lay.LayerPropertiesNode()
        properties.source_layer = number
        properties.source_datatype = 0
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame_color
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(die_box.left - unit, note_y - 1.2 * unit, die_box.right + unit, die_box.top + 3.8 * unit)
    height = int(round(PICTURE_WIDTH * area.height() / area.width()))
    try:
        view.save_image_with_options(output, PICTURE_WIDTH, height, 0, 2, 0, area, False)
    except RuntimeError as error:
        raise PictureError(str(error).split(" in LayoutViewBase")[0])
    return PICTURE_WIDTH, height, rows


def main():
    parser = argparse.ArgumentParser(description="Draw the annotated floorplan of the top from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of msc_top")
    parser.add_argument("--lef", required=True, help="abstract of msc_slice")
    parser.add_argument("--run", required=True, help="layout run that wrote the DEF, for the title")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    try:
        started = time.time()
        progress(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        check(design, arguments.def_file)
        progress(f"read {design.components} components in {time.time() - started:.1f} s: "
                 f"{len(design.rows)} rows, {len(design.slices)} slices, root {design.roots[0][0]}, "
                 f"{sum(len(feed) for feed in design.feeds.values())} feed buffers")
        slice_size, slice_pin = read_slice_lef(arguments.lef)
        if slice_pin:
            progress(f"slice clk pin at ({slice_pin[0]:.3f}, {slice_pin[1]:.3f}) um in {arguments.lef}")
        else:
            progress(f"{arguments.lef} has no clk pin, so the feeds end at the middle of each slice's north edge")
        width, height, rows = draw(design, slice_size, slice_pin, arguments.run, arguments.out)
    except PictureError as error:
        print(f"floorplan-picture: error: {error}", file=sys.stderr)
        return 1
    progress(f"{rows['strip']} strip rows, {rows['near']} near-band rows, left out {rows['covered']} rows under "
             f"a blockage and {rows['beside']} beside the slices")
    progress(f"wrote {arguments.out} ({width} x {height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
