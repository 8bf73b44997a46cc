import struct
import sys

# Two copies of a GDS: one with every write date changed, which the base check
# must take as equal, and one with the first XY record's first coordinate moved
# by one unit, which it must not.
source, redated, moved = sys.argv[1:4]
data = bytearray(open(source, "rb").read())
dated = bytearray(data)
shifted = bytearray(data)
position = 0
first_xy = None
while position < len(data):
    length, kind = struct.unpack(">HB", data[position:position + 3])
    if kind in (0x01, 0x05):
        dated[position + 4:position + length] = struct.pack(">12H", 1999, 1, 1, 0, 0, 0, 1999, 1, 1, 0, 0, 0)
    if kind == 0x10 and first_xy is None:
        first_xy = position + 4
    if kind == 0x04:
        break
    position += length
if first_xy is None:
    sys.exit(f"{source} holds no XY record")
x = struct.unpack(">i", shifted[first_xy:first_xy + 4])[0]
shifted[first_xy:first_xy + 4] = struct.pack(">i", x + 1)
open(redated, "wb").write(dated)
open(moved, "wb").write(shifted)
