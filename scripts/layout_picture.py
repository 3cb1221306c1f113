# Draws a layout dump of scripts/layout_dump.tcl as a PNG: cell density, SRAMs, pins
# Usage: $PYTHON_EXE scripts/layout_picture.py DUMP PNG
import sys

import pya

dump_file, png_file = sys.argv[1:3]

# Dump
cells, macros, pins = [], [], []
for line in open(dump_file):
    kind, *words = line.split()
    if kind == "design":
        design, database = words
    elif kind == "die":
        die = pya.DPolygon([pya.DPoint(float(x), float(y)) for x, y in zip(words[0::2], words[1::2])])
    elif kind == "core":
        core = pya.DPolygon([pya.DPoint(float(x), float(y)) for x, y in zip(words[0::2], words[1::2])])
    elif kind == "macro":
        macros.append((words[0], pya.DBox(*map(float, words[1:5]))))
    elif kind == "cell":
        cells.append(tuple(map(float, words)))
    elif kind == "pin":
        pins.append((words[0], pya.DBox(*map(float, words[1:5]))))
    else:
        sys.exit(f"{dump_file}: unknown record {kind}")
if not (cells and macros and pins):
    sys.exit(f"{dump_file}: no cells, macros or pins")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, frame=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame))
    return top.shapes(index)


def write(shapes, text, x, y, height, align="left"):
    # KLayout's stroke font has capitals only, 0.7 um high at magnification 1
    glyphs = pya.TextGenerator.default_generator().text(text, layout.dbu, height / 0.7)
    width = glyphs.bbox().width() * layout.dbu
    shift = {"left": 0, "center": width / 2}[align]
    shapes.insert(glyphs.moved(round((x - shift) / layout.dbu), round(y / layout.dbu)))
    return width


def region(shape):
    return pya.Region(shape.to_itype(layout.dbu))


# Die margin grey and core white
layer(0xe4e4e4).insert(die)
layer(0xffffff).insert(core)

# Cell density on a grid
# Each tile is measured against its free core area, so tiles cut by an SRAM
# or the core edge are not shown paler than they are.
grid = 4.32
levels = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]
level_shapes = [layer(color) for color in levels]
free = region(core)
for name, box in macros:
    free -= region(box)

bbox = die.bbox()
columns = int(bbox.width() / grid) + 1
rows = int(bbox.height() / grid) + 1
area = [[0.0] * columns for _ in range(rows)]
for x, y, cell_area in cells:
    area[int((y - bbox.bottom) / grid)][int((x - bbox.left) / grid)] += cell_area

for row in range(rows):
    for column in range(columns):
        tile = pya.DBox(bbox.left + column * grid, bbox.bottom + row * grid,
                        bbox.left + (column + 1) * grid, bbox.bottom + (row + 1) * grid)
        piece = free & region(tile)
        if piece.is_empty():
            continue
        room = max(piece.area() * layout.dbu ** 2, 0.3 * tile.area())
        density = area[row][column] / room
        level_shapes[min(int(density * len(levels)), len(levels) - 1)].insert(piece)

layer(0x000000).insert(region(core) - region(core).sized(-300))

# SRAMs, labelled by unit
sram_shapes = layer(0x6b7f99, 0x22303f)
groups = {}
for name, box in macros:
    sram_shapes.insert(box)
    unit = name.split(".")[0]
    groups[unit] = groups.get(unit, pya.DBox()) + box

label_box_shapes = layer(0xffffff, 0x22303f)
label_shapes = layer(0x22303f)
for unit, box in groups.items():
    height = 4.5
    y = box.top + 1.5 if box.top + 10 < bbox.top else box.bottom - 1.5 - height
    width = write(label_shapes, unit.removeprefix("u_").replace("_", " "), box.center().x, y, height, "center")
    label_box_shapes.insert(pya.DBox(box.center().x - width / 2 - 1, y - 1.2, box.center().x + width / 2 + 1, y + height + 1))

# Pins as ticks out of their edge, coloured by interface
interfaces = [
    ("host", "host_", 0x1f77b4),
    ("near", "near_", 0x2ca02c),
    ("far", "far_", 0x9467bd),
    ("ctl", "ctl_", 0xe377c2),
    ("clocks, resets, scan", "", 0x000000),
]
pin_shapes = {prefix: layer(color) for _, prefix, color in interfaces}
for name, box in pins:
    prefix = next(prefix for _, prefix, _ in interfaces if name.startswith(prefix))
    length, width = (3.0, 0.4) if prefix else (5.0, 0.8)
    center = box.center()
    for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        if not die.inside(center + pya.DVector(dx, dy)):
            break
    else:
        sys.exit(f"{dump_file}: pin {name} is not on the die edge")
    if dx:
        edge = box.left if dx < 0 else box.right
        tick = pya.DBox(edge, center.y - width / 2, edge + dx * length, center.y + width / 2)
    else:
        edge = box.bottom if dy < 0 else box.top
        tick = pya.DBox(center.x - width / 2, edge, center.x + width / 2, edge + dy * length)
    pin_shapes[prefix].insert(tick)

# Title
text_shapes = layer(0x000000)
write(text_shapes, f"{design}   {database}   {len(cells):,} cells   {len(macros)} SRAMs",
      bbox.left, bbox.top + 8, 5)

# Legend under the die
x = bbox.left
y = bbox.bottom - 16
x += write(text_shapes, "pins:", x, y, 4.5) + 3
for label, prefix, color in interfaces:
    pin_shapes[prefix].insert(pya.DBox(x, y, x + 4.5, y + 4.5))
    x += 7 + write(text_shapes, label, x + 6.5, y, 4.5) + 8

x = bbox.left
y -= 12
sram_shapes.insert(pya.DBox(x, y, x + 4.5, y + 4.5))
x += 7 + write(text_shapes, "SRAM", x + 6.5, y, 4.5) + 10
x += write(text_shapes, "cell density 0", x, y, 4.5) + 2
for index, shapes in enumerate(level_shapes):
    shapes.insert(pya.DBox(x + 4 * index, y, x + 4 * (index + 1), y + 4.5))
x += 4 * len(levels) + 2
x += write(text_shapes, "100 %", x, y, 4.5) + 12
text_shapes.insert(pya.DBox(x, y + 1.5, x + 50, y + 3))
for tick in (x, x + 50):
    text_shapes.insert(pya.DBox(tick - 0.3, y, tick + 0.3, y + 4.5))
write(text_shapes, "50 um", x + 53, y, 4.5)

# Render, later layers on top
view = pya.LayoutView()
view.show_layout(layout, False)
for index, fill, frame in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

target = pya.DBox(bbox.left - 8, bbox.bottom - 34, bbox.right + 8, bbox.top + 18)
view.save_image_with_options(png_file, 1000, round(1000 * target.height() / target.width()), 0, 3, 0, target, False)
