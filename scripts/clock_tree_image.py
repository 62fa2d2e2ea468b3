# Clock tree picture

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

# Size the picture
width_pixels = 2000
height_pixels = 700
margin_pixels = 24
title_pixels = 40
counts_pixels = 44
legend_pixels = 34
oversampling = 3

# Choose the colours
# Each level up to the tenth has its own colour. Deeper levels share two colours in bands, because the
# trees of release 1.3 run to more than twenty levels.
level_colours = [
    0x202020,
    0x4B2991,
    0x2A4FB8,
    0x1F78B4,
    0x1A9AA8,
    0x1B9E5A,
    0x6BAA2C,
    0xC9A100,
    0xE67E00,
    0xD9480F,
    0xB5122F,
    0x8E1A6E,
    0x4A2040,
]
band_starts = [11, 16]
aclk_colour = 0x9A9A9A
ink = 0x202020
sram_line = 0x8A8A8A
keepout_fill = 0xEDEDED
hatch = 0xB0B0B0
note_colour = 0x707070

# Take the outline of both revisions, which the tables do not carry, and stop on any point outside it
die = pya.DBox(0, 0, 2366.40, 1479.24)

# Take the keep-out from the outline as the floorplan sizes it, a fifth of the width by a quarter of the
# height at the northeast corner. The floorplan rounds it out to sites and rows, by less than 4 um.
keepout = pya.DBox(die.right - die.width() / 5, die.top - die.height() / 4, die.right, die.top)


# Stop with a failure, since KLayout exits cleanly on SystemExit with a message
def fail(message):
    print(f"Clock image: FAIL: {message}")
    sys.exit(1)


# Check the settings
settings = {}
for name in ("left", "right", "left_title", "right_title", "png_file"):
    if name not in globals():
        fail(f"{name} is not given (-rd {name}=...)")
    settings[name] = globals()[name]
sram_lef_dir = globals().get("sram_lef") or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


# Read a table written by scripts/clock_tree.tcl into one dictionary a row
def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    header = None
    source_note = ""
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                source_note = source_note or line[1:].strip()
                continue
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                missing = [column for column in columns if column not in fields]
                if missing:
                    fail(f"{path}:{number}: no column {', '.join(missing)} in the header")
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            row = dict(zip(header, fields))
            row["where"] = f"{path}:{number}"
            rows.append(row)
    if header is None:
        fail(f"{path} has no header")
    return rows, source_note


# Read a number of a row
def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{row['where']}: {column} is '{row[column]}', not a number")


