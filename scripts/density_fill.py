# Metal and active density fill

import json
import os
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db


def setting(name, default=None):
    if name in globals():
        return str(globals()[name])
    for item in sys.argv[1:]:
        key, _, value = item.partition("=")
        if key == name:
            return value
    if default is None:
        sys.exit(f"density_fill: {name}= is required")
    return default


started = time.time()


def progress(text):
    print(f"[density_fill {time.time() - started:6.1f} s] {text}", flush=True)


in_gds = setting("in_gds")
in_def = setting("in_def")
out_gds = setting("out_gds")
threads = int(setting("threads", "4"))
fill_json = setting("fill_json", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                              "platforms/ihp-sg13g2/fill.json"))

# Filler rules in um (SG13G2 Layout Rules, sections 5.6, 5.18 and 5.23) and the density limits in
# percent that the kit's density deck applies to the die and to every 800 um window at a 400 um step
GRID = 0.005
WINDOW = 800.0
WINDOW_STEP = 400.0
FILLER_DATATYPE = 22
ACTIV = {"name": "Activ", "layer": 1, "density_datatypes": (0, 20), "space": 1.1, "trans_space": 1.0,
         "filler_space": 0.42, "min_width": 1.0, "max_width": 5.0,
         "global": (35.0, 55.0), "window": (25.0, 65.0)}
METALS = [
    {"name": f"Metal{number}", "layer": layer, "density_datatypes": (0,), "space": 0.42,
     "trans_space": 1.0, "filler_space": 0.42, "min_width": 1.0, "max_width": 5.0,
     "global": (35.0, 60.0), "window": (25.0, 75.0)}
    for number, layer in ((1, 8), (2, 10), (3, 30), (4, 50), (5, 67))
]
# TopMetal1 filler keeps the platform's 4.9 um from TopMetal1 rather than the rule's 3.0 um, because the
# block's abstract opens its TopMetal1 obstruction 1.64 um around each supply pin for the chip's straps.
TOPMETAL1 = {"name": "TopMetal1", "layer": 126, "density_datatypes": (0,), "space": 4.9,
             "trans_space": 4.9, "filler_space": 3.0, "min_width": 5.0, "max_width": 10.0,
             "global": (25.0, 70.0), "window": None}
TOPMETAL2_LAYER = 134
TRANS_LAYER = 26
NO_METAL_FILL_LAYER = 160
FEOL_LAYERS = (1, 5, 6, 7, 14, 26, 31, 32)
TILE = 200.0

# Aim this many points inside every density limit, so that a small routing change still passes
MARGIN = 2.0

# Read the layout
layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


grid = to_dbu(GRID)
progress(f"read {in_gds}: top cell {top.name}, {top.child_instances()} instances")

# Read the die, the rows and the blockage rectangles from the DEF
def rectangles_of(words):
    found = []
    for at, word in enumerate(words):
        if word == "RECT":
            numbers = [float(value) for value in words[at + 1:at + 9] if value not in ("(", ")")]
            found.append(db.Box(*[to_dbu(value / def_units) for value in numbers[:4]]))
    return found


die = None
row_ys = set()
blockages = []
with open(in_def) as stream:
    in_blockages = False
    statement = ""
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            def_units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            die = db.Box(*[to_dbu(value / def_units) for value in numbers[:4]])
        elif words[0] == "ROW":
            row_ys.add(to_dbu(float(words[4]) / def_units))
        elif words[0] == "BLOCKAGES":
            in_blockages = True
        elif words[0] == "END" and words[1:2] == ["BLOCKAGES"]:
            break
        elif in_blockages:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                blockages.append(statement.split())
                statement = ""
if die is None:
    sys.exit(f"density_fill: no DIEAREA in {in_def}")

# Take the keep-out from the blockages that reach the die's northeast corner, routing ones first
corner = {"routing": [], "placement": []}
for words in blockages:
    kind = "placement" if "PLACEMENT" in words else "routing"
    for box in rectangles_of(words):
        if box.right == die.right and box.top == die.top:
            corner[kind].append(box)
