#!/usr/bin/env python3
import json
import re
import sys
import tomllib

# Static drop shares of the 3% per rail (requirements, Power): each level's share is its
# ir_drop_pct in its sign-off limits, and the measured drops of both levels must also sum
# to at most 3% per rail.
LEVELS = ("mpa_ink", "mpa_top")
# A top other than the L (mpa_wide) is named as the third argument.
TOTAL_PCT = 3.0
FIGURE = re.compile(r"^ir_drop_pct(_\w+)?$")


def drop_pct(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    figures = dict(report.get("figures", {}))
    # A check's own figures carry their value in a table.
    for name, entry in report.get("checks", {}).get("ir", {}).get("figures", {}).items():
        figures[name] = entry.get("value") if isinstance(entry, dict) else entry
    drops = {name: value for name, value in figures.items() if FIGURE.match(name) and isinstance(value, (int, float))}
    if not drops:
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        return None, f"{path} has no ir_drop_pct figure (ir check {status})"
    return max(drops.values()), None


def shares(limits_dir, levels):
    found = []
    for level in levels:
        path = f"{limits_dir}/{level}.limits.toml"
        try:
            with open(path, "rb") as handle:
                found.append((level, float(tomllib.load(handle)["limits"]["ir_drop_pct"])))
        except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
            print(f"ir: FAIL no ir_drop_pct share in {path} ({error})")
            sys.exit(1)
    return found


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "build/signoff"
    limits_dir = sys.argv[2] if len(sys.argv) > 2 else "signoff"
    levels = (LEVELS[0], sys.argv[3]) if len(sys.argv) > 3 else LEVELS
    misses = []
    total = 0.0
    measured = 0
    for level, limit in shares(limits_dir, levels):
        drop, problem = drop_pct(f"{root}/{level}/report.json")
        if problem:
            print(f"ir: {problem}")
            misses.append(f"{level} unmeasured")
            continue
        total += drop
        measured += 1
        print(f"ir: {level} {drop:.3f}% against its share of {limit:.1f}%")
        if drop > limit:
            misses.append(f"{level} {drop:.3f}% > {limit:.1f}%")
    if measured == len(levels):
        print(f"ir: partition and top together {total:.3f}% against {TOTAL_PCT:.1f}%")
        if total > TOTAL_PCT:
            misses.append(f"sum {total:.3f}% > {TOTAL_PCT:.1f}%")
    if misses:
        print(f"ir: FAIL {', '.join(misses)}")
        sys.exit(1)
    print("ir: PASS")


if __name__ == "__main__":
    main()
