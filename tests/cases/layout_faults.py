# ============================================================================
# layout_faults.py : small GDS faults for the own layout checks
# ============================================================================

# Usage: $PYTHON_EXE layout_faults.py OUT
# Writes OUT/antenna_fault.gds (top cell antenna_fault) and
# OUT/topmetal2_fault.gds (top cell topmetal2_fault).

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
TOPMETAL2 = (134, 0)

if len(sys.argv) != 2:
    sys.exit("usage: layout_faults.py OUT")
out = sys.argv[1]
os.makedirs(out, exist_ok=True)

library_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
if not os.path.isfile(library_path):
    sys.exit("layout_faults: no cell library at " + library_path)
library = db.Layout()
library.read(library_path)


def write(layout, name):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(os.path.join(out, name), options)
    print("layout_faults: wrote " + os.path.join(out, name))


def pin_box(cell, name):
    labels = cell.layout().layer(8, 25)
    for shape in cell.shapes(labels).each():
        if shape.is_text() and shape.text_string == name:
            point = shape.text_pos
            pins = db.Region(cell.shapes(cell.layout().layer(8, 2)))
            for polygon in pins.each():
                if polygon.inside(point):
                    return polygon.bbox()
    sys.exit("layout_faults: no Metal1 pin %s in %s" % (name, cell.name))


# ----------------------------------------------------------------------------
# Antenna on a gate input
# ----------------------------------------------------------------------------

# sg13g2_inv_1 with 120 um2 of Metal2 on A, near 500 times its gate area.
# Y is joined to the far end of that wire through Metal3 alone, so the
# kit's deck takes the net as protected and only the strict copy, which
# sees no driver up to Metal2, reports it.
if not library.has_cell("sg13g2_inv_1"):
    sys.exit("layout_faults: no sg13g2_inv_1 in " + library_path)
antenna = db.Layout()
antenna.dbu = library.dbu
inverter = antenna.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top = antenna.create_cell("antenna_fault")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

input_pin = pin_box(inverter, "A")
output_pin = pin_box(inverter, "Y")
shapes = {layer: top.shapes(antenna.layer(*layer)) for layer in (METAL1, VIA1, METAL2, VIA2, METAL3)}

# Via1 of 0.19 um, Metal2 of 0.3 um, in nm
half_via = 95
half_wire = 150
wire_y = 6000
far_x = -400000

input_x, input_y = input_pin.center().x, input_pin.center().y
shapes[VIA1].insert(db.Box(input_x - half_via, input_y - half_via, input_x + half_via, input_y + half_via))
shapes[METAL2].insert(db.Box(input_x - half_wire, input_y - half_wire, input_x + half_wire, wire_y + half_wire))
shapes[METAL2].insert(db.Box(far_x - half_wire, wire_y - half_wire, input_x + half_wire, wire_y + half_wire))

output_x, output_y = output_pin.center().x, output_pin.center().y + 900
return_y = wire_y + 2000
shapes[VIA1].insert(db.Box(output_x - half_via, output_y - half_via, output_x + half_via, output_y + half_via))
shapes[METAL2].insert(db.Box(output_x - half_wire, output_y - half_wire, output_x + half_wire, return_y + half_wire))
for x, y in ((far_x, wire_y), (output_x, return_y)):
    shapes[VIA2].insert(db.Box(x - half_via, y - half_via, x + half_via, y + half_via))
shapes[METAL3].insert(db.Box(far_x - half_wire, wire_y - half_wire, far_x + half_wire, return_y + half_wire))
shapes[METAL3].insert(db.Box(far_x - half_wire, return_y - half_wire, output_x + half_wire, return_y + half_wire))
write(antenna, "antenna_fault.gds")

# ----------------------------------------------------------------------------
# TopMetal2 lines closer than TM2.bR
# ----------------------------------------------------------------------------

# Two 10 um lines 4 um apart over 100 um, clear of TM2.b (2 um). The
# kit's TM2.bR alone passes them, so only its edited copy reports them.
lines = db.Layout()
lines.dbu = 0.001
top = lines.create_cell("topmetal2_fault")
metal = top.shapes(lines.layer(*TOPMETAL2))
metal.insert(db.DBox(0.0, 0.0, 100.0, 10.0))
metal.insert(db.DBox(0.0, 14.0, 100.0, 24.0))
write(lines, "topmetal2_fault.gds")
