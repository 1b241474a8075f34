#!/usr/bin/env python3
# ----------------------------------------------------------------
# hold_buffers.py
# Hold repair buffers per level and slice channel
# ----------------------------------------------------------------

"""Usage: hold_buffers.py OUTPUT [--build DIR] [--platform DIR]

Counts the hold buffers of each routed level in its final DEF and
netlist, matches the count to the repair's log messages, and places
the slice's own buffers in its channels. The table goes to stdout and
to OUTPUT. Any unread input or unmatched count fails.
"""

import argparse
import glob
import os
import re
import sys

LEVELS = ("nlc_lane", "nlc_window", "nlc_slice")
PARTITIONS = ("nlc_lane", "nlc_window")

# The repair names every buffer it inserts for hold holdN, and reports
# each pass in the stage's log. The closure stage names its own
# closure_hold_N_M_buf and reports their number once.
HOLD_NAME = re.compile(r"^(hold\d+|closure_hold_\d+_\d+_buf)$")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
CLOSURE_INSERTED = re.compile(r"^closure: \d+ hold endpoints, \d+ setup endpoints below the margins; (\d+) buffers before", re.M)
# The setup repair can take buffers out again, hold buffers among them,
# and reports only their number.
EVENTS = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.|\[INFO RSZ-0059\] Removed (\d+) buffers\.")
STAGES = ("floorplan", "place", "cts", "route", "closure", "final")


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: not read ({error})")


# ================================================================
# Routed databases
# ================================================================


