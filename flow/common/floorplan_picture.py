# ---------------------------------------------------------------
# floorplan_picture.py  Floorplan picture of a final layout
# ---------------------------------------------------------------

import re
import struct
import sys
import pya

gds_path = gds
def_path = globals()["def"]
macro_lefs = lefs.split()
partition_masters = sorted(set(globals().get("partitions", "").split()))
shown_metals = {(10 * int(metal), 0) for metal in globals().get("metals", "2 3 4 5 6 7").split()}
channel_label = globals().get("channel_label", "")
quarter_label = globals().get("quarter_label", "")
long_side = int(globals().get("width", "1000"))
font_path = globals().get("font", "/usr/share/fonts/truetype/dejavu/DejaVuSans-Bold.ttf")


# KLayout ends a script with exit status 0 and no message on SystemExit
def stop(message):
    print(f"floorplan_picture.py: {message}", file=sys.stderr)
    sys.exit(1)


# ===============================================================
# Label font
# ===============================================================
# KLayout's own text generator has capitals only, and the instance names
# are lower case, so the labels are built from TrueType outlines.


# Two off-curve points in a row imply an on-curve point halfway
def quadratic_path(loop):
    points = []
    for index, (x, y, on_curve) in enumerate(loop):
        points.append((x, y, on_curve))
        next_x, next_y, next_on_curve = loop[(index + 1) % len(loop)]
        if not on_curve and not next_on_curve:
            points.append(((x + next_x) / 2, (y + next_y) / 2, True))
    start = next(index for index, point in enumerate(points) if point[2])
    points = points[start:] + points[:start]

    path = []
    for index, (x, y, on_curve) in enumerate(points):
        if on_curve:
            path.append((x, y))
            continue
        x0, y0 = points[index - 1][:2]
        x2, y2 = points[(index + 1) % len(points)][:2]
        for step in range(1, 6):
            t = step / 6
            path.append(((1 - t) ** 2 * x0 + 2 * (1 - t) * t * x + t ** 2 * x2,
                         (1 - t) ** 2 * y0 + 2 * (1 - t) * t * y + t ** 2 * y2))
    return path


def read_font(path):
    with open(path, "rb") as stream:
        data = stream.read()

    def numbers(form, offset):
        return struct.unpack_from(">" + form, data, offset)

    tables = {}
    for entry in range(numbers("H", 4)[0]):
        tag, checksum, offset, length = numbers("4sIII", 12 + 16 * entry)
        tables[tag.decode("latin-1")] = offset
    units = numbers("H", tables["head"] + 18)[0]
    glyph_count = numbers("H", tables["maxp"] + 4)[0]
    metric_count = numbers("H", tables["hhea"] + 34)[0]
    if numbers("h", tables["head"] + 50)[0]:
        locations = numbers(f"{glyph_count + 1}I", tables["loca"])
    else:
        locations = [2 * value for value in numbers(f"{glyph_count + 1}H", tables["loca"])]

    # Windows Unicode map, format 4
    cmap = tables["cmap"]
    subtable = None
    for entry in range(numbers("H", cmap + 2)[0]):
        platform, encoding, offset = numbers("HHI", cmap + 4 + 8 * entry)
        if (platform, encoding) == (3, 1) and numbers("H", cmap + offset)[0] == 4:
            subtable = cmap + offset
    if subtable is None:
        stop(f"no format 4 Unicode map in {path}")
    segments = numbers("H", subtable + 6)[0] // 2
    ends = numbers(f"{segments}H", subtable + 14)
    starts = numbers(f"{segments}H", subtable + 16 + 2 * segments)
    deltas = numbers(f"{segments}h", subtable + 16 + 4 * segments)
    range_base = subtable + 16 + 6 * segments
    range_offsets = numbers(f"{segments}H", range_base)

    def glyph_index(code):
        segment = next(index for index in range(segments) if ends[index] >= code)
        if starts[segment] > code:
            return 0
        if range_offsets[segment] == 0:
            return (code + deltas[segment]) & 0xFFFF
        glyph = numbers("H", range_base + 2 * segment + range_offsets[segment] + 2 * (code - starts[segment]))[0]
        return (glyph + deltas[segment]) & 0xFFFF if glyph else 0

    def contours(glyph):
        start = tables["glyf"] + locations[glyph]
        if locations[glyph + 1] == locations[glyph]:
            return []
        count = numbers("h", start)[0]
        if count < 0:
            stop(f"glyph {glyph} of {path} is a composite")
        contour_ends = numbers(f"{count}H", start + 10)
        cursor = start + 10 + 2 * count
        cursor += 2 + numbers("H", cursor)[0]

        flags = []
        while len(flags) <= contour_ends[-1]:
            flag = data[cursor]
            cursor += 1
            flags.append(flag)
            if flag & 8:
                flags.extend([flag] * data[cursor])
                cursor += 1

        axes = []
        for short_bit, same_bit in ((2, 16), (4, 32)):
            value = 0
            values = []
            for flag in flags:
                if flag & short_bit:
                    value += data[cursor] if flag & same_bit else -data[cursor]
                    cursor += 1
                elif not flag & same_bit:
                    value += numbers("h", cursor)[0]
                    cursor += 2
                values.append(value / units)
            axes.append(values)

        loops = []
        first = 0
        for last in contour_ends:
            loops.append(quadratic_path([(axes[0][index], axes[1][index], flags[index] & 1)
                                         for index in range(first, last + 1)]))
            first = last + 1
        return loops

    glyphs = {}
    for code in range(32, 127):
        glyph = glyph_index(code)
        advance = numbers("H", tables["hmtx"] + 4 * min(glyph, metric_count - 1))[0] / units
        glyphs[chr(code)] = (advance, contours(glyph))
    return glyphs


