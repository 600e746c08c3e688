# Seal ring and density fill of the routed chip, run by KLayout:
#   klayout -n sg13g2 -zz -r scripts/seal_and_fill.py -rd input=IN.gds -rd output=OUT.gds
# with KLAYOUT_PATH at the kit's klayout folder, so that its device library loads.

import sys
import time

import pya

LIBRARY = "SG13_dev"
TILE = 250.0

# Fill shapes go on the filler datatype of each layer. The density rules want
# every metal at 25 % or more in any 800 um window, and a lattice of squares
# left the core's routing layers at 15 to 22 %, since the tracks are 0.42 and
# 0.48 um apart and a lattice rarely lines up with the gaps between wires.
# Open ground, where a square of the pitch fits, therefore takes 4 um squares,
# on a 5.5 um pitch (53 %) on Metal1 and Metal2, which the routing leaves
# nearly empty, and on a 6 um pitch (44 %) above, which keeps those layers
# well under their 60 % maximum over the die. The rest is filled as drawn: the free space, 0.44 um from drawn
# metal, cut by a 5 um grid of 0.46 um lanes and kept only where a 1 um
# square fits. That meets the filler rules (width 1 to 5 um, 0.42 um to fill
# and to metal). Metal1, which the cells fill, keeps 1.5 um from drawn metal.
METALS = [
    ("Metal1", 8, 1.5, 5.5),
    ("Metal2", 10, 0.44, 5.5),
    ("Metal3", 30, 0.44, 6.0),
    ("Metal4", 50, 0.44, 6.0),
    ("Metal5", 67, 0.44, 6.0),
]
FILL_GAP = 0.46
FILL_GRID = 5.0
FILL_MIN = 1.0
GRID = 0.005
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
FILLER = 22
NO_FILL = 23
SLIT = 24

ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
PSD = 14
SALBLOCK = 28
NWELL = 31
NBULAY = 32
PWELL = 46
BLOCK = 21
TRANS = 26
EDGESEAL = 39
NO_METAL_FILL = 160


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"seal_and_fill: missing -rd {name}=...")
        sys.exit(1)
    return value


input_file = argument("input")
output_file = argument("output")
start = time.time()

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
print(f"seal_and_fill: {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


# seal ring over the whole die, in the design's own top cell
library = pya.Library.library_by_name(LIBRARY)
if library is None:
    print(f"seal_and_fill: the kit's library {LIBRARY} is not loaded (KLAYOUT_PATH, -n sg13g2)")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = {p.name: p.default for p in declaration.get_parameters()}
edge = float(str(defaults["edgeBox"]).rstrip("u"))
width = die.width() * dbu - 2 * edge
height = die.height() * dbu - 2 * edge
seal = layout.cell(layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"}))
seal.flatten(True)
seal.transform(pya.Trans(die.left, die.bottom))
top.copy_shapes(seal)
print(f"seal ring: {width + 2 * edge:.2f} x {height + 2 * edge:.2f} um")

# Fill stays inside the ring, and off the SRAMs, the pad cells and the
# corner pads, whose layouts are partly abstract or have 45-degree metal.
# The pad ring's filler cells take metal fill, which Metal2 needs to reach
# its density over the die. Device layers also stay off every cell. The
# fill is built in a cell of its own and copied into the top cell as plain
# shapes at the end, so the GDS holds the design's cells and nothing else.
inside = pya.Region(top.begin_shapes_rec(layer(EDGESEAL))).holes()
inside.merge()
blocked = pya.Region()
pads = pya.Region()
rows = pya.Region()
kept_clear = pya.Region()
device_cells = {}
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    ring = name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad"))
    macro = name.startswith("RM_IHPSG13")
    if ring or macro:
        blocked.insert(box)
    if ring:
        pads.insert(box)
    index = instance.cell_index
    if index not in device_cells:
        device_cells[index] = any(not instance.cell.begin_shapes_rec(layer(number)).at_end()
                                  for number in (ACTIV, GATPOLY, NWELL))
    if not device_cells[index]:
        continue
    if ring or macro or name.startswith("sg13g2_Filler"):
        kept_clear.insert(box)
    else:
        rows.insert(box)
blocked.merge()
pads.merge()
rows.merge()
kept_clear.merge()
kept_clear.size(um(1.5))


holder = layout.create_cell("fill_holder")


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layer(number, FILLER)).insert(pya.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    return cell


metal_squares = {}
for name, number, distance, pitch in METALS:
    metal_squares[name] = fill_cell(f"{name}_fill", [(number, (0.0, 0.0, 4.0, 4.0))])
top_fills = {}
for name, number in TOP_METALS:
    top_fills[name] = fill_cell(f"{name}_fill", [(number, (0.0, 0.0, 5.0, 10.0))])

# Activ and GatPoly fill is a stack of a GatPoly square over an Activ square
# 0.2 um inside it (GFil.j asks 0.18), which gives both layers from the same
# ground. The kit's LVS deck takes no transistor from GatPoly filler. Smaller
# stacks, and then Activ squares alone, take what the larger ones leave.
STACKS = [(4.8, 4.8), (4.8, 2.4), (2.4, 4.8), (4.8, 1.4), (1.4, 4.8)]
ACTIV_SQUARES = [(4.6, 4.6), (4.6, 2.0), (2.0, 4.6), (4.6, 1.0), (1.0, 4.6)]
POLY_SPACE = 0.8
ACTIV_SPACE = 0.42
ENCLOSURE = 0.2
stack_cells = []
for width, height in STACKS:
    cell = fill_cell(f"stack_{width}x{height}", [(GATPOLY, (0.0, 0.0, width, height)),
                                                  (ACTIV, (ENCLOSURE, ENCLOSURE, width - ENCLOSURE, height - ENCLOSURE))])
    stack_cells.append((cell, width, height))
activ_cells = []
for width, height in ACTIV_SQUARES:
    activ_cells.append((fill_cell(f"activ_{width}x{height}", [(ACTIV, (0.0, 0.0, width, height))]), width, height))

# distances from drawn layers, GFil.d to GFil.f and AFil.c to AFil.i
POLY_KEEP_OUT = [((ACTIV, 0), 1.1), ((GATPOLY, 0), 1.1), ((CONT, 0), 1.1), ((PSD, 0), 1.1), ((NSD, BLOCK), 1.1),
                 ((SALBLOCK, 0), 1.1), ((NWELL, 0), 1.1), ((NBULAY, 0), 1.1), ((TRANS, 0), 1.1), ((PWELL, BLOCK), 1.5),
                 ((GATPOLY, NO_FILL), 0.0), ((ACTIV, NO_FILL), 0.0)]
ACTIV_KEEP_OUT = [((ACTIV, 0), 0.42), ((GATPOLY, 0), 1.1), ((CONT, 0), 1.1), ((NWELL, 0), 1.0), ((NBULAY, 0), 1.0),
                  ((TRANS, 0), 1.0), ((PWELL, BLOCK), 1.5), ((ACTIV, NO_FILL), 0.0)]


def region_of(numbers, window):
    found = pya.Region()
    for number, datatype in numbers:
        found += pya.Region(top.begin_shapes_rec_overlapping(layer(number, datatype), window))
    found &= pya.Region(window)
    found.merge()
    return found


def grown(region, distance):
    return region.sized(um(distance), um(distance), 2)


def clearance(rules, near):
    """Drawn shapes of every cell near the ground, grown by their distances."""
    found = pya.Region()
    for (number, datatype), distance in rules:
        shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, layer(number, datatype), near, False))
        found += grown(shapes, distance) if distance else shapes
    return found