keep_out_boxes = corner["routing"] or corner["placement"]
if not keep_out_boxes:
    sys.exit(f"density_fill: {in_def} has no blockage at the die's northeast corner")
keep_out = db.Region()
for box in keep_out_boxes:
    keep_out.insert(box)
keep_out.merge()
progress(f"die {die.to_dtype(dbu)}, keep-out {keep_out.bbox().to_dtype(dbu)} "
         f"from {'routing' if corner['routing'] else 'placement'} blockages")

rows = sorted(row_ys)
row_height = min((b - a for a, b in zip(rows, rows[1:])), default=None)
if row_height is None:
    sys.exit(f"density_fill: {in_def} has fewer than two rows")

# Sort the top cell's instances into cells with devices, macros among them, and vias
feol_indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in FEOL_LAYERS]
device_cells = set()
macro_cells = set()
for cell in layout.each_cell():
    if any(not cell.bbox(index).empty() for index in feol_indexes):
        device_cells.add(cell.cell_index())
        # Anything taller than four rows is a macro, since every standard cell here is one row high.
        if cell.bbox().height() > 4 * row_height:
            macro_cells.add(cell.cell_index())
outlines = db.Region()
macros = []
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        outlines.insert(instance.bbox())
        if instance.cell_index in macro_cells:
            macros.append(instance)
outlines.merge()
top_feol = db.Region()
for index in feol_indexes:
    top_feol.insert(top.shapes(index))
progress(f"{len(macros)} macros, cell outlines cover {100 * outlines.area() / die.area():.2f}% of the die")


def layer_indexes(number, datatypes=None):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == number
            and (datatypes is None or layout.get_info(index).datatype in datatypes)]


def flat(indexes):
    region = db.Region()
    if indexes:
        region.insert(db.RecursiveShapeIterator(layout, top, indexes))
    return region


trans = flat(layer_indexes(TRANS_LAYER))
no_metal_fill = flat(layer_indexes(NO_METAL_FILL_LAYER))