# Read one side's tables and sort the network into what is drawn
def read_side(folder):
    nets, note = read_table(os.path.join(folder, "nets.tsv"),
                            ("net", "tree", "driver", "driver_cell", "level", "routed_um", "x_um", "y_um"))
    pins, _ = read_table(os.path.join(folder, "pins.tsv"), ("net", "tree", "instance", "cell", "pin", "kind", "x_um", "y_um"))
    print(f"Clock image: {folder}: {len(nets)} nets, {len(pins)} loads ({note})")

    # Index the nets, and the net on which each cell takes its clock
    by_name = {}
    for row in nets:
        row["point"] = pya.DPoint(number(row, "x_um"), number(row, "y_um"))
        row["level"] = int(number(row, "level"))
        if row["net"] == "-":
            continue
        if row["net"] in by_name:
            fail(f"{row['where']}: net {row['net']} is listed twice")
        else:
            by_name[row["net"]] = row
    input_net = {}
    for row in pins:
        row["point"] = pya.DPoint(number(row, "x_um"), number(row, "y_um"))
        if row["net"] not in by_name:
            fail(f"{row['where']}: load on net {row['net']}, which nets.tsv does not list")
        input_net.setdefault(row["instance"], row["net"])

    # Find the port of each tree, since a gated branch is named after its gate
    ports = {}

    def port_of(tree):
        if tree in ("clk", "aclk"):
            return tree
        if tree not in ports:
            if tree not in input_net:
                fail(f"{folder}: gated branch {tree} has no gate among the loads")
            ports[tree] = port_of(by_name[input_net[tree]]["tree"])
        return ports[tree]

    if not any(row["driver_cell"] == "port" and row["tree"] == "clk" for row in nets):
        fail(f"{folder}: nets.tsv has no net driven by the clk port")
    for row in nets:
        row["port"] = port_of(row["tree"])
    for row in pins:
        row["port"] = port_of(row["tree"])
    drivers = {row["driver"] for row in nets if row["net"] != "-"}

    # Check every point against the outline and the keep-out
    inside = die.enlarged(1, 1)
    blocked = keepout.enlarged(-0.5, -0.5)
    for row in nets + pins:
        if not inside.contains(row["point"]):
            fail(f"{row['where']}: point {row['point']} lies outside the die {die.width():.2f} x {die.height():.2f} um")
        if blocked.contains(row["point"]):
            fail(f"{row['where']}: point {row['point']} lies in the keep-out {keepout}")

    # Split the segments into branches, which pass the clock on, and the light ones to sinks
    branches = []
    sinks = []
    for row in pins:
        net = by_name[row["net"]]
        segment = (net["level"], net["port"], net["point"], row["point"])
        if row["instance"] in drivers:
            branches.append(segment)
        else:
            sinks.append(segment)

    # Count the clock cells and the depth of each port's network
    counts = {}
    for port in ("clk", "aclk"):
        cells = [row for row in nets if row["port"] == port and row["driver_cell"] != "port"]
        gates = [row for row in cells if re.match(r"sg13g2_slgcp", row["driver_cell"])]
        buffers = [row for row in cells if re.match(r"sg13g2_(buf|inv)", row["driver_cell"])]
        loads = [row for row in pins if row["port"] == port and row["kind"] in ("flop", "sram")]
        counts[port] = {
            "buffers": len(buffers),
            "dummies": sum(1 for row in buffers if row["net"] == "-"),
            "gates": len(gates),
            "sinks": len(loads),
            "depth": max((by_name[row["net"]]["level"] for row in loads), default=0),
            "routed": sum(number(row, "routed_um") for row in nets if row["port"] == port and row["net"] != "-"),
        }
    gate_points = [row["point"] for row in nets if re.match(r"sg13g2_slgcp", row["driver_cell"]) and row["port"] == "clk"]
    srams = {}
    for row in pins:
        if row["kind"] == "sram":
            srams.setdefault(row["instance"], (row["cell"], {}))[1][row["pin"]] = row["point"]
    occupied = [row["point"] for row in nets] + [row["point"] for row in pins if row["kind"] != "sram"]
    return {"folder": folder, "branches": branches, "sinks": sinks, "counts": counts, "gates": gate_points,
            "srams": srams, "occupied": occupied}


# Read the size and clock pins of an SRAM from its LEF view
lef_views = {}


def lef_view(cell):
    if cell not in lef_views:
        path = os.path.join(sram_lef_dir, f"{cell}.lef")
        if not os.path.isfile(path):
            fail(f"no LEF view {path} for the SRAM boxes (-rd sram_lef=DIR)")
        size = None
        pins = {}
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["SIZE"] and size is None:
                    size = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["RECT"] and pin is not None and pin not in pins:
                    left, bottom, right, top = map(float, words[1:5])
                    pins[pin] = pya.DPoint((left + right) / 2, (bottom + top) / 2)
                elif words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
        if size is None:
            fail(f"{path} gives no SIZE")
        lef_views[cell] = (size, pins)
    return lef_views[cell]


# Place each SRAM from its clock pins in the orientation that leaves its box free of clock cells
# The tables give only the clock pins. An SRAM with one clock pin cannot show a mirror in x, so it is
# taken unmirrored, which can shift its box by the pin's offset from the centre (11 um here).
def sram_boxes(side):
    boxes = []
    covered = 0
    margin = 1000000
    for instance, (cell, pins) in sorted(side["srams"].items()):
        (width, height), lef_pins = lef_view(cell)
        choices = []
        for rank, (mirror_x, mirror_y) in enumerate(((False, False), (False, True), (True, False), (True, True))):
            box = None
            for name, point in sorted(pins.items()):
                if name not in lef_pins:
                    fail(f"{cell} has no pin {name} in its LEF view")
                offset = lef_pins[name]
                x = width - offset.x if mirror_x else offset.x
                y = height - offset.y if mirror_y else offset.y
                candidate = pya.DBox(point.x - x, point.y - y, point.x - x + width, point.y - y + height)
                if box is None:
                    box = candidate
                elif box.p1.distance(candidate.p1) > 0.5:
                    box = False
                    break
            if not box:
                continue
            inner = box.enlarged(-1, -1)
            cost = sum(1 for point in side["occupied"] if inner.contains(point))
            if not die.contains(box.p1) or not die.contains(box.p2) or inner.overlaps(keepout):
                cost += 1000000
            choices.append((cost, rank, box))
        if not choices:
            fail(f"{instance}: its clock pins fit no orientation of {cell}")
        cost, rank, box = min(choices, key=lambda choice: choice[:2])
        if cost >= 1000000:
            fail(f"{instance}: no orientation of {cell} keeps it on the die outside the keep-out")
        flipped = min((choice[0] for choice in choices if abs(choice[2].bottom - box.bottom) > 1), default=1000000)
        if flipped <= cost:
            fail(f"{instance}: the clock cells around it do not tell which side of its clock pins {cell} lies")
        boxes.append(box)
        covered = max(covered, cost)
        margin = min(margin, flipped)
    print(f"Clock image: {len(boxes)} SRAM boxes cover at most {covered} clock cells, their mirror images at least {margin}")
    return boxes


