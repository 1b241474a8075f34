# ----------------------------------------------------------------
# bump_sources.py
# Bump feed points of the slice on its M9 straps
# ----------------------------------------------------------------

import argparse
import re
import sys

# ================================================================
# DEF reading
# ================================================================


def read_def(path, layer):
    """Die box and the rectangles of each supply net on one layer, in um."""
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        raise SystemExit(f"bump_sources: FAIL {path} has no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    shapes = {}
    for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        boxes = shapes.setdefault(net, [])

        # Path segments: layer, width, then the points of the path
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^;]*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|USE|RECT)|;|$)", block, re.S):
            if match.group(1) != layer:
                continue
            half = int(match.group(2)) / scale / 2
            points = []
            for x_text, y_text in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)", match.group(3)):
                x = points[-1][0] if x_text == "*" else int(x_text) / scale
                y = points[-1][1] if y_text == "*" else int(y_text) / scale
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

        # Rectangles
        for match in re.finditer(r"RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", block):
            if match.group(1) != layer:
                continue
            x0, y0, x1, y1 = (int(value) / scale for value in match.groups()[1:])
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return die_box, shapes


# ================================================================
# Lattice
# ================================================================


def strap_centres(boxes, die):
    """Centre x of each north-south strap that crosses the whole die."""
    centres = set()
    for x0, y0, x1, y1 in boxes:
        if y1 - y0 > x1 - x0 and y0 <= die[1] + 1e-6 and y1 >= die[3] - 1e-6:
            centres.add(round((x0 + x1) / 2, 4))
    return sorted(centres)


def lattice(start, stop, first, pitch):
    """Positions first + k * pitch between start and stop, for any k."""
    k = -int((first - start) // pitch) - 1
    positions = []
    while first + k * pitch <= stop + 1e-6:
        value = first + k * pitch
        if value >= start - 1e-6:
            positions.append(value)
        k += 1
    return positions


def on_wire(x, y, boxes):
    return any(x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for x0, y0, x1, y1 in boxes)


# Each rail has bumps on a square lattice of one pitch, and the VSS
# lattice is shifted from the VDD one by half a pitch in x and y, so
# the two rails' bumps are staggered. The columns of both rails, half
# a pitch apart, are centred on the die in x, VDD first. In y the VSS
# rows are centred on the die and the VDD rows lie half a pitch off
# it, so one rail has two rows and the other three. The DSP's bump
# array is not aligned to the slice, and the two rails then cover both
# phases. A bump stands only where its pad lies wholly inside the die.
#
# A bump feeds every strap of its rail under its pad, one at least, at
# points on the strap's centre line a step apart along the pad. The pad
# is taken as 16 um across, since the plan gives the pitch but no pad
# size. A smaller pad would feed fewer points and read a larger drop.
def feed_points(die, shapes, layer, pitch, pad, step):
    centres = {net: strap_centres(shapes.get(net, []), die) for net in ("VDD", "VSS")}
    for net, found in centres.items():
        if not found:
            raise SystemExit(f"bump_sources: FAIL no {net} strap on {layer} crosses the die")

    half = pad / 2
    x_low, x_high = die[0] + half, die[2] - half
    y_low, y_high = die[1] + half, die[3] - half
    # Columns of both rails every half pitch, centred on the die
    x_centre = (die[0] + die[2]) / 2
    y_centre = (die[1] + die[3]) / 2
    slots = int((x_high - x_low) // (pitch / 2)) + 1
    x_first = x_centre - (slots - 1) * pitch / 4
    plan = {
        "VDD": (x_first, y_centre - pitch / 2),
        "VSS": (x_first + pitch / 2, y_centre),
    }

    points = {}
    bumps = {}
    for net, (x_origin, y_origin) in plan.items():
        columns = lattice(x_low, x_high, x_origin, pitch)
        rows = lattice(y_low, y_high, y_origin, pitch)
        bumps[net] = (columns, rows)

        count = int(round(pad / step))
        points[net] = []
        for column in columns:
            straps = [centre for centre in centres[net] if abs(centre - column) <= half]
            if not straps:
                raise SystemExit(f"bump_sources: FAIL no {net} strap under the pad at x = {column:.3f} um")
            for x, y in ((x, y) for x in straps for y in rows):
                for index in range(count + 1):
                    point = (round(x, 3), round(y - half + index * step, 3))
                    if not on_wire(point[0], point[1], shapes[net]):
                        raise SystemExit(f"bump_sources: FAIL {net} point ({point[0]}, {point[1]}) is on no {net} wire of {layer}")
                    points[net].append(point)
    return bumps, points


# ================================================================
# Output
# ================================================================


GENERATED = "# Bump feed points"


def power_table(layer, points, source):
    lines = [
        "[power]",
        f"{GENERATED} on {layer}, written by scripts/bump_sources.py from {source}",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points[net]:
            row.append(f'["{layer}", {x:.3f}, {y:.3f}]')
            if len(row) == 4:
                lines.append("  " + ", ".join(row) + ",")
                row = []
        if row:
            lines.append("  " + ", ".join(row) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def write_table(path, table):
    """Replace the generated part of the [power] table and keep its other keys."""
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    header = re.compile(r"^\[\[?[A-Za-z_]")
    start = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    if start is None:
        text = "".join(lines).rstrip("\n") + "\n\n" + table
    else:
        end = start + 1
        while end < len(lines) and not header.match(lines[end]):
            end += 1
        kept = []
        skipping = False
        for line in lines[start + 1:end]:
            if skipping:
                skipping = not line.startswith("]")
            elif re.match(r"sources\.\w+\s*=\s*\[", line):
                skipping = True
            elif not line.startswith(GENERATED):
                kept.append(line)
        while kept and kept[-1].strip() == "":
            kept.pop()
        if kept:
            kept.append("\n")
        body = table.split("\n", 1)[1]
        text = "".join(lines[:start]) + "[power]\n" + "".join(kept) + body + "\n" + "".join(lines[end:])
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the slice on its top straps")
    parser.add_argument("def_file")
    parser.add_argument("--toml", help="configuration whose [power] table is replaced")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad footprint, um")
    parser.add_argument("--step", type=float, default=2.0, help="point spacing along a strap, um")
    args = parser.parse_args()

    die, shapes = read_def(args.def_file, args.layer)
    bumps, points = feed_points(die, shapes, args.layer, args.pitch, args.pad, args.step)

    print(f"bump_sources: read {args.def_file}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um", file=sys.stderr)
    for net in ("VDD", "VSS"):
        columns, rows = bumps[net]
        print(f"bump_sources: {net} {len(columns)} columns x {len(rows)} rows = {len(columns) * len(rows)} bumps, "
              f"{len(points[net])} points, all on {net} wires of {args.layer}", file=sys.stderr)
        print(f"bump_sources: {net} columns " + " ".join(f"{x:.3f}" for x in columns), file=sys.stderr)
        print(f"bump_sources: {net} rows    " + " ".join(f"{y:.3f}" for y in rows), file=sys.stderr)

    table = power_table(args.layer, points, "the final DEF")
    if args.toml:
        write_table(args.toml, table)
        print(f"bump_sources: wrote [power] into {args.toml}", file=sys.stderr)
    else:
        sys.stdout.write(table)


if __name__ == "__main__":
    main()
