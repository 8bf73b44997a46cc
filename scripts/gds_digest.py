#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structures set to zero.

A GDS writer stamps each BGNLIB and BGNSTR record with the time of writing, so two
streams of the same layout differ only there.
"""

import hashlib
import sys

DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4:
            sys.exit(f"gds-digest: FAIL record of length {length} at byte {position} of {path}")
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    if position != len(data):
        sys.exit(f"gds-digest: FAIL {path} ends inside a record")
    return hashlib.sha256(data).hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