sides = []
for name in ("left", "right"):
    side = read_side(settings[name])
    side["title"] = settings[f"{name}_title"]
    side["sram_boxes"] = sram_boxes(side)
    sides.append(side)
    print(f"Clock image: {name}: {len(side['branches'])} branch and {len(side['sinks'])} sink segments, "
          f"{len(side['sram_boxes'])} SRAMs")

# Fit both dies side by side between the titles and the counts
panel_pixels = width_pixels / 2
scale = max(die.width() / (panel_pixels - 2 * margin_pixels),
            die.height() / (height_pixels - title_pixels - counts_pixels - legend_pixels))


# Convert pixels to microns
def pixels(count):
    return count * scale


panel_width = pixels(panel_pixels)
canvas = pya.DBox(die.center().x - panel_width / 2, die.top + pixels(title_pixels) - pixels(height_pixels),
                  die.center().x - panel_width / 2 + 2 * panel_width, die.top + pixels(title_pixels))

# Set up one layer per colour and stroke, drawn in the order of first use
drawing = picture.Drawing("KATAHDIN_BSP_CLOCK")
layout = drawing.layout
top = drawing.top
layers = drawing.layers
layer = drawing.layer
hatching = drawing.hatching
ring = drawing.ring
tint = picture.tint


# Draw a straight segment
def segment(colour, start, end, width):
    layer(colour).insert(pya.DPath([start, end], width, width / 2, width / 2))


# Pick a level's colour
def level_colour(level):
    bands = sum(1 for start in band_starts if level >= start)
    return level_colours[min(level, band_starts[0] - 1) + bands]


# Give the stroke width of a branch, wider near the port
def branch_width(level):
    return pixels(max(1.0, 3.2 - 0.22 * level))


# Reserve the layers from the bottom up, since KLayout paints the layers in list order
layer(keepout_fill)
layer(hatch)
for colour in level_colours:
    layer(tint(colour, 0.28))
layer(tint(aclk_colour, 0.45))
layer(aclk_colour)
for colour in reversed(level_colours):
    layer(colour)
layer(sram_line)
layer(ink)

# Draw each side
sink_width = pixels(0.7)
gate_size = pixels(9)
for index, side in enumerate(sides):
    shift = pya.DVector(index * panel_width, 0)
    outline = die.moved(shift)

    # Draw the keep-out and the SRAMs
    layer(keepout_fill).insert(keepout.moved(shift))
    layer(hatch).insert(hatching(keepout.moved(shift), pixels(7), pixels(1.2)))
    for box in side["sram_boxes"]:
        ring(sram_line, box.moved(shift), pixels(1.3))

    # Draw the light segments to sinks, then aclk, then the clk branches with the trunk on top
    for level, port, start, end in side["sinks"]:
        colour = tint(aclk_colour, 0.45) if port == "aclk" else tint(level_colour(level), 0.28)
        segment(colour, start + shift, end + shift, sink_width)
    for level, port, start, end in side["branches"]:
        if port == "aclk":
            segment(aclk_colour, start + shift, end + shift, pixels(1.3))
        else:
            segment(level_colour(level), start + shift, end + shift, branch_width(level))

    # Ring each clock gate
    for point in side["gates"]:
        centre = point + shift
        ring(ink, pya.DBox(centre.x - gate_size / 2, centre.y - gate_size / 2,
                           centre.x + gate_size / 2, centre.y + gate_size / 2), pixels(1.5))

    # Draw the die outline
    ring(ink, outline, pixels(1.5))

# Place the legend swatches in one row under both sides
legend_middle = canvas.bottom + pixels(legend_pixels / 2)
legend_texts = []
cursor = canvas.left + pixels(margin_pixels)


