# ============================================================================
# gds_fill.py : Activ and GatPoly fill of the chip's free area
# ============================================================================

# Run as klayout -zz -r gds_fill.py -rd input=IN.gds -rd output=OUT.gds

import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# Fill tile, in um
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

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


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

# Free area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    raise SystemExit("gds_fill: no seal ring in " + input)
free = seal.merged().holes() - seal.sized(um(KEEP_OUT))
occupied = pya.Region()
for inst in top.each_inst():
    occupied.insert(inst.bbox())
free -= occupied.sized(um(KEEP_OUT))
free.merge()

# Tiles that lie wholly in the free area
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
    fill = grid.inside(free)
    top.shapes(layout.layer(*layer)).insert(fill)
    if layer == ACTIV_FILL:
        count = fill.count()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print("gds_fill: %d tiles of %.1f um in %.0f um2 of free area" % (count, PITCH, free.area() * dbu * dbu))