# Lay out the density windows as the kit's deck does, with a last row and column on the die edge
def window_starts(low, high):
    size, step = to_dbu(WINDOW), to_dbu(WINDOW_STEP)
    if high - low <= size:
        return [low]
    starts = list(range(low, high - size + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


windows = [db.Box(x, y, min(x + to_dbu(WINDOW), die.right), min(y + to_dbu(WINDOW), die.top))
           for x in window_starts(die.left, die.right) for y in window_starts(die.bottom, die.top)]

# Split the die along every window edge, so that each window is a sum of these parts
edges_x = sorted({die.left, die.right} | {edge for window in windows for edge in (window.left, window.right)})
edges_y = sorted({die.bottom, die.top} | {edge for window in windows for edge in (window.bottom, window.top)})
parts = [db.Box(x0, y0, x1, y1)
         for x0, x1 in zip(edges_x, edges_x[1:]) for y0, y1 in zip(edges_y, edges_y[1:])]
part_windows = [[at for at, window in enumerate(windows) if window.contains(part.center())] for part in parts]


def window_sums(part_areas):
    sums = [0] * len(windows)
    for part, area in enumerate(part_areas):
        for at in part_windows[part]:
            sums[at] += area
    return sums


# Read the platform's filler sizes
with open(fill_json) as stream:
    platform_fill = json.load(stream)["layers"]


def pattern(width, height, gap_x, gap_y, label, origin_y=None):
    return {"width": to_dbu(width), "height": to_dbu(height), "pitch_x": to_dbu(width + gap_x),
            "pitch_y": to_dbu(height + gap_y), "origin_x": die.left,
            "origin_y": die.bottom if origin_y is None else origin_y, "label": label}


def patterns_for(spec):
    candidates = []
    platform = platform_fill.get(spec["name"], {}).get("non-opc")
    if platform:
        candidates.append(pattern(platform["width"][0], platform["height"][0], platform["space_to_fill"],
                                  platform["space_to_fill"], "platform"))
    elif spec is ACTIV:
        # The kit's own generator draws 3.4 um squares 1.6 um apart
        candidates.append(pattern(3.4, 3.4, 1.6, 1.6, "kit generator"))
    size = spec["max_width"]
    gap = spec["filler_space"]
    if spec["name"] == "Metal1":
        # Center a gutter on each row boundary, so that the space between a cell's supply rails stays whole.
        candidates.append(pattern(size, row_height * dbu - gap, gap, gap, "dense, on rows",
                                  rows[0] + to_dbu(gap / 2)))
    else:
        candidates.append(pattern(size, size, gap, gap, "dense"))
    return candidates


def shifted(fill):
    moved = dict(fill)
    moved["origin_x"] += fill["pitch_x"] // 2
    moved["origin_y"] += fill["pitch_y"] // 2
    return moved


def box_distance_squared(a, b):
    dx = max(0, b.left - a.right, a.left - b.right)
    dy = max(0, b.bottom - a.top, a.bottom - b.top)
    return dx * dx + dy * dy


def snapped(box):
    left = -(-box.left // grid) * grid
    bottom = -(-box.bottom // grid) * grid
    return db.Box(left, bottom, (box.right // grid) * grid, (box.top // grid) * grid)


def wide_enough(box, min_width):
    return not box.empty() and min(box.width(), box.height()) >= min_width


# Take the larger slabs first and trim each later one back from those it comes too close to
def packed(slabs, min_width, space):
    kept = []
    for box in sorted(slabs, key=lambda box: (-box.area(), box.left, box.bottom)):
        for other in kept:
            if not wide_enough(box, min_width):
                break
            if box_distance_squared(box, other) >= space * space:
                continue
            trims = []
            if other.bottom >= box.top and other.bottom - space > box.bottom:
                trims.append(db.Box(box.left, box.bottom, box.right, other.bottom - space))
            if other.top <= box.bottom and other.top + space < box.top:
                trims.append(db.Box(box.left, other.top + space, box.right, box.top))
            if other.left >= box.right and other.left - space > box.left:
                trims.append(db.Box(box.left, box.bottom, other.left - space, box.top))
            if other.right <= box.left and other.right + space < box.right:
                trims.append(db.Box(other.right + space, box.bottom, box.right, box.top))
            trims = [trim for trim in trims if wide_enough(trim, min_width)]
            box = max(trims, key=lambda trim: trim.area()) if trims else db.Box()
        if wide_enough(box, min_width):
            kept.append(box)
    return kept


def rectangles_in(polygon, min_width, space):
    if polygon.is_box():
        box = snapped(polygon.bbox())
        return [box] if wide_enough(box, min_width) else []
    best, best_area = [], 0
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        slabs = [snapped(part.bbox()) for part in polygon.decompose_trapezoids(mode) if part.is_box()]
        kept = packed([box for box in slabs if wide_enough(box, min_width)], min_width, space)
        area = sum(box.area() for box in kept)
        if area > best_area:
            best, best_area = kept, area
    return best


# Cut the free area into the pattern's cells and keep rectangles of legal width. A cell belongs to the
# tile that holds its lower left corner, and the gutters between cells give the filler spacing.
def slice_free(free, tile, fill, min_width, space):
    def span(low, high, origin, pitch):
        return -(-(low - origin) // pitch), -(-(high - origin) // pitch)

    first_x, end_x = span(tile.left, tile.right, fill["origin_x"], fill["pitch_x"])
    first_y, end_y = span(tile.bottom, tile.top, fill["origin_y"], fill["pitch_y"])
    if end_x <= first_x or end_y <= first_y:
        return []
    owned = db.Box(fill["origin_x"] + first_x * fill["pitch_x"],
                   fill["origin_y"] + first_y * fill["pitch_y"],
                   fill["origin_x"] + (end_x - 1) * fill["pitch_x"] + fill["width"],
                   fill["origin_y"] + (end_y - 1) * fill["pitch_y"] + fill["height"])
    gutters = db.Region()
    for i in range(first_x, end_x - 1):
        left = fill["origin_x"] + i * fill["pitch_x"] + fill["width"]
        gutters.insert(db.Box(left, owned.bottom, left + fill["pitch_x"] - fill["width"], owned.top))
    for j in range(first_y, end_y - 1):
        bottom = fill["origin_y"] + j * fill["pitch_y"] + fill["height"]
        gutters.insert(db.Box(owned.left, bottom, owned.right, bottom + fill["pitch_y"] - fill["height"]))
    pieces = (free & db.Region(owned)) - gutters

    # Pack the rectangles of each cell together, since two pieces of one cell can meet corner to corner
    # where two blocked areas do.
    cells = {}
    for polygon in pieces.each():
        for box in rectangles_in(polygon, min_width, space):
            key = ((box.left - fill["origin_x"]) // fill["pitch_x"],
                   (box.bottom - fill["origin_y"]) // fill["pitch_y"])
            cells.setdefault(key, []).append(box)
    boxes = []
    for key in sorted(cells):
        boxes.extend(cells[key] if len(cells[key]) == 1 else packed(cells[key], min_width, space))
    return boxes


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


class FreeReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, free, dbu, clip):
        self.tiles[(ix, iy)] = (tile, free.dup())


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.areas = [0] * len(parts)

    def put(self, ix, iy, tile, drawn, dbu, clip):
        for at, part in enumerate(parts):
            if part.overlaps(tile):
                self.areas[at] += drawn.area(part & tile)


# Find the free area of one layer on tiles in parallel, fill it in two passes with every candidate
# pattern, and keep the sparsest pattern that meets the targets
def fill_layer(spec):
    number = spec["layer"]
    space = to_dbu(spec["space"])
    filler_space = to_dbu(spec["filler_space"])
    min_width = to_dbu(spec["min_width"])
    candidates = patterns_for(spec)
    reach = max(max(fill["width"], fill["height"]) for fill in candidates) + space + to_dbu(1.0)

    # Keep away from the die edge and the keep-out by the space to drawn shapes
    allowed = db.Region(die.enlarged(-space, -space)) - keep_out.sized(space)
    trans_block = trans.sized(to_dbu(spec["trans_space"]))
    if spec is ACTIV:
        fixed = (outlines + top_feol).sized(space) + trans_block
        blockers = db.Region()
    else:
        fixed = trans_block + no_metal_fill
        for instance in macros:
            if any(not instance.cell.bbox(index).empty() for index in layer_indexes(number)):
                fixed.insert(instance.bbox().enlarged(space, space))
        blockers = db.RecursiveShapeIterator(layout, top, layer_indexes(number))
    fixed.merge()

    # Find the free area and the drawn area per tile
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tiles(-(-die.width() // to_dbu(TILE)), -(-die.height() // to_dbu(TILE)))
    processor.tile_border(reach * dbu, reach * dbu)
    processor.input("blockers", blockers)
    processor.input("drawn", db.RecursiveShapeIterator(layout, top, layer_indexes(
        number, spec["density_datatypes"] + (FILLER_DATATYPE,))))
    processor.input("fixed", fixed)
    processor.input("allowed", allowed)
    processor.var("space", space)
    processor.var("reach", reach)
    free_receiver = FreeReceiver()
    drawn_receiver = AreaReceiver()
    processor.output("free_out", free_receiver)
    processor.output("drawn_out", drawn_receiver)
    processor.queue("var roi = _tile.sized(reach); "
                    "_output(free_out, (allowed & roi) - (blockers.sized(space) + (fixed & roi)), false); "
                    "_output(drawn_out, drawn & _tile, false);")
    processor.execute(f"free area of {spec['name']}")
    drawn_windows = window_sums(drawn_receiver.areas)
    drawn_area = sum(drawn_receiver.areas)

    # Slice the free area with each pattern, then once more with the pattern moved by half a pitch
    tiles = [free_receiver.tiles[key] for key in sorted(free_receiver.tiles)]
    found = []
    for fill in candidates:
        first = []
        for tile, free in tiles:
            first.extend(slice_free(free, tile, fill, min_width, filler_space))
        taken = region_of(first).sized(filler_space)
        second = []
        for tile, free in tiles:
            roi = db.Region(tile.enlarged(reach, reach))
            second.extend(slice_free(free - (taken & roi), tile, shifted(fill), min_width, filler_space))
        boxes = first + second
        region = region_of(boxes)
        found.append({"fill": fill, "boxes": boxes, "area": region.area(),
                      "windows": window_sums([region.area(part) for part in parts])})

    low, high = spec["global"]
    window_low, window_high = spec["window"] or (0.0, 100.0)

    def figures(area, per_window):
        ratios = [100.0 * per_window[at] / window.area() for at, window in enumerate(windows)]
        return 100.0 * area / die.area(), min(ratios), max(ratios)

    before = figures(drawn_area, drawn_windows)
    choice = None
    for result in found:
        after = figures(drawn_area + result["area"],
                        [a + b for a, b in zip(drawn_windows, result["windows"])])
        result["after"] = after
        meets = (low + MARGIN <= after[0] <= high - MARGIN and after[1] >= window_low + MARGIN
                 and after[2] <= window_high - MARGIN)
        progress(f"  {spec['name']} pattern {result['fill']['label']}: {len(result['boxes'])} shapes, "
                 f"{after[0]:.2f}% global, windows {after[1]:.2f}% to {after[2]:.2f}%"
                 f"{'' if meets else ', misses the targets'}")
        if meets and choice is None:
            choice = result
    if choice is None:
        choice = found[-1]

    # Add the chosen shapes in a fixed order, so that the same input gives the same bytes
    shapes = top.shapes(layout.layer(number, FILLER_DATATYPE))
    for box in sorted(choice["boxes"], key=lambda box: (box.left, box.bottom, box.right, box.top)):
        shapes.insert(box)
    return {"name": spec["name"], "pattern": choice["fill"]["label"], "shapes": len(choice["boxes"]),
            "before": before, "after": choice["after"], "global": spec["global"], "window": spec["window"]}


results = []
for spec in [ACTIV] + METALS + [TOPMETAL1]:
    progress(f"filling {spec['name']}")
    results.append(fill_layer(spec))

# Write the filled layout without time stamps
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
progress(f"wrote {out_gds}")

# Report the densities and fail on a layer outside its limits
print()
print(f"{'layer':<10} {'pattern':<15} {'shapes':>7}  {'before':>7} {'window':>7}  {'after':>7} "
      f"{'windows':>14}  {'limits':<24} result")
failed = []
for result in results:
    low, high = result["global"]
    after = result["after"]
    limits = f"{low:g} to {high:g}%"
    ok = low <= after[0] <= high
    if result["window"]:
        limits += f", {result['window'][0]:g} to {result['window'][1]:g}%"
        ok = ok and result["window"][0] <= after[1] and after[2] <= result["window"][1]
    if not ok:
        failed.append(result["name"])
    print(f"{result['name']:<10} {result['pattern']:<15} {result['shapes']:>7}  {result['before'][0]:6.2f}% "
          f"{result['before'][1]:6.2f}%  {after[0]:6.2f}% {after[1]:6.2f} to {after[2]:5.2f}%  {limits:<24} "
          f"{'pass' if ok else 'FAIL'}")
topmetal2 = 100.0 * flat(layer_indexes(TOPMETAL2_LAYER)).area() / die.area()
print(f"{'TopMetal2':<10} {'none':<15} {0:>7}  {topmetal2:6.2f}%          {topmetal2:6.2f}%"
      f"{'':<40} not filled, the chip's layer")
progress("done")
if failed:
    print(f"density_fill: {', '.join(failed)} outside the limits")
    sys.exit(1)
