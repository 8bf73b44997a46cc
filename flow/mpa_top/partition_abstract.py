"""Copies the partition's abstract with its obstructions cut back to the outline."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The abstract's obstructions stand 23 nm outside the outline on every layer. Over a
# pin on the edge that leaves no way in, and the router then shorts every wire that
# reaches a partition pin. Inside the outline they stay as written.
width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
start = text.index("\n  OBS")


def clip(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
    return "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


obstructions = re.sub(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", clip, text[start:])
open(target, "w").write(text[:start] + obstructions)
