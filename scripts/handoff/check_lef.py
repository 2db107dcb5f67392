#!/usr/bin/env python3
"""Holds a block abstract to its layout: check_lef.py BLOCK.lef LAYOUT.def

Exit 0 when the outline, pins, pin layers, power pins and obstructions agree, 1 when one does not, 2 when a file
cannot be read.
"""
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
POWER_LAYER = "M9"


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"check_lef: cannot run: cannot read {path}: {error.strerror}")
        sys.exit(2)


def def_pins(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        return None
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for block in re.findall(r"^\s*- (.*?);\s*$", section.group(2), re.M | re.S):
        use = re.search(r"\+ USE (\S+)", block)
        pins[block.split()[0]] = (use.group(1) if use else "SIGNAL", set(re.findall(r"\+ LAYER (\S+)", block)))
    return design.group(1), (x1 - x0) / dbu, (y1 - y0) / dbu, int(section.group(1)), pins


def lef_macro(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\S+) ;", pin)
        layers = set(re.findall(r"LAYER (\S+) ;", pin))
        rects = len(re.findall(r"RECT ", pin))
        pins[name] = (use.group(1) if use else "SIGNAL", layers, rects)
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obs.group(1))) if obs else set()
    return macro.group(1), size, pins, obstructed


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef.py BLOCK.lef LAYOUT.def")
        return 2
    lef_path, def_path = sys.argv[1:]
    layout = def_pins(read(def_path))
    abstract = lef_macro(read(lef_path))
    if layout is None or abstract is None:
        print("check_lef: cannot run: no DESIGN, DIEAREA and PINS in the DEF, or no MACRO in the LEF")
        return 2
    design, width, height, pin_count, layout_pins = layout
    name, size, abstract_pins, obstructed = abstract
    faults = []

    if name != design:
        faults.append(f"macro {name} is not design {design}")
    if not size:
        faults.append("the macro has no SIZE")
    elif abs(float(size.group(1)) - width) > 1e-6 or abs(float(size.group(2)) - height) > 1e-6:
        faults.append(f"SIZE {size.group(1)} BY {size.group(2)} is not the die {width:.3f} BY {height:.3f}")

    if len(abstract_pins) != pin_count or set(abstract_pins) != set(layout_pins):
        missing = sorted(set(layout_pins) - set(abstract_pins))[:5]
        extra = sorted(set(abstract_pins) - set(layout_pins))[:5]
        faults.append(f"{len(abstract_pins)} pins against the DEF's {pin_count}; missing {missing}, extra {extra}")

    supplies = [pin for pin, (use, _) in layout_pins.items() if use in ("POWER", "GROUND")]
    if not supplies:
        faults.append("the DEF has no power pins")
    for pin in supplies:
        if pin not in abstract_pins:
            continue
        use, layers, rects = abstract_pins[pin]
        if use != layout_pins[pin][0] or layers != {POWER_LAYER} or rects == 0:
            faults.append(f"power pin {pin} is USE {use} on {sorted(layers)} with {rects} shapes, not on {POWER_LAYER} alone")

    for pin, (use, layers) in layout_pins.items():
        if use in ("POWER", "GROUND") or pin not in abstract_pins:
            continue
        if abstract_pins[pin][1] != layers:
            faults.append(f"pin {pin} is on {sorted(abstract_pins[pin][1])} in the LEF and {sorted(layers)} in the DEF")

    missing_obs = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    if missing_obs:
        faults.append(f"no obstruction on {missing_obs}")
    if POWER_LAYER in obstructed:
        faults.append(f"{POWER_LAYER} is obstructed over its power pins")

    for fault in faults[:20]:
        print(f"check_lef: {fault}")
    signal_count = pin_count - len(supplies)
    if faults:
        print(f"check_lef: FAIL, {len(faults)} faults in {lef_path}")
        return 1
    print(f"check_lef: PASS, SIZE {size.group(1)} BY {size.group(2)}, {pin_count} pins as in the DEF "
          f"({signal_count} signal, {len(supplies)} power on {POWER_LAYER}), obstructions on {', '.join(sorted(obstructed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
