# ============================================================================
# gds_fill.py : Activ, GatPoly and metal fill of a layout's free area
# ============================================================================

# Run as klayout -zz -r gds_fill.py -rd input=IN.gds -rd output=OUT.gds
# A chip is filled inside its seal ring. A block without one is filled inside
# its outline, less a margin, with -rd inset=UM. -rd fill=activ,metal names
# the kinds of fill, Activ and GatPoly alone by default.

import sys

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
OUTLINE = (189, 4)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Activ and GatPoly tile, in um
# A 3.4 um Activ square and two GatPoly bars, one above it and one beside
# it, repeat every 5 um. Fill shapes of the two layers have no spacing rule
# to each other, and the bars lie in the gaps between the squares, so no
# filler Activ is crossed by filler poly. The bars keep 0.8 um from each
# other within a tile and across its edges. The chip's GatPoly came to
# 13.9% with the bar above alone and to 14.8% with both bars 0.8 um wide,
# against the kit's 15%, so the bars are now 1.1 and 1.0 um wide.
PITCH = 5.0
ACTIV_BOXES = [(0.0, 0.0, 3.4, 3.4)]
GATPOLY_BOXES = [(0.0, 3.6, 4.2, 4.7), (3.7, 0.5, 4.7, 2.8)]

# Cell outlines are kept clear by more than the fillers' spacing to drawn
# Activ, GatPoly, Cont and NWell (1.1 um), and the seal ring by the same.
KEEP_OUT = 1.5

# Metal tile, in um
# Every tile of a 5 um grid takes the largest rectangle that fits its free
# area, at least 1 um wide (MnFil.a1) and 0.42 um from drawn metal
# (MFil.c). Tiles are at most 4.5 um wide, so fill shapes keep 0.5 um apart
# (MnFil.b) and stay under the 5 um limit (MFil.a2). With 4 um tiles the
# lane's Metal2 came to 34.1%, under the 35% that the chip needs on
# average. The lane leaves much of Metal4 and Metal5 free, and full tiles
# there (48% and 58% over the lane) would bring the chip's global density
# near its 60% maximum, so those tiles are smaller.
METAL_PITCH = 5.0
METAL_WIDTH = 1.0
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
METAL_TILES = [
    ("Metal1", 8, 4.5),
    ("Metal2", 10, 4.5),
    ("Metal3", 30, 4.5),
    ("Metal4", 50, 3.5),
    ("Metal5", 67, 3.0),
]


def fail(message):
    print("gds_fill: " + message, file=sys.stderr)
    sys.exit(1)


kinds = set(globals().get("fill", "activ").split(","))
if not kinds or not kinds <= {"activ", "metal"}:
    fail("unknown fill kind in '%s'" % ",".join(sorted(kinds)))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# Seal ring and the kit's metal fill cells go into the top cell itself, so
# that the layout holds no cells beyond the database's. Their shapes are
# copied flat into the top cell, and the cells are then removed.
extra = [cell.cell_index() for cell in layout.each_cell()
         if cell.name.startswith("sealring") or cell.name.endswith("_FILL_CELL")]
if extra:
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_all_cells()
        shapes.select_cells(extra)
        top.shapes(layer).insert(shapes)
    for index in extra:
        if layout.is_valid_cell_index(index):
            layout.prune_cell(index, -1)

# Area to fill
if "inset" in globals():
    outline_index = layout.find_layer(*OUTLINE)
    outline = pya.Region() if outline_index is None else pya.Region(top.shapes(outline_index))
    if outline.is_empty():
        fail("no outline (%d/%d) in the top cell of %s" % (OUTLINE + (input,)))
    bounds = outline.merged()
    inside = bounds.sized(-um(float(inset)))
else:
    seal = shapes_of(*EDGE_SEAL)
    if seal.is_empty():
        fail("no seal ring in " + input)
    bounds = seal.merged().holes()
    inside = bounds - seal.sized(um(KEEP_OUT))
inside.merge()

