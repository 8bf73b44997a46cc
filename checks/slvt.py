#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def share(path):
    """Counts the kit's cells of a netlist by threshold flavour; None when it cannot be read."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt: {path} cannot be read ({error.strerror})")
        return None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    flavours = Counter()
    others = Counter()
    modules = 0
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first == "module":
            modules += 1
            continue
        if first in DECLARATIONS or first.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            print(f"slvt: {path}: unparsed statement '{statement[:60]}'")
            return None
        cell = match.group(1)
        flavour = KIT_CELL.match(cell)
        if flavour and not PHYSICAL.match(cell):
            flavours[flavour.group(1)] += 1
        elif not flavour:
            others[cell] += 1
    if modules == 0:
        print(f"slvt: {path} holds no module")
        return None
    return flavours, others


def main():
    if len(sys.argv) < 2:
        print("slvt: FAIL no netlist given")
        sys.exit(1)
    misses = []
    for path in sys.argv[1:]:
        counted = share(path)
        if counted is None:
            misses.append(f"{path} unreadable")
            continue
        flavours, others = counted
        total = sum(flavours.values())
        if total == 0:
            print(f"slvt: {path} holds none of the kit's cells")
            misses.append(f"{path} empty")
            continue
        percent = 100.0 * flavours["SL"] / total
        mix = " ".join(f"{name}={flavours[name]}" for name in ("R", "L", "SL"))
        other = f", {sum(others.values())} other instances" if others else ""
        print(f"slvt: {path}: {flavours['SL']} of {total} cells SLVT, {percent:.1f}% ({mix}{other})")
        if percent > LIMIT_PCT:
            misses.append(f"{path} {percent:.1f}%")
    if misses:
        print(f"slvt: FAIL above {LIMIT_PCT:.0f}% or unchecked: {', '.join(misses)}")
        sys.exit(1)
    print("slvt: PASS")


if __name__ == "__main__":
    main()
