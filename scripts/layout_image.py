# Layout picture

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

# Size the picture
width_pixels = 1000
height_pixels = 640
margin_pixels = 12
row_pixels = 20
column_pixels = 160
bin_pixels = 5
tick_pixels = 7
oversampling = 3

# Choose the colours
macro_kinds = [
    ("WB", "working bank", 0x1F4E8C),
    ("REC", "record buffer", 0xB8541A),
    ("PH", "phasor", 0x6B3FA0),
    ("CORR", "correction", 0x1E7B4A),
    ("TW", "twiddle", 0xA8323E),
]
cell_units = [
    ("lanes", "engine lanes", 0x6FA8DC),
    ("engine", "engine other", 0x93C47D),
    ("peak", "peak", 0xF08A6C),
    ("deramp", "deramp", 0xF1C232),
    ("control", "regfile, AXI", 0xB4A0D8),
    ("other", "other cells", 0xAAAAAA),
]
ink = 0x202020
hatch = 0x8A8A8A
keepout_fill = 0xEDEDED
core_line = 0x9A9A9A

# Stop with a failure, since KLayout exits cleanly on SystemExit with a message
def fail(message):
    print(f"Image: FAIL: {message}")
    sys.exit(1)


# Read the shapes
print(f"Image: reading {shapes}")
die = None
core = None
keepout = None
database = ""
macros = []
cells = []
spares = {}
used_spares = []
pins = []
with open(shapes) as source:
    for line in source:
        if line.startswith("#"):
            continue
        fields = line.split()
        record = fields[0]
        if record == "database":
            database = fields[1]
        elif record == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif record == "core":
            core = pya.DBox(*map(float, fields[1:5]))
        elif record == "keepout":
            keepout = pya.DBox(*map(float, fields[1:5]))
        elif record == "macro":
            macros.append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
        elif record == "cell":
            cells.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif record == "spare":
            spares.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
        elif record == "spare_used":
            used_spares.append(pya.DBox(*map(float, fields[2:6])))
        elif record == "pin":
            pins.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
for name, value in (("die", die), ("core", core), ("keep-out", keepout)):
    if value is None:
        fail(f"no {name} in {shapes}")
print(f"Image: {len(macros)} SRAMs, {len(cells)} cells, {len(spares)} spare clusters, {len(used_spares)} spares in use, "
      f"{len(pins)} pins")

# Fit the die above three legend rows
legend_pixels = 3 * row_pixels
scale = max(die.width() / (width_pixels - 2 * (margin_pixels + tick_pixels)),
            die.height() / (height_pixels - 3 * margin_pixels - legend_pixels - tick_pixels))


# Convert pixels to microns
def pixels(count):
    return count * scale


canvas_left = die.center().x - pixels(width_pixels) / 2
canvas_top = die.top + pixels(margin_pixels + 4)
canvas = pya.DBox(canvas_left, canvas_top - pixels(height_pixels), canvas_left + pixels(width_pixels), canvas_top)
legend_left = canvas.left + pixels(margin_pixels)
legend_top = die.bottom - pixels(margin_pixels + 12)

# Set up one layer per colour, drawn in the order of first use
drawing = picture.Drawing("KATAHDIN_BSP")
layout = drawing.layout
top = drawing.top
colours = drawing.layers
layer = drawing.layer
hatching = drawing.hatching
ring = drawing.ring
tint = picture.tint

# Sum the cell area of each unit in square bins
bin_size = pixels(bin_pixels)
bins = {}
for unit, box in cells:
    centre = box.center()
    key = (int((centre.x - core.left) / bin_size), int((centre.y - core.bottom) / bin_size))
    areas = bins.setdefault(key, {})
    areas[unit] = areas.get(unit, 0.0) + box.area()

# Shade each bin by its leading unit, paler where the cells around it are sparse
unit_colours = {unit: colour for unit, _, colour in cell_units}
bin_area = bin_size * bin_size

# Average the density over each bin and its eight neighbours, so the shade does not flicker from row to row
bands = [(0.3, 1.0), (0.12, 0.6), (0.02, 0.3)]