# Activ and GatPoly
if "activ" in kinds:
    free = inside.dup()
    occupied = pya.Region()
    for inst in top.each_inst():
        occupied.insert(inst.bbox())
    free -= occupied.sized(um(KEEP_OUT))
    free.merge()

    area = free.bbox()
    columns = int(area.width() / um(PITCH)) + 1
    rows = int(area.height() / um(PITCH)) + 1
    count = 0
    for layer, boxes in ((ACTIV_FILL, ACTIV_BOXES), (GATPOLY_FILL, GATPOLY_BOXES)):
        grid = pya.Region()
        for row in range(rows):
            y = area.bottom + row * um(PITCH)
            for column in range(columns):
                x = area.left + column * um(PITCH)
                for box in boxes:
                    grid.insert(pya.Box(x + um(box[0]), y + um(box[1]), x + um(box[2]), y + um(box[3])))
        tiles = grid.inside(free)
        top.shapes(layout.layer(*layer)).insert(tiles)
        if layer == ACTIV_FILL:
            count = tiles.count()
    print("gds_fill: %d tiles of %.1f um in %.0f um2 of free area" % (count, PITCH, free.area() * dbu * dbu))


# Largest rectangle in a Manhattan polygon, found on the grid of its own
# vertex coordinates
def largest_box(polygon, least):
    points = list(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        points += list(polygon.each_point_hole(hole))
    xs = sorted({point.x for point in points})
    ys = sorted({point.y for point in points})
    filled = [[polygon.inside(pya.Point((xs[i] + xs[i + 1]) // 2, (ys[j] + ys[j + 1]) // 2))
               for j in range(len(ys) - 1)] for i in range(len(xs) - 1)]
    best = None
    for left in range(len(xs) - 1):
        for bottom in range(len(ys) - 1):
            top_row = len(ys) - 1
            for right in range(left, len(xs) - 1):
                row = bottom
                while row < top_row and filled[right][row]:
                    row += 1
                top_row = row
                if top_row == bottom:
                    break
                box = pya.Box(xs[left], ys[bottom], xs[right + 1], ys[top_row])
                if box.width() >= least and box.height() >= least and (best is None or box.area() > best.area()):
                    best = box
    return best


# Metal1 to Metal5
# Fill keeps out of a macro on every layer that the macro draws, since its
# metal and its timing views are its own.
if "metal" in kinds:
    macros = [inst for inst in top.each_inst() if not inst.cell.name.startswith("sg13g2_")]
    trans = shapes_of(*TRANS).sized(um(TRANS_SPACE))
    no_fill = shapes_of(*NO_METAL_FILL)
    half = um(METAL_WIDTH) // 2
    for name, layer, tile in METAL_TILES:
        drawn = shapes_of(layer, 0) + shapes_of(layer, 2)
        blocked = drawn + shapes_of(layer, 22) + shapes_of(layer, 23) + shapes_of(layer, 24)
        blocked = blocked.sized(um(METAL_SPACE)) + trans + no_fill
        index = layout.find_layer(layer, 0)
        for inst in macros:
            if index is not None and not inst.cell.bbox(index).empty():
                blocked.insert(inst.bbox())
        free = inside - blocked

        area = free.bbox()
        origin_x = area.left - area.left % um(METAL_PITCH)
        origin_y = area.bottom - area.bottom % um(METAL_PITCH)
        grid = pya.Region()
        for y in range(origin_y, area.top, um(METAL_PITCH)):
            for x in range(origin_x, area.right, um(METAL_PITCH)):
                grid.insert(pya.Box(x, y, x + um(tile), y + um(tile)))
        pieces = (free & grid).sized(-half).sized(half)

        chosen = {}
        for polygon in pieces.each():
            box = polygon.bbox() if polygon.is_box() else largest_box(polygon, um(METAL_WIDTH))
            if box is None:
                continue
            key = ((box.left - origin_x) // um(METAL_PITCH), (box.bottom - origin_y) // um(METAL_PITCH))
            if key not in chosen or box.area() > chosen[key].area():
                chosen[key] = box
        target = top.shapes(layout.layer(layer, 22))
        for box in chosen.values():
            target.insert(box)

        drawn_share = 100.0 * (drawn & bounds).area() / bounds.area()
        fill_share = 100.0 * sum(box.area() for box in chosen.values()) / bounds.area()
        print("gds_fill: %-7s drawn %5.1f%%  fill %5.1f%%  total %5.1f%%  %d shapes" % (
            name, drawn_share, fill_share, drawn_share + fill_share, len(chosen)))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
