"""Test layouts for scripts/latchup_strips.py.

Usage: $PYTHON_EXE tests/latchup/layouts.py FOLDER

Writes three layouts, each with the top cell 'ties', 60 x 60 um:
  good.gds  a PMOS in an n-well with an abutted n+ tie that ends 4 um
            beyond the source contact, and an NMOS with an abutted p+
            substrate tie that ends 4 um beyond it: no marker;
  bad.gds   the same two transistors with ties that run 15 um beyond the
            contact and have no contact of their own: LU.c and LU.c1;
  tall.gds  the good layout and a 40 um tall strip of active area, which
            a strip with a border of 12 um could cut: the guard;
  moved.gds the bad layout with one more square of active area near the
            top, which only the top strip of 20 um (border 12 um) sees, and
            a Metal1 square, which the rules do not read.
The PMOS sits across y = 20 and the NMOS across y = 40, so that with
strips of 20 um both lie on a strip's edge.
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, METAL1 = (1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (8, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def transistor(cell, layout, y, tie_end, pmos):
    """Activ from x = 5 to tie_end, gate at x = 6, source contact at x = 7."""
    box(cell, layout, ACTIV, 5.0, y - 1.0, tie_end, y + 1.0)
    box(cell, layout, GATPOLY, 6.0, y - 1.5, 6.13, y + 1.5)
    box(cell, layout, CONT, 5.3, y - 0.08, 5.46, y + 0.08)
    box(cell, layout, CONT, 7.0, y - 0.08, 7.16, y + 0.08)
    if pmos:
        box(cell, layout, NWELL, 3.0, y - 3.0, 30.0, y + 3.0)
        box(cell, layout, PSD, 4.5, y - 1.5, 8.0, y + 1.5)   # p+ drain and source, n+ tie beyond
    else:
        box(cell, layout, NSD, 4.5, y - 1.5, 8.0, y + 1.5)   # n+ drain and source
        box(cell, layout, PSD, 8.0, y - 1.5, tie_end + 0.5, y + 1.5)  # p+ substrate tie


def write(path, tie_end, tall, moved=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ties")
    box(cell, layout, METAL1, 0.0, 0.0, 0.5, 0.5)     # corners of the die
    box(cell, layout, METAL1, 59.5, 59.5, 60.0, 60.0)
    transistor(cell, layout, 20.0, tie_end, True)
    transistor(cell, layout, 40.0, tie_end, False)
    if tall:
        box(cell, layout, ACTIV, 45.0, 10.0, 46.0, 50.0)
    if moved:
        box(cell, layout, ACTIV, 45.0, 55.0, 46.0, 56.0)
        box(cell, layout, METAL1, 20.0, 10.0, 21.0, 11.0)
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "good.gds"), 12.0, False)
write(os.path.join(folder, "bad.gds"), 23.0, False)
write(os.path.join(folder, "tall.gds"), 12.0, True)
write(os.path.join(folder, "moved.gds"), 23.0, False, moved=True)
