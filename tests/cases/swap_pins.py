#!/usr/bin/env python3
"""Copies a DEF with the places of two pins exchanged: swap_pins.py IN.def OUT.def PIN_A PIN_B"""
import re
import sys


def main():
    source, destination, first, second = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()

    places = {}
    for name in (first, second):
        block = re.search(r"^    - " + re.escape(name) + r" \+ NET .*?;$", text, re.M | re.S)
        if not block:
            sys.exit(f"swap_pins: no pin {name} in {source}")
        place = re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", block.group(0))
        if not place:
            sys.exit(f"swap_pins: pin {name} has no placement")
        places[name] = (block, place)

    # later block first, so that the earlier one's offsets stay valid
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -places[pair[0]][0].start()):
        block, place = places[name]
        start = block.start() + place.start()
        end = block.start() + place.end()
        text = text[:start] + places[other][1].group(0) + text[end:]

    with open(destination, "w") as handle:
        handle.write(text)
    print(f"swap_pins: {first} and {second} exchanged in {destination}")


if __name__ == "__main__":
    main()
