import sys

import klayout.db as db

# Two small layouts of one top cell: the second has one more M3 wire (GDS 30/0)
# and its M2 wire (20/0) moved by 0.1 um. The mask-list check must name M2 and
# M3 as changed and fail when told to expect M2 alone.
base_path, changed_path = sys.argv[1:3]
for path, shift, extra in ((base_path, 0, False), (changed_path, 100, True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    metal2 = layout.layer(20, 0)
    metal3 = layout.layer(30, 0)
    top.shapes(metal2).insert(db.Box(0 + shift, 0, 1000 + shift, 36))
    top.shapes(metal3).insert(db.Box(0, 0, 36, 1000))
    if extra:
        top.shapes(metal3).insert(db.Box(500, 0, 536, 1000))
    layout.write(path)