def fill(region, cell, box, pitch_x, pitch_y, margin):
    remaining = pya.Region()
    holder.fill_region(region, cell.cell_index(), box, pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                    pya.Point(0, 0), None, pya.Vector(um(margin), um(margin)), remaining)
    return remaining


def packed(region, cell, width, height, space):
    """Fills the region with the cell at the given space, with the lattice
    set for each polygon, and returns the ground that is left."""
    parts = pya.Region()
    untouched = pya.Region()
    holder.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                       pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)),
                       None, parts, pya.Vector(um(space), um(space)), untouched)
    return parts + untouched


def opened(region, size):
    half = um(size / 2)
    return region.sized(-half, -half, 2).sized(half, half, 2)


def on_grid(box):
    """The box grown out to the 5 nm manufacturing grid."""
    grid = um(GRID)
    return pya.Box(box.left // grid * grid, box.bottom // grid * grid,
                   -(-box.right // grid) * grid, -(-box.top // grid) * grid)


def off_grid(region):
    """Vertices of the region that miss the manufacturing grid."""
    grid = um(GRID)
    return sum(1 for polygon in region.each() for point in polygon.each_point_hull()
               if point.x % grid or point.y % grid)


def drawn_fill(region, tile):
    """Fill shapes of 1 to 5 um, drawn from the free region itself."""
    lanes = pya.Region()
    gap = um(FILL_GAP)
    step = um(FILL_GRID)
    for x in range(die.left + (tile.left - die.left) // step * step, tile.right, step):
        lanes.insert(pya.Box(x, tile.bottom, x + gap, tile.top))
    for y in range(die.bottom + (tile.bottom - die.bottom) // step * step, tile.top, step):
        lanes.insert(pya.Box(tile.left, y, tile.right, y + gap))
    shapes = opened(opened(region, FILL_MIN) - lanes, FILL_MIN)

    # Corners where two pieces nearly meet are cut back until the width and
    # space rules hold. The checks return parts of edges that end off the
    # 5 nm grid, so each cut is grown out to the grid first.
    for _ in range(4):
        bad = pya.Region()
        for pair in list(shapes.width_check(um(FILL_MIN)).each()) + list(shapes.space_check(um(0.42)).each()):
            bad.insert(on_grid(pair.bbox().enlarged(um(0.5), um(0.5))))
        if bad.is_empty():
            shapes = shapes.rectilinear()
            if off_grid(shapes):
                raise RuntimeError(f"fill in tile {tile} has {off_grid(shapes)} vertices off the grid")
            return shapes
        shapes = opened(shapes - bad, FILL_MIN)
    raise RuntimeError(f"fill in tile {tile} keeps breaking the width or space rule")


spent = {}


def timed(key, begin):
    spent[key] = spent.get(key, 0.0) + time.time() - begin


step = um(TILE)
margin = um(6.0)
for x in range(die.left, die.right, step):
    for y in range(die.bottom, die.top, step):
        tile = pya.Box(x, y, min(x + step, die.right), min(y + step, die.bottom + die.height()))
        window = tile.enlarged(margin, margin)
        inner = tile.enlarged(-um(FILL_GAP / 2), -um(FILL_GAP / 2))
        device_inner = tile.enlarged(-um(POLY_SPACE / 2), -um(POLY_SPACE / 2))
        free = (inside & pya.Region(tile)) - blocked
        metal_free = (inside & pya.Region(inner)) - blocked
        upper_free = (inside & pya.Region(inner)) - pads
        if (free + upper_free).is_empty():
            continue
        transistors = grown(region_of([(TRANS, 0)], window), 1.0)

        for name, number, distance, pitch in METALS:
            begin = time.time()
            metal = region_of([(number, 0), (number, 2)], window)
            keep_out = grown(metal, distance) + region_of([(number, NO_FILL), (number, SLIT), (NO_METAL_FILL, 0)], window)
            space = (metal_free if number != 67 else upper_free) - keep_out - transistors
            open_ground = opened(space, pitch)
            fill(open_ground, metal_squares[name], pya.Box(0, 0, um(pitch), um(pitch)), pitch, pitch, 0.0)
            narrow = space - open_ground.sized(um(FILL_GAP))
            holder.shapes(layer(number, FILLER)).insert(drawn_fill(narrow, inner))
            timed(name, begin)

        for name, number in TOP_METALS:
            begin = time.time()
            metal = region_of([(number, 0), (number, 2)], window)
            keep_out = grown(metal, 3.0) + region_of([(number, NO_FILL), (number, SLIT), (NO_METAL_FILL, 0)], window)
            space = free - keep_out - grown(region_of([(TRANS, 0)], window), 4.9)
            fill(space, top_fills[name], pya.Box(0, 0, um(8.05), um(13.05)), 8.05, 13.05, 0.0)
            timed(name, begin)

        # Activ and GatPoly go wherever no cell stands, in the core's channels,
        # halos and row ends and in the band round it. The rows take none,
        # because the taps along every rail carry contacts that fill must clear
        # by 1.1 um, and the p-wells between the n-wells are only 3.5 um wide.
        # The pads, their fillers and the SRAMs keep 1.5 um round their outlines.
        begin = time.time()
        device_space = (inside & pya.Region(device_inner)) - blocked - kept_clear - rows
        if device_space.is_empty():
            continue
        near = device_space.sized(um(1.6))
        poly_space = device_space - clearance(POLY_KEEP_OUT, near)
        activ_space = device_space - clearance(ACTIV_KEEP_OUT, near)
        left = poly_space
        for cell, width, height in stack_cells:
            left = packed(left, cell, width, height, POLY_SPACE)
        stacked = (poly_space - left).sized(um(ACTIV_SPACE))
        left = activ_space - stacked
        for cell, width, height in activ_cells:
            left = packed(left, cell, width, height, ACTIV_SPACE)
        timed("device", begin)

grid = um(GRID)
off_lattice = sum(1 for instance in holder.each_inst() if instance.trans.disp.x % grid or instance.trans.disp.y % grid)
if off_lattice:
    raise RuntimeError(f"{off_lattice} fill instances are placed off the 5 nm grid")

# plain shapes in the top cell, and no cell of the fill left over
cells = [holder, seal] + [cell for cell, _, _ in stack_cells + activ_cells] + \
    list(metal_squares.values()) + list(top_fills.values())
indexes = [cell.cell_index() for cell in cells]
holder.flatten(True)
top.copy_shapes(holder)
for index in indexes:
    if layout.is_valid_cell_index(index):
        layout.delete_cell(index)
for number, datatype, name in [(ACTIV, FILLER, "Activ"), (GATPOLY, FILLER, "GatPoly")] + \
        [(number, FILLER, name) for name, number, _, _ in METALS] + [(number, FILLER, name) for name, number in TOP_METALS]:
    print(f"fill {name}: {top.shapes(layer(number, datatype)).size()} shapes")

print("seconds by layer: " + ", ".join(f"{key} {value:.0f}" for key, value in spent.items()))
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
print(f"seal_and_fill: wrote {output_file} in {time.time() - start:.0f} s")