# Place a swatch and queue its text
def legend_entry(text, advance):
    global cursor
    swatch = pya.DBox(cursor, legend_middle - pixels(5), cursor + pixels(16), legend_middle + pixels(5))
    legend_texts.append((text, pya.DPoint(cursor + pixels(21), legend_middle)))
    cursor += pixels(advance)
    return swatch


legend_texts.append(("Driver level", pya.DPoint(cursor, legend_middle)))
cursor += pixels(88)
for level in range(band_starts[0]):
    layer(level_colour(level)).insert(legend_entry("0 port" if level == 0 else str(level), 70 if level == 0 else 48))
for start, end in zip(band_starts, band_starts[1:] + [None]):
    text = f"{start} to {end - 1}" if end else f"{start} and deeper"
    layer(level_colour(start)).insert(legend_entry(text, 82 if end else 122))
cursor += pixels(16)
entry = legend_entry("to sinks and dummy loads (pale)", 236)
segment(tint(level_colours[-1], 0.28), pya.DPoint(entry.left, entry.center().y), pya.DPoint(entry.right, entry.center().y),
        pixels(1.2))
entry = legend_entry("aclk tree", 96)
segment(aclk_colour, pya.DPoint(entry.left, entry.center().y), pya.DPoint(entry.right, entry.center().y), pixels(2))
entry = legend_entry("clock gate", 104)
middle = entry.center()
ring(ink, pya.DBox(middle.x - gate_size / 2, middle.y - gate_size / 2, middle.x + gate_size / 2, middle.y + gate_size / 2),
     pixels(1.5))
entry = legend_entry("SRAM", 76)
ring(sram_line, entry, pixels(1.3))
entry = legend_entry("keep-out", 96)
layer(keepout_fill).insert(entry)
layer(hatch).insert(hatching(entry, pixels(4), pixels(1.2)))

# Add a 500 um scale bar
bar_left = cursor + pixels(10)
layer(ink).insert(pya.DBox(bar_left, legend_middle - pixels(1), bar_left + 500, legend_middle + pixels(1)))
for x in (bar_left, bar_left + 250, bar_left + 500):
    layer(ink).insert(pya.DBox(x - pixels(1), legend_middle - pixels(4), x + pixels(1), legend_middle + pixels(4)))
legend_texts.append(("500 um", pya.DPoint(bar_left + 500 + pixels(8), legend_middle)))

# Render the shapes
image = picture.render(layout, layers, width_pixels, height_pixels, oversampling, canvas, workers=1)
print(f"Clock image: drew {len(layers)} layers at {scale:.2f} um a pixel")
labels = picture.Labels(image, canvas, scale)
write = labels.write


# Write the titles and the counts of each side
for index, side in enumerate(sides):
    middle = die.center().x + index * panel_width
    write(side["title"], pya.DPoint(middle, die.top + pixels(title_pixels / 2)), 18, ink, bold=True, align="centre")
    clk = side["counts"]["clk"]
    aclk = side["counts"]["aclk"]
    dummies = f", {clk['dummies']:,} of them dummy loads" if clk["dummies"] else ""
    write(f"clk: {clk['buffers']:,} buffers and inverters{dummies}, {clk['gates']} clock gates, "
          f"depth {clk['depth']}, {clk['sinks']:,} sinks, {clk['routed'] / 1000:.1f} mm routed",
          pya.DPoint(middle, die.bottom - pixels(14)), 13, ink, align="centre")
    write(f"aclk: {aclk['buffers']:,} buffers and inverters, depth {aclk['depth']}, {aclk['sinks']:,} sinks, "
          f"{aclk['routed'] / 1000:.1f} mm routed",
          pya.DPoint(middle, die.bottom - pixels(32)), 13, note_colour, align="centre")

# Write the legend, and the generator in the title row
for text, point in legend_texts:
    write(text, point, 12, ink)
generator = "Generated by scripts/clock_tree_image.py"
write(generator, pya.DPoint(canvas.right - pixels(margin_pixels), die.top + pixels(title_pixels / 2)), 11, note_colour,
      align="right")
labels.end()

# Save the picture
image.setText("Software", "scripts/clock_tree_image.py")
image.setText("Description", f"{generator} from {sides[0]['folder']} and {sides[1]['folder']}")
if not image.save(settings["png_file"], "PNG"):
    fail(f"cannot write {settings['png_file']}")
print(f"Clock image: wrote {settings['png_file']}, {image.width()} x {image.height()} pixels")
