import os
import sys

import klayout.db as db

# one inverter whose input carries a 100 x 100 um Metal2 plate
layout = db.Layout()
layout.read(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("bad_gate")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))


def box(left, bottom, right, top_edge):
    return db.Box(*[round(value / layout.dbu) for value in (left, bottom, right, top_edge)])


top.shapes(layout.layer(19, 0)).insert(box(0.375, 1.59, 0.565, 1.78))
top.shapes(layout.layer(10, 0)).insert(box(0.30, 1.55, 100.30, 101.55))
layout.write(sys.argv[1], db.SaveLayoutOptions())
