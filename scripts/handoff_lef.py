# ----------------------------------------------------------------
# handoff_lef.py
# Abstract LEF of the slice from its routed DEF
# ----------------------------------------------------------------

import argparse
import re
import sys

# Layers that the abstract blocks over the whole die. M8 keeps its
# straps as obstructions and M9 its straps as supply pins.
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def fail(message):
    print(f"handoff_lef: {message}", file=sys.stderr)
    sys.exit(1)


# ================================================================
# DEF sections
# ================================================================

def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        fail(f"no {name} section")
    return [item.strip() for item in found.group(1).split(";") if item.strip()]


def read_pins(statements):
    pins = []
    for item in statements:
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not head:
            fail(f"pin not understood: {item[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if item.count("+ PORT") > 1:
            fail(f"pin {head.group(1)} has more than one port")
        if not (direction and use and place):
            fail(f"pin {head.group(1)}: direction, use or placement missing")
        if place.group(3) != "N":
            fail(f"pin {head.group(1)}: orientation {place.group(3)} not handled")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
        if not shapes:
            fail(f"pin {head.group(1)} has no shape")
        pins.append({"name": head.group(1), "direction": direction.group(1),
                     "use": use.group(1), "shapes": shapes})
    return pins


# Straight special wires on one layer, as rectangles. Special wires
# end flush with their points.
def read_straps(statements, layers):
    straps = {}
    for item in statements:
        head = re.match(r"-\s+(\S+)", item)
        if not head:
            fail(f"special net not understood: {item[:80]}")
        net = head.group(1)
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", item)[1:]:
            fields = segment.split()
            if len(fields) < 2 or fields[0] not in layers:
                continue
            width = int(fields[1])
            points = POINT.findall(segment)
            if width == 0 or len(points) != 2:
                continue
            (x0, y0, _), (x1, y1, _) = points
            if "*" in (x0, y0, x1, y1):
                fail(f"{net}: a '*' point on {fields[0]} is not handled")
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            half = width // 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                fail(f"{net}: a diagonal wire on {fields[0]}")
            straps.setdefault((net, fields[0]), set()).add(box)
    return straps


# ================================================================
# LEF
# ================================================================

def write_lef(path, design, die, scale, pins, straps):
    def microns(value):
        return f"{(value) / scale:.4f}".rstrip("0").rstrip(".")

    def rect(box):
        x0, y0, x1, y1 = box
        return (f"RECT {microns(x0 - die[0])} {microns(y0 - die[1])} "
                f"{microns(x1 - die[0])} {microns(y1 - die[1])} ;")

    width, height = die[2] - die[0], die[3] - die[1]
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
           "UNITS", f"  DATABASE MICRONS {int(scale)} ;", "END UNITS", "",
           f"MACRO {design}", "  CLASS BLOCK ;", f"  FOREIGN {design} 0 0 ;",
           "  ORIGIN 0 0 ;", f"  SIZE {microns(width)} BY {microns(height)} ;"]
    for pin in pins:
        out += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;",
                f"    USE {pin['use']} ;", "    PORT"]
        if pin["use"] in ("POWER", "GROUND"):
            boxes = sorted(straps.get((pin["name"], SUPPLY_LAYER), ()))
            if not boxes:
                fail(f"no {SUPPLY_LAYER} straps on {pin['name']}")
            out.append(f"      LAYER {SUPPLY_LAYER} ;")
            out += [f"        {rect(box)}" for box in boxes]
        else:
            for layer, box in pin["shapes"]:
                out += [f"      LAYER {layer} ;", f"        {rect(box)}"]
        out += ["    END", f"  END {pin['name']}"]
    out.append("  OBS")
    for layer in BLOCKED_LAYERS:
        out += [f"    LAYER {layer} ;", f"      {rect(die)}"]
    boxes = sorted(box for (net, layer), found in straps.items()
                   if layer == STRAP_LAYER for box in found)
    if not boxes:
        fail(f"no {STRAP_LAYER} straps")
    out.append(f"    LAYER {STRAP_LAYER} ;")
    out += [f"      {rect(box)}" for box in boxes]
    out += ["  END", f"END {design}", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    scale = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and scale and die):
        fail("design name, units or die area missing")
    die = tuple(int(value) for value in die.groups())

    pins = read_pins(section(text, "PINS"))
    straps = read_straps(section(text, "SPECIALNETS"), {STRAP_LAYER, SUPPLY_LAYER})
    write_lef(args.lef_file, design.group(1), die, float(scale.group(1)), pins, straps)

    signals = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    supply = {net: len(boxes) for (net, layer), boxes in straps.items() if layer == SUPPLY_LAYER}
    print(f"{args.lef_file}: {design.group(1)}, {signals} signal pins, "
          f"{SUPPLY_LAYER} straps {supply}")


if __name__ == "__main__":
    main()
