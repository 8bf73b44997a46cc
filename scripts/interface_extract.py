#!/usr/bin/env python3
"""Writes the interface of a routed DEF: header, die area, rows, pins and the hardened blocks, without other cells or wires."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--source", required=True, help="what the DEF is, for the header comment")
parser.add_argument("--block", action="append", default=[], help="master of a hardened block whose instances are kept")
args = parser.parse_args()

header_keys = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
out = [f"# Interface of {args.source}, written by scripts/interface_extract.py: die area, rows, pins and blocks.\n"]
blocks = []
seen = set()
in_pins = False
pins_closed = False
for line in open(args.def_file):
    word = line.split(None, 1)[0] if line.strip() else ""
    if in_pins:
        out.append(line)
        if line.startswith("END PINS"):
            in_pins = False
            pins_closed = True
        continue
    if word in header_keys or word == "ROW":
        out.append(line)
        seen.add(word)
    elif word == "PINS":
        out.append(line)
        in_pins = True
    elif word == "-" and len(line.split()) > 2 and line.split()[2] in args.block:
        blocks.append(line)

missing = [key for key in header_keys + ("ROW",) if key not in seen]
if missing or not pins_closed:
    sys.exit(f"interface-extract: FAIL {args.def_file} lacks {' '.join(missing) or 'a closed PINS section'}")
if args.block and not blocks:
    sys.exit(f"interface-extract: FAIL {args.def_file} has no instance of {' '.join(args.block)}")
if blocks:
    pins_at = max(i for i, line in enumerate(out) if line.startswith("PINS"))
    out[pins_at:pins_at] = [f"COMPONENTS {len(blocks)} ;\n"] + blocks + ["END COMPONENTS\n"]
out.append("END DESIGN\n")
sys.stdout.write("".join(out))
