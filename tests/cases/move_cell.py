#!/usr/bin/env python3
"""Copies a DEF with one component moved: move_cell.py IN.def OUT.def INSTANCE X Y (DEF units, lower left)"""
import re
import sys


def main():
    source, destination, name, x, y = sys.argv[1:6]
    with open(source) as handle:
        text = handle.read()
    component = re.search(r"^\s*- " + re.escape(name) + r" \S+.*?;$", text, re.M | re.S)
    if not component:
        sys.exit(f"move_cell: no component {name} in {source}")
    place = re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", component.group(0))
    if not place:
        sys.exit(f"move_cell: component {name} has no placement")
    start = component.start() + place.start()
    end = component.start() + place.end()
    text = text[:start] + f"+ {place.group(1)} ( {int(x)} {int(y)} )" + text[end:]
    with open(destination, "w") as handle:
        handle.write(text)
    print(f"move_cell: {name} moved to ({x}, {y}) in {destination}")


if __name__ == "__main__":
    main()