for (column, row), areas in sorted(bins.items()):
    box = pya.DBox(core.left + column * bin_size, core.bottom + row * bin_size,
                   core.left + (column + 1) * bin_size, core.bottom + (row + 1) * bin_size) & core
    around = [bins.get((column + dx, row + dy), {}) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
    density = sum(sum(neighbour.values()) for neighbour in around) / (9 * bin_area)
    leader = max(areas, key=areas.get)
    for floor, strength in bands:
        if density >= floor:
            layer(tint(unit_colours[leader], strength)).insert(box)
            break

# Draw the keep-out
layer(keepout_fill).insert(keepout)
layer(hatch).insert(hatching(keepout, pixels(7), pixels(1.4)))

# Draw the SRAMs
kind_colours = {kind: colour for kind, _, colour in macro_kinds}
for label, kind, box in macros:
    layer(kind_colours[kind]).insert(box)

# Mark each spare cluster with a square at the centre of its cells, large enough to see
spare_colour = 0x202020
spare_size = pixels(5)
for boxes in spares.values():
    centre_x = sum(box.center().x for box in boxes) / len(boxes)
    centre_y = sum(box.center().y for box in boxes) / len(boxes)
    layer(spare_colour).insert(pya.DBox(centre_x - spare_size / 2, centre_y - spare_size / 2,
                                        centre_x + spare_size / 2, centre_y + spare_size / 2))

# Ring each spare in use, larger than a cluster's mark and in the pin colour, so that a fix stands out
used_colour = 0xd00000
used_size = pixels(9)
for box in used_spares:
    centre = box.center()
    ring(used_colour, pya.DBox(centre.x - used_size / 2, centre.y - used_size / 2,
                               centre.x + used_size / 2, centre.y + used_size / 2), pixels(1.5))

# Draw the die and core outlines
ring(core_line, core, pixels(1))
ring(ink, die, pixels(2))

# Draw each pin as a tick outward from its edge
tick_length = pixels(tick_pixels)
tick_width = pixels(1.2)
for side, box in pins:
    centre = box.center()
    if side == "west":
        tick = pya.DBox(die.left - tick_length, centre.y - tick_width / 2, die.left, centre.y + tick_width / 2)
    elif side == "east":
        tick = pya.DBox(die.right, centre.y - tick_width / 2, die.right + tick_length, centre.y + tick_width / 2)
    elif side == "south":
        tick = pya.DBox(centre.x - tick_width / 2, die.bottom - tick_length, centre.x + tick_width / 2, die.bottom)
    else:
        tick = pya.DBox(centre.x - tick_width / 2, die.top, centre.x + tick_width / 2, die.top + tick_length)
    layer(ink).insert(tick)

# Place the legend swatches on a grid
swatch = pya.DBox(0, 0, pixels(14), pixels(10))
legend_texts = []


# Place a swatch and queue its text
def legend_entry(row, column, text):
    x = legend_left + pixels(column * column_pixels)
    middle = legend_top - pixels((row + 0.5) * row_pixels)
    legend_texts.append((text, pya.DPoint(x + pixels(20), middle)))
    return swatch.moved(pya.DVector(x, middle - swatch.height() / 2))


# Add the SRAM kinds and the keep-out
for column, (kind, name, colour) in enumerate(macro_kinds):
    layer(colour).insert(legend_entry(0, column, f"{kind}  {name}"))
entry = legend_entry(0, len(macro_kinds), "keep-out")
layer(keepout_fill).insert(entry)
layer(hatch).insert(hatching(entry, pixels(4), pixels(1.2)))

# Add the cell units
for column, (unit, name, colour) in enumerate(cell_units):
    layer(colour).insert(legend_entry(1, column, name))

# Add the density shades
entry = legend_entry(2, 3, "sparse to dense cells")
third = entry.width() / 3
for step, (_, strength) in enumerate(reversed(bands)):
    part = pya.DBox(entry.left + step * third, entry.bottom, entry.left + (step + 1) * third, entry.top)
    layer(tint(unit_colours["lanes"], strength)).insert(part)

# Add the spare-cluster mark, ringed where spares are in use
if spares:
    entry = legend_entry(2, 4, "spare (ring: used)" if used_spares else "spare cluster")
    middle = entry.center()
    layer(spare_colour).insert(pya.DBox(middle.x - spare_size / 2, middle.y - spare_size / 2,
                                        middle.x + spare_size / 2, middle.y + spare_size / 2))
    if used_spares:
        ring(used_colour, pya.DBox(middle.x - used_size / 2, middle.y - used_size / 2,
                                   middle.x + used_size / 2, middle.y + used_size / 2), pixels(1.5))

# Add the pin mark
entry = legend_entry(2, 0, "signal pins")
for offset in (3, 7, 11):
    layer(ink).insert(pya.DBox(entry.left + pixels(offset) - tick_width / 2, entry.bottom,
                               entry.left + pixels(offset) + tick_width / 2, entry.top))

# Add a 500 um scale bar
bar_left = legend_left + pixels(column_pixels)
bar_middle = legend_top - pixels(2.5 * row_pixels)
layer(ink).insert(pya.DBox(bar_left, bar_middle - pixels(1), bar_left + 500, bar_middle + pixels(1)))
for x in (bar_left, bar_left + 250, bar_left + 500):
    layer(ink).insert(pya.DBox(x - pixels(1), bar_middle - pixels(4), x + pixels(1), bar_middle + pixels(4)))
legend_texts.append(("500 um", pya.DPoint(bar_left + 500 + pixels(8), bar_middle)))

# Render the shapes
image = picture.render(layout, colours, width_pixels, height_pixels, oversampling, canvas)
print(f"Image: drew {len(colours)} layers, {len(bins)} density bins of {bin_size:.1f} um")
labels = picture.Labels(image, canvas, scale)
write = labels.write


# Label the SRAMs and the keep-out
for label, kind, box in macros:
    write(label, box.center(), 13, 0xFFFFFF, bold=True, align="centre")
write("keep-out", keepout.center(), 14, ink, align="centre", backing=True)

# Write the legend and the caption
for text, point in legend_texts:
    write(text, point, 12, ink)
caption = f"KATAHDIN-BSP {revision}, {database}"
write(caption, pya.DPoint(canvas.right - pixels(margin_pixels), bar_middle), 12, ink, align="right")
labels.end()

# Save the picture
if not image.save(png_file, "PNG"):
    fail(f"cannot write {png_file}")
print(f"Image: wrote {png_file}, {image.width()} x {image.height()} pixels")