glyphs = read_font(font_path)

# ===============================================================
# Macro sizes, outline and instance names
# ===============================================================
macro_sizes = {}
for lef in macro_lefs:
    with open(lef) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        macro_sizes[name] = (float(size.group(1)), float(size.group(2)))
if not macro_sizes:
    stop(f"no MACRO with a SIZE in {' '.join(macro_lefs)}")

def_units = None
outline = None
components = {}
component_line = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(def_path) as stream:
    in_components = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [pya.DPoint(int(x) / def_units, int(y) / def_units)
                      for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            outline = pya.DPolygon(pya.DBox(*points)) if len(points) == 2 else pya.DPolygon(points)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component_line.match(line)
            if match and (match.group(2) in macro_sizes or match.group(2) in partition_masters):
                corner = (round(int(match.group(3)) / def_units, 3), round(int(match.group(4)) / def_units, 3))
                components[(match.group(2), corner)] = match.group(1).replace("\\", "")
if outline is None:
    stop(f"no UNITS or DIEAREA in {def_path}")

# ===============================================================
# Layout and placed boxes
# ===============================================================
view = pya.LayoutView()
view.load_layout(gds_path, True)
cellview = view.active_cellview()
layout = cellview.layout()
top = cellview.cell
dbu = layout.dbu


def placements(cell):
    if cell.cell_index() == top.cell_index():
        return [(pya.DCplxTrans(), 0)]
    found = []
    for parent in cell.each_parent_inst():
        for outer, depth in placements(layout.cell(parent.parent_cell_index())):
            found.append((outer * parent.child_inst().dcplx_trans, depth + 1))
    return found


# Macro cells are empty in the GDS, so their LEF size is placed instead.
# A DEF component is found by the lower left corner of its placed box.
unnamed = []


def placed(master, size):
    cell = layout.cell(master)
    if cell is None:
        return []
    local = pya.DBox(0, 0, size[0], size[1]) if size else cell.dbbox()
    found = []
    for trans, depth in placements(cell):
        if depth == 0:
            continue
        box = trans * local
        name = None
        if depth == 1:
            name = components.pop((master, (round(box.left, 3), round(box.bottom, 3))), None)
            if name is None:
                unnamed.append(f"{master} at {box.left:.3f} {box.bottom:.3f}")
        found.append((name, box))
    return found


partitions = [entry for master in partition_masters for entry in placed(master, None)]
macros = {}
for master, size in macro_sizes.items():
    boxes = placed(master, size)
    if boxes:
        macros[master] = boxes

if components:
    stop(f"DEF instances with no GDS instance at their place: {' '.join(sorted(components.values()))}")
if unnamed:
    stop(f"GDS instances with no DEF instance at their place: {', '.join(unnamed)}")
if partition_masters and not partitions:
    stop(f"no instance of {' '.join(partition_masters)} in {gds_path}")
if not macros:
    stop(f"no macro of {' '.join(macro_lefs)} in {gds_path}")

die = outline.bbox()
die_region = pya.Region(outline.to_itype(dbu))
partition_region = pya.Region()
for name, box in partitions:
    partition_region.insert(box.to_itype(dbu))
macro_region = pya.Region()
for boxes in macros.values():
    for name, box in boxes:
        macro_region.insert(box.to_itype(dbu))

# ===============================================================
# Text
# ===============================================================
def text_block(lines, size):
    block = pya.Region()
    for row, line in enumerate(lines):
        row_region = pya.Region()
        pen = 0.0
        for character in line:
            advance, loops = glyphs.get(character, glyphs["?"])
            glyph = pya.Region()
            for loop in loops:
                glyph ^= pya.Region(pya.Polygon([pya.Point(round((pen + x) * size / dbu), round(y * size / dbu))
                                                 for x, y in loop]))
            row_region += glyph
            pen += advance
        row_region.move(-round(pen * size / dbu / 2), -round(1.2 * row * size / dbu))
        block += row_region
    return block.merged()


def placed_text(lines, size, center, vertical=False):
    block = text_block(lines, size)
    if vertical:
        block.transform(pya.Trans(pya.Trans.R90))
    middle = block.bbox().center()
    target = center.to_itype(dbu)
    return block.moved(target.x - middle.x, target.y - middle.y)


def left_text(line, size, left, middle):
    block = placed_text([line], size, pya.DPoint(left, middle))
    return block.moved(round(left / dbu) - block.bbox().left, 0)


# Largest size up to the limit whose block fits the box, in either direction
def fitted_text(lines, box, limit, smallest=0.0, turn=True):
    unit = text_block(lines, 1.0).bbox().to_dtype(dbu)
    best = (0.0, False)
    for vertical in ((False, True) if turn else (False,)):
        along, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
        best = max(best, (min(0.9 * along / unit.width(), 0.8 * across / unit.height(), limit), vertical))
    if best[0] < smallest:
        return pya.Region()
    return placed_text(lines, best[0], box.center(), best[1])


# ===============================================================
# Canvas and legend place
# ===============================================================
margin = 0.02 * max(die.width(), die.height())
pixel = (max(die.width(), die.height()) + 2 * margin) / long_side

text_size = 20 * pixel
legend_line = 1.6 * text_size
metal_names = sorted(layer // 10 for layer, datatype in shown_metals)
entries = ([f"{partition_masters[0]} partition x{len(partitions)}"] if partitions else []) + \
          [f"{master} x{len(boxes)}" for master, boxes in macros.items()] + \
          [f"routing, M{metal_names[0]} to M{metal_names[-1]}"]
legend_width = text_size * 2.4 + max(text_block([entry], text_size).bbox().width() * dbu for entry in entries)
legend_height = legend_line * (len(entries) + 3.9)

# The legend is placed in the notch of an L-shaped outline when it fits
notches = sorted((polygon.bbox().to_dtype(dbu) for polygon in (pya.Region(die.to_itype(dbu)) - die_region).each()),
                 key=lambda box: -box.area())
if notches and notches[0].width() > legend_width + 3 * margin and notches[0].height() > legend_height + 2 * margin:
    legend_corner = pya.DPoint(notches[0].left + 2 * margin, notches[0].top - margin)
    canvas = die.enlarged(margin, margin)
else:
    legend_corner = pya.DPoint(die.right + 2 * margin, die.top - margin)
    canvas = pya.DBox(die.left - margin, die.bottom - margin, die.right + 3 * margin + legend_width, die.top + margin)
pixel = max(canvas.width(), canvas.height()) / long_side

# ===============================================================
# Overlay layers
# ===============================================================
overlay_props = []


def overlay(fill, frame, width=1, hollow=False, dashed=False):
    info = pya.LayerInfo(1000 + len(overlay_props), 0)
    if layout.find_layer(info) is not None:
        stop(f"layer {info} is already used in {gds_path}")
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{view.active_cellview_index + 1}"
    props.dither_pattern = 1 if hollow else 0
    props.fill_color = fill
    props.frame_color = frame
    props.width = width
    if dashed:
        props.line_style = 2
    overlay_props.append(props)
    return top.shapes(layout.layer(info))


# Drawing order runs from the first overlay to the last
routing_grey = 0xd6d6d6
palette = [(0xe67e22, 0xa04f0b), (0x27ae60, 0x17693a), (0x8e44ad, 0x5b2472),
           (0xc0392b, 0x7f2119), (0x16a085, 0x0b5e4e), (0xd4ac0d, 0x8a6f04)]
routing_shapes = overlay(routing_grey, routing_grey)
partition_shapes = overlay(0xdce9f7, 0x2b5797, width=3)
macro_shapes = {master: overlay(*palette[index % len(palette)]) for index, master in enumerate(macros)}
area_shapes = overlay(0x5a5a5a, 0x5a5a5a, width=2, hollow=True, dashed=True)
outline_shapes = overlay(0x000000, 0x000000, width=3, hollow=True)
halo_shapes = overlay(0xffffff, 0xffffff)
label_shapes = overlay(0x1b2a41, 0x1b2a41)
note_shapes = overlay(0x5a5a5a, 0x5a5a5a)

# ===============================================================
# Outline, partitions and macros
# ===============================================================
outline_shapes.insert(outline)
labels = pya.Region()
notes = pya.Region()

# Partition labels sit in the upper part, away from the middle where
# stacked macro rows tend to meet and their gap would be hidden.
for name, box in partitions:
    partition_shapes.insert(box)
    if name:
        band = pya.DBox(box.left, box.bottom + 0.65 * box.height(), box.right, box.bottom + 0.85 * box.height())
        labels += fitted_text([name], band, 30 * pixel, turn=False)

# The leaf name that every macro shares is left out of its label
names = [name for boxes in macros.values() for name, box in boxes if name]
leaves = {name.split("/")[-1] for name in names}
for master, boxes in macros.items():
    for name, box in boxes:
        macro_shapes[master].insert(box)
        if name:
            lines = name.split("/")[:-1] if len(leaves) == 1 and "/" in name else [name]
            labels += fitted_text(lines, box, 24 * pixel, smallest=12 * pixel)

# ===============================================================
# Spine and hub areas
# ===============================================================
def clear_spot(line, size, area, centers):
    for center in centers:
        block = placed_text([line], size, center)
        clearance = block.sized(round(6 * pixel / dbu))
        if (clearance - area).is_empty() and (clearance & macro_region).is_empty():
            return block
    return pya.Region()


# The channel between two rows of partitions, across the outline
channel = pya.Region()
rows = sorted({(box.bottom, box.top) for name, box in partitions})
if channel_label and len(rows) >= 2:
    lower_top = max(top_edge for bottom, top_edge in rows if top_edge <= rows[-1][0])
    upper_bottom = min(bottom for bottom, top_edge in rows if bottom >= lower_top)
    channel = pya.Region(pya.DBox(die.left, lower_top, die.right, upper_bottom).to_itype(dbu)) & die_region
    area_shapes.insert(channel)
    middle = (lower_top + upper_bottom) / 2
    centers = [pya.DPoint(die.left + share * die.width(), middle) for share in (0.5, 0.25, 0.75, 0.125, 0.375, 0.625, 0.875)]
    notes += clear_spot(channel_label, min(0.65 * (upper_bottom - lower_top), 28 * pixel), channel, centers)

# A quarter of the outline bounding box with no partition, less the channel
if quarter_label:
    half_width, half_height = die.width() / 2, die.height() / 2
    for column in range(2):
        for row in range(2):
            quarter = pya.DBox(die.left + column * half_width, die.bottom + row * half_height,
                               die.left + (column + 1) * half_width, die.bottom + (row + 1) * half_height)
            area = pya.Region(quarter.to_itype(dbu))
            if not (area - die_region).is_empty() or not (area & partition_region).is_empty():
                continue
            area -= channel
            area_shapes.insert(area)
            box = area.bbox().to_dtype(dbu)
            centers = [box.center()] + [pya.DPoint(box.left + x * box.width(), box.bottom + y * box.height())
                                        for y in (0.25, 0.75) for x in (0.5, 0.25, 0.75)]
            notes += clear_spot(quarter_label, 30 * pixel, area, centers)

# ===============================================================
# Legend and scale bar
# ===============================================================
x = legend_corner.x
y = legend_corner.y - legend_line
labels += left_text(top.name, 1.3 * text_size, x, y)
y -= 1.3 * legend_line

entry_shapes = ([partition_shapes] if partitions else []) + [macro_shapes[master] for master in macros] + [routing_shapes]
for shapes, entry in zip(entry_shapes, entries):
    shapes.insert(pya.DBox(x, y - 0.4 * legend_line, x + 1.6 * text_size, y + 0.4 * legend_line))
    labels += left_text(entry, text_size, x + 2.4 * text_size, y)
    y -= legend_line

bar = next(length for length in (500, 200, 100, 50, 20, 10, 5) if length <= 0.3 * die.width())
y -= 0.2 * legend_line
label_shapes.insert(pya.DBox(x, y - 0.15 * text_size, x + bar, y + 0.15 * text_size))
labels += left_text(f"{bar} um", text_size, x, y - 0.9 * legend_line)

halo_shapes.insert((labels + notes).sized(round(3 * pixel / dbu)))
label_shapes.insert(labels)
note_shapes.insert(notes)

# ===============================================================
# Layer colours
# ===============================================================
# Routing metal is drawn in one light grey, so it marks the cell area
# without covering the floorplan, and every other kit layer is hidden.
view.load_layer_props(layers)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown_metals
    properties.fill_color = routing_grey
    properties.frame_color = routing_grey
    properties.dither_pattern = 0
    layer.next()
for props in overlay_props:
    view.insert_layer(view.end_layers(), props)

# ===============================================================
# Picture
# ===============================================================
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_box(canvas)

image_width = round(canvas.width() / pixel)
image_height = round(canvas.height() / pixel)
view.save_image(image, image_width, image_height)
print(f"{image}: {image_width} x {image_height} px, {len(partitions)} partitions, "
      f"{sum(len(boxes) for boxes in macros.values())} macros")
