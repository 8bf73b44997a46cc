#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# Writes a block whose GDS reaches past its LEF outline: a half rail 9 nm over the south
# edge on M1 and a pin 5 nm over the east edge on M4. The hand-off check must fail on both.
folder = os.path.join(sys.argv[1], "outline_case")
os.makedirs(folder, exist_ok=True)

with open(os.path.join(folder, "outline_case.lef"), "w") as lef:
    lef.write("""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO outline_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN outline_case 0 0 ;
  SIZE 2.16 BY 1.08 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.96 0.2 2.16 0.224 ;
    END
  END a
END outline_case

END LIBRARY
""")

layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell("outline_case")
shapes = {
    (19, 0): [(0, -0.009, 2.16, 0.009)],
    (20, 0): [(0.5, 0.5, 1.0, 0.518)],
    (40, 0): [(1.96, 0.2, 2.165, 0.224)],
}
for (number, datatype), boxes in shapes.items():
    index = layout.layer(number, datatype)
    for box in boxes:
        cell.shapes(index).insert(db.DBox(*box))
layout.write(os.path.join(folder, "outline_case.gds"))
print(f"wrote {folder}/outline_case.lef and outline_case.gds")