def def_instances(path):
    """Hold buffers of a DEF as (name, master, x, y, orientation) in um."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or COMPONENTS")
    scale = float(units.group(1))

    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(entries)} components read, {section.group(1)} declared")

    found = []
    for name, master, rest in entries:
        if not HOLD_NAME.match(name):
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise Unreadable(f"{path}: {name} is not placed")
        found.append((name, master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return found, text, scale


def netlist_instances(path):
    """Hold buffer names and masters of a netlist."""
    text = read_text(path)
    if not re.search(r"^\s*module\s+\S+", text, re.M):
        raise Unreadable(f"{path}: no module")
    return {name: master for master, name in re.findall(r"^\s*(\S+)\s+(hold\d+|closure_hold_\d+_\d+_buf)\s*\(", text, re.M)}


def logged(folder):
    """Hold buffers inserted per stage, as the repair's messages give them,
    and the most of them that later repairs can have removed: every
    buffer that a repair reports removed after the first hold insertion."""
    counts = {}
    removable = 0
    inserted = 0
    for stage in STAGES:
        path = os.path.join(folder, f"{stage}.log")
        text = read_text(path)
        if stage == "closure":
            found = CLOSURE_INSERTED.findall(text)
            if len(found) != 1:
                raise Unreadable(f"{path}: {len(found)} summary lines of the closure's edits, not one")
            counts[stage] = int(found[0])
            inserted += counts[stage]
            continue
        counts[stage] = 0
        for match in EVENTS.finditer(text):
            if match.group(1) is not None:
                counts[stage] += int(match.group(1))
                inserted += int(match.group(1))
            elif inserted:
                removable += int(match.group(2))
    return counts, removable


# ================================================================
# Slice channels
# ================================================================


def cell_sizes(platform):
    sizes = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    if not paths:
        raise Unreadable(f"{platform}/lef: no standard cell LEF")
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)(?:.*?)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                                             read_text(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def partition_size(path, macro):
    block = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", read_text(path), re.S | re.M)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1)) if block else None
    if not size:
        raise Unreadable(f"{path}: no SIZE of {macro}")
    return float(size.group(1)), float(size.group(2))


def regions(def_text, scale, build):
    """West margin, channels c0 to c3 between the partitions, c4 east of them, south channel."""
    outlines = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(nlc_lane|nlc_window)\s+\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            def_text, re.M):
        width, height = partition_size(os.path.join(build, master, "views", f"{master}.lef"), master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        outlines.append((x0, y0, x0 + width, y0 + height, name))
    if len(outlines) != 5:
        raise Unreadable(f"slice DEF: {len(outlines)} partitions placed, 5 expected")
    outlines.sort()

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
    if not die:
        raise Unreadable("slice DEF: no DIEAREA")
    die_x1 = int(die.group(3)) / scale
    bottom = min(item[1] for item in outlines)
    top = max(item[3] for item in outlines)

    boxes = [("west", float("-inf"), bottom, outlines[0][0], top, f"west of {outlines[0][4]}")]
    for index, (left, right) in enumerate(zip(outlines, outlines[1:])):
        boxes.append((f"c{index}", left[2], bottom, right[0], top, f"{left[4]} to {right[4]}"))
    boxes.append((f"c{len(outlines) - 1}", outlines[-1][2], bottom, die_x1, top, f"east of {outlines[-1][4]}"))
    boxes.append(("south", float("-inf"), float("-inf"), float("inf"), bottom, "below the partitions"))
    return boxes, outlines


def locate(x, y, boxes, outlines):
    for name, x0, y0, x1, y1, _ in boxes:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    for x0, y0, x1, y1, name in outlines:
        if x0 <= x < x1 and y0 <= y < y1:
            return f"inside {name}"
    return "other"


# ================================================================
# Table
# ================================================================


def masters_text(masters):
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of the routed levels")
    parser.add_argument("output", help="file that receives the table")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/final and the stage logs")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lines = [f"Hold buffers of the routed levels, written by scripts/hold_buffers.py from {args.build}", ""]
    failures = []
    removed_notes = []

    # Counts per level
    header = f"{'Level':<12}{'DEF':>7}{'Netlist':>9}{'Log':>7}  {'Log by stage':<34}Masters"
    lines += [header, "-" * len(header)]
    slice_buffers = None
    for level in LEVELS:
        folder = os.path.join(args.build, level)
        try:
            placed, text, scale = def_instances(os.path.join(folder, "final", f"{level}.def"))
            netlist = netlist_instances(os.path.join(folder, "final", f"{level}.v"))
            stages, removable = logged(folder)
        except Unreadable as error:
            failures.append(f"{level}: {error}")
            lines.append(f"{level:<12}{'FAIL, input not read':>23}")
            continue

        names = {name: master for name, master, *_ in placed}
        total = sum(stages.values())
        by_stage = " ".join(f"{stage} {count}" for stage, count in stages.items() if count)
        lines.append(f"{level:<12}{len(names):>7}{len(netlist):>9}{total:>7}  {by_stage or 'none':<34}"
                     f"{masters_text(names.values())}")
        if set(names) != set(netlist):
            failures.append(f"{level}: {len(set(names) ^ set(netlist))} hold buffers are in only one of DEF and netlist")
        if len(names) > total or len(names) < total - removable:
            failures.append(f"{level}: {len(names)} hold buffers in the layout, the repair's log inserted {total}"
                            + (f" and removed at most {removable} buffers after" if removable else ""))
        elif len(names) < total:
            removed_notes.append(f"{level}: {total - len(names)} of the logged hold buffers are not in the layout; the repairs "
                         f"removed {removable} buffers after the first hold insertion and do not name them")
        if level == "nlc_slice":
            slice_buffers = (placed, text, scale)

    # Slice's own buffers by channel
    if slice_buffers:
        placed, text, scale = slice_buffers
        try:
            sizes = cell_sizes(args.platform)
            boxes, outlines = regions(text, scale, args.build)
        except Unreadable as error:
            failures.append(f"nlc_slice channels: {error}")
            boxes = None
        if boxes:
            counts = {name: [] for name, *_ in boxes}
            counts["other"] = []
            for name, master, x, y, orient in placed:
                if master not in sizes:
                    failures.append(f"nlc_slice: no size for {master} of {name}")
                    continue
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                region = locate(x + width / 2, y + height / 2, boxes, outlines)
                counts.setdefault(region, []).append(master)

            spans = {name: f"x {max(x0, 0.0):.3f} to {x1:.3f} um" for name, x0, _, x1, _, _ in boxes}
            spans["south"] = f"y below {boxes[-1][4]:.3f} um"
            spans["other"] = "north edge"
            notes = {name: note for name, *_, note in boxes}
            notes["other"] = "elsewhere"
            lines += ["", f"{'Region':<16}{'Buffers':>8}  {'Place':<26}{'Between':<26}Masters"]
            lines.append("-" * (len(lines[-1]) + 10))
            for region, masters in counts.items():
                label = "c4 east strip" if region == f"c{len(outlines) - 1}" else region
                lines.append(f"{label:<16}{len(masters):>8}  {spans.get(region, ''):<26}{notes.get(region, ''):<26}"
                             f"{masters_text(masters)}")
                if region.startswith("inside"):
                    failures.append(f"nlc_slice: {len(masters)} hold buffers stand inside {region[7:]}")
            placed_total = sum(len(masters) for masters in counts.values())
            lines.append(f"{'total':<16}{placed_total:>8}")
            if placed_total != len(placed):
                failures.append(f"nlc_slice: {placed_total} of {len(placed)} hold buffers placed in a region")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines += [f"note: {note}" for note in removed_notes]
    lines.append("HOLD BUFFERS FAIL" if failures else
                 "HOLD BUFFERS PASS: every count matches the repair's log" +
                 (", less buffers that later repairs removed" if removed_notes else ""))

    table = "\n".join(lines) + "\n"
    sys.stdout.write(table)
    try:
        with open(args.output, "w") as handle:
            handle.write(table)
    except OSError as error:
        print(f"HOLD BUFFERS FAIL: {args.output} not written ({error})")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
