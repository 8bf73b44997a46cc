#!/usr/bin/env python3
import re
import sys

# Copies a netlist with the scan input of its 100th scan register tied low.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(links) < 100:
    sys.exit(f"{source} has only {len(links)} scan inputs")
link = links[99]
text = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
open(target, "w").write(text)
print(f"cut the scan input that was {link.group(1)}")
