#!/usr/bin/env python3
# ----------------------------------------------------------------
# hold_causes.py
# Hold buffers by endpoint, repair pass and cause
# ----------------------------------------------------------------

"""Usage: hold_causes.py [--build DIR] [--probe DIR] [--platform DIR]

Reads each level's final and tree-stage DEFs, the stage logs and the
hold reports that flow/hold_paths.tcl writes into PROBE/LEVEL/hold_paths,
and prints the hold buffers by endpoint class, by repair pass, stage,
mode and corner, the worst endpoints of the largest classes before
repair, and the buses behind the buffers of channel c0. Any input that
is missing or not understood ends the run with exit status 1.
"""

import argparse
import collections
import glob
import os
import re
import sys

LEVELS = ("nlc_lane", "nlc_window", "nlc_slice")
PARTITIONS = ("nlc_lane", "nlc_window")
STAGES = ("cts", "route")
CORNERS = ("ss", "ff")

HOLD_NAME = re.compile(r"^hold\d+$")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
STATION = re.compile(r"^u_(c\d|c\d_llr|s\d)\.")
EAST = re.compile(r"^u_east\.")

# Repair settings of the flow. The hold margin is read from the level's
# settings for each level (flow_hold_margin).
HOLD_MARGIN = None
UNCERTAINTY = 8.0
EARLY, LATE = 0.95, 1.05


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: not read ({error})")


def plain(name):
    return name.replace("\\", "")


# ================================================================
# Libraries
# ================================================================


def read_lefs(paths):
    """Output pins and size of every macro in the LEF files."""
    outputs, sizes = {}, {}
    for path in paths:
        text = read_text(path)
        macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
        if not macros:
            raise Unreadable(f"{path}: no MACRO")
        for name, body in macros:
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if not size:
                raise Unreadable(f"{path}: no SIZE of {name}")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
            outputs[name] = {pin for pin, pin_body in pins
                             if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs, sizes


def library(platform, build):
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", "fakeram7_128x64.lef")]
    paths += [os.path.join(build, name, "views", f"{name}.lef") for name in PARTITIONS]
    if len(paths) < 4:
        raise Unreadable(f"{platform}/lef: no standard cell LEF")
    return read_lefs(paths)


# ================================================================
# Layouts
# ================================================================


class Layout:
    """Components, placement and pin-level connectivity of a DEF."""

    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
        if not units or not components or not nets:
            raise Unreadable(f"{path}: no UNITS, COMPONENTS or NETS")
        scale = float(units.group(1))

        entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(2), re.S | re.M)
        if len(entries) != int(components.group(1)):
            raise Unreadable(f"{path}: {len(entries)} components read, {components.group(1)} declared")
        self.master, self.place = {}, {}
        for name, master, rest in entries:
            name = plain(name)
            self.master[name] = master
            spot = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if spot:
                self.place[name] = (int(spot.group(1)) / scale, int(spot.group(2)) / scale, spot.group(3))

        self.pins = {}
        self.net_of = {}
        count = 0
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", nets.group(2), re.M):
            count += 1
            net = plain(match.group(1))
            pins = [(plain(inst), plain(pin))
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
            self.pins[net] = pins
            for pin in pins:
                self.net_of[pin] = net
        if count != int(nets.group(1)):
            raise Unreadable(f"{path}: {count} nets read, {nets.group(1)} declared")

    def holds(self):
        return sorted(name for name in self.master if HOLD_NAME.match(name))


def hold_names(path):
    """Hold buffer names of a DEF, read from its components alone."""
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", read_text(path), re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    return set(re.findall(r"^\s*-\s+(hold\d+)\s", section.group(1), re.M))


# ================================================================
# Endpoint classes
# ================================================================


def endpoint_kind(layout, outputs, inst, pin, top):
    """Class of a load pin where the forward trace stops, or None to go on."""
    if inst == "PIN":
        return "output port"
    master = layout.master.get(inst)
    if master is None:
        return f"unknown instance {inst}"
    if master in PARTITIONS:
        return "partition input pin"
    if SRAM.match(master):
        return "SRAM input pin"
    if CLOCK_GATE.match(master):
        return f"clock gate {pin}"
    if FLOP.match(master):
        kind = {"D": "D", "SI": "SI", "SE": "SE"}.get(pin, pin)
        if top:
            owner = "station" if STATION.match(inst) else "east strip" if EAST.match(inst) else "other"
            return f"{owner} flop {kind}"
        return {"D": "D of functional flop", "SI": "SI of scan flop"}.get(kind, f"flop {kind}")
    if master not in outputs:
        return f"no LEF for {master}"
    return None


def trace_forward(layout, outputs, start, top, limit=64):
    """Endpoints reached from a buffer through combinational cells."""
    found = set()
    queue, seen = [start], {start}
    while queue:
        inst = queue.pop()
        for pin in outputs[layout.master[inst]]:
            net = layout.net_of.get((inst, pin))
            if net is None:
                continue
            for load in layout.pins[net]:
                if load[0] == inst:
                    continue
                kind = endpoint_kind(layout, outputs, load[0], load[1], top)
                if kind is None:
                    if load[0] not in seen:
                        seen.add(load[0])
                        queue.append(load[0])
                    continue
                name = load[1] if load[0] == "PIN" else f"{load[0]}/{load[1]}"
                found.add((kind, name))
        if len(found) > limit:
            break
    return found


def classify(layout, outputs, top):
    """Class and endpoints of every hold buffer."""
    result = {}
    for name in layout.holds():
        endpoints = trace_forward(layout, outputs, name, top)
        kinds = sorted({kind for kind, _ in endpoints})
        if not kinds:
            label = "unclassified: reaches no endpoint"
        elif len(kinds) == 1:
            label = kinds[0]
        else:
            label = "unclassified: mixed " + " + ".join(kinds)
        result[name] = (label, sorted(endpoints))
    return result


def mode_of(label):
    if label.endswith((" SI", " SE")) or label.startswith("SI "):
        return "shift"
    if label.startswith("unclassified"):
        return "?"
    return "func"


# ================================================================
# Stage logs
# ================================================================


SETUP_START = re.compile(r"\[INFO RSZ-00(94|98|99)\]|^\s*Iter\s+\|\s+Removed")
REPAIR_END = re.compile(r"\[INFO LPN-0001\] repair_timing:")
FOUND = re.compile(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations\.")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")
HOLD_ROW = re.compile(r"^\s*(0|final)\s*\|\s*\d+\s*\|\s*\d+\s*\|\s*\d+\s*\|\s*[+-][\d.]+%\s*\|\s*(-?[\d.]+)\s*\|")


def repair_passes(path):
    """Hold passes of a stage log: call, endpoints, buffers, WNS before and after."""
    lines = read_text(path).splitlines()
    if not any(REPAIR_END.search(line) for line in lines):
        raise Unreadable(f"{path}: no end of a timing repair")
    passes, in_setup, current = [], False, None
    for number, line in enumerate(lines, 1):
        if SETUP_START.search(line):
            in_setup = True
        found = FOUND.search(line)
        if found:
            if current:
                raise Unreadable(f"{path}:{number}: a hold pass with no count of inserted buffers")
            current = {"call": "within setup repair" if in_setup else "hold repair",
                       "found": int(found.group(1)), "wns": []}
            continue
        row = HOLD_ROW.match(line)
        if row and current:
            current["wns"].append(float(row.group(2)))
        inserted = INSERTED.search(line)
        if inserted:
            if not current or len(current["wns"]) != 2:
                raise Unreadable(f"{path}:{number}: inserted hold buffers without a readable pass table")
            current["inserted"] = int(inserted.group(1))
            passes.append(current)
            current = None
        if REPAIR_END.search(line):
            if current:
                raise Unreadable(f"{path}:{number}: a hold pass with no count of inserted buffers")
            in_setup = False
    if current:
        raise Unreadable(f"{path}: log ends inside a hold pass")
    return passes


# ================================================================
# Probe reports
# ================================================================


END_LINE = re.compile(r"^(\S+)(?: \((?:[^)]*)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")


def endpoint_slacks(path):
    """Endpoint and slack of every line of an endpoint report."""
    text = read_text(path)
    slacks = {}
    body = False
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("----"):
            body = True
            continue
        if not body or not line.strip():
            continue
        match = END_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: not an endpoint line: {line[:80]}")
        slacks[match.group(1)] = float(match.group(4))
    if not body and "No paths found" not in text:
        raise Unreadable(f"{path}: no endpoint table")
    return slacks


STEP = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(?:[v^]\s+)?([A-Za-z_].*)$")


def paths_of(path):
    """Hold paths of a full_clock report, broken down."""
    text = read_text(path)
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        corner = re.search(r"^Corner: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if not end or not corner or not slack:
            raise Unreadable(f"{path}: a path to {start} without endpoint, corner or slack")
        steps = []
        for line in block.splitlines():
            step = STEP.match(line)
            if step and not line.lstrip().startswith("Delay"):
                steps.append((float(step.group(1) or 0.0), float(step.group(2)), step.group(3).strip()))
        try:
            arrival_at = next(i for i, s in enumerate(steps) if s[2] == "data arrival time")
            launch_at = next(i for i, s in enumerate(steps[:arrival_at])
                             if s[2].startswith(start + "/") or s[2].startswith("input external delay")
                             or s[2].startswith(start + " (in)"))
            uncertainty_at = next(i for i in range(arrival_at, len(steps)) if steps[i][2] == "clock uncertainty")
        except StopIteration:
            raise Unreadable(f"{path}: path to {end.group(1)} not understood")
        launch = steps[launch_at - 1][1] if "external" in steps[launch_at][2] or "(in)" in steps[launch_at][2] \
            else steps[launch_at][1]
        arrival = steps[arrival_at][1]
        capture = steps[uncertainty_at - 1][1]
        rest = {s[2]: s[0] for s in steps[uncertainty_at:]}
        check = rest.get("library hold time", rest.get("output external delay"))
        if check is None or "clock reconvergence pessimism" not in rest:
            raise Unreadable(f"{path}: path to {end.group(1)} has no hold time or pessimism line")
        launch_clock = [s[2].split()[0] for s in steps[1:launch_at] if "/" in s[2].split()[0]]
        capture_clock = [s[2].split()[0] for s in steps[arrival_at + 1:uncertainty_at] if "/" in s[2].split()[0]]
        pin = steps[arrival_at - 1][2].split()[0]
        found.append({
            "start": start, "end": pin, "corner": corner.group(1), "slack": float(slack.group(1)),
            "launch": launch, "capture": capture, "data": arrival - launch, "arrival": arrival,
            "uncertainty": rest["clock uncertainty"], "crpr": rest["clock reconvergence pessimism"],
            "hold": check, "launch_clock": launch_clock, "capture_clock": capture_clock,
        })
    if not found and "No paths found" not in text:
        raise Unreadable(f"{path}: no path")
    return found


def derate_cost(path):
    """Estimated hold time lost to the early and late derates, net of CRPR."""
    return path["capture"] * (1 - 1 / LATE) + path["arrival"] * (1 / EARLY - 1) + path["crpr"]


# ================================================================
# Channel c0
# ================================================================


def channel_c0(layout, sizes):
    """x range between the window partition and lane 0, and its floor."""
    spots = {}
    for name in ("u_window", "u_lane0"):
        if name not in layout.place:
            raise Unreadable(f"slice DEF: {name} is not placed")
        x, y, orient = layout.place[name]
        width = sizes[layout.master[name]][0]
        spots[name] = (x, x + width, y)
    return spots["u_window"][1], spots["u_lane0"][0], spots["u_window"][2]


def centre(layout, sizes, name):
    x, y, orient = layout.place[name]
    width, height = sizes[layout.master[name]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def trace_back(layout, outputs, inst):
    """Driver of a buffer chain: the first pin behind it that is no buffer."""
    for _ in range(64):
        net = layout.net_of.get((inst, "A"))
        if net is None:
            return f"{inst}/A unconnected"
        driver = None
        for other, pin in layout.pins[net]:
            if other == "PIN":
                driver = driver or ("PIN", pin)
            elif other in layout.master and pin in outputs.get(layout.master[other], ()):
                driver = (other, pin)
        if driver is None:
            return f"no driver of {net}"
        if driver[0] == "PIN":
            return f"port {driver[1]}"
        master = layout.master[driver[0]]
        if not master.startswith(("BUF", "HB")) or master in PARTITIONS:
            return f"{driver[0]}/{driver[1]}"
        inst = driver[0]
    return f"{inst}: chain longer than 64"


def bus_of(pin):
    inst = pin.rsplit("/", 1)[0]
    name = inst.split(".", 1)[1] if "." in inst else pin.rsplit("/", 1)[-1]
    for prefix, bus in (("win_data", "window data"), ("win_", "window meta"), ("soft", "soft symbols"),
                        ("par_", "parameters"), ("rb", "readback"), ("llr", "LLRs"),
                        ("link", "link words"), ("dl_", "link words")):
        if name.startswith(prefix):
            return bus
    return "other"


# ================================================================
# Report
# ================================================================


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join(f"{cell:<{widths[i]}}" if i == 0 else f"{cell:>{widths[i]}}" for i, cell in enumerate(header))
    out = [line, "-" * len(line)]
    for row in rows:
        out.append("  ".join(f"{cell:<{widths[i]}}" if i == 0 else f"{cell:>{widths[i]}}"
                             for i, cell in enumerate(row)))
    return out


def corner_label(endpoints, slacks):
    """Corners at which an endpoint of the buffer was under the margin."""
    names = [name for _, name in endpoints]
    under = [corner.upper() for corner in CORNERS
             if any(slacks[corner].get(name, HOLD_MARGIN) < HOLD_MARGIN for name in names)]
    if under:
        return " and ".join(under)
    worst = min((slacks[corner][name] for corner in CORNERS for name in names if name in slacks[corner]),
                default=None)
    if worst is None:
        return f"none, all over {4 * HOLD_MARGIN:.0f} ps"
    low = HOLD_MARGIN * (2 if worst >= 2 * HOLD_MARGIN else 1)
    return f"none, {low:.0f} to {2 * low:.0f} ps"


PROBE_GROUPS = {
    "D of functional flop": "D", "SI of scan flop": "SI", "SRAM input pin": "SRAM",
    "output port": "port", "partition input pin": "partition", "station flop D": "station_D",
    "station flop SI": "station_SI", "east strip flop D": "east_D", "east strip flop SI": "east_SI",
}


def flow_hold_margin(level):
    """The hold margin of a level's settings, or of the partition settings that it sources."""
    setting = re.compile(r"^set\s+hold_margin\s+([\d.]+)\s*$", re.M)
    path = os.path.join("flow", f"{level}.tcl")
    text = read_text(path)
    found = setting.findall(text)
    if not found and re.search(r"^source\s+flow/partition\.tcl", text, re.M):
        path = os.path.join("flow", "partition.tcl")
        found = setting.findall(read_text(path))
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} settings of hold_margin for {level}, not one")
    return float(found[0])


def level_report(level, args, outputs, sizes, lines):
    global HOLD_MARGIN
    HOLD_MARGIN = flow_hold_margin(level)
    folder = os.path.join(args.build, level)
    probe = os.path.join(args.probe, level, "hold_paths")
    top = level not in PARTITIONS
    layout = Layout(os.path.join(folder, "final", f"{level}.def"))
    classes = classify(layout, outputs, top)
    tree_stage = hold_names(os.path.join(folder, "4_cts.def"))
    stage_of = {name: "cts" if name in tree_stage else "route" for name in classes}

    passes = {stage: repair_passes(os.path.join(folder, f"{stage}.log")) for stage in STAGES}
    for stage in STAGES:
        logged = sum(item["inserted"] for item in passes[stage])
        placed = sum(1 for name in classes if stage_of[name] == stage)
        if logged != placed:
            raise Unreadable(f"{level}: {stage}.log inserted {logged} hold buffers, the layouts hold {placed}")

    slacks = {stage: {corner: endpoint_slacks(os.path.join(probe, f"{stage}_{corner}_endpoints.rpt"))
                      for corner in CORNERS} for stage in STAGES}
    corner_of = {name: corner_label(endpoints, slacks[stage_of[name]])
                 for name, (_, endpoints) in classes.items()}

    # A buffer ahead of a fork to endpoints of several classes takes the
    # class of those among them that were under the margin.
    forks = set()
    for name, (label, endpoints) in classes.items():
        if not label.startswith("unclassified: mixed"):
            continue
        stage = slacks[stage_of[name]]
        kinds = {kind for kind, pin in endpoints
                 if min(stage[corner].get(pin, HOLD_MARGIN) for corner in CORNERS) < HOLD_MARGIN}
        if len(kinds) == 1:
            classes[name] = (kinds.pop(), endpoints)
            forks.add(name)

    lines += ["", "=" * 72, f"{level}: {len(classes)} hold buffers", "=" * 72, ""]

    # Endpoint classes
    by_class = collections.defaultdict(list)
    for name, (label, _) in classes.items():
        by_class[label].append(name)
    rows = []
    for label, names in sorted(by_class.items(), key=lambda item: -len(item[1])):
        endpoints = {pin for name in names for _, pin in classes[name][1]}
        rows.append([label, len(names), len(endpoints), sum(n in forks for n in names),
                     sum(stage_of[n] == "cts" for n in names), sum(stage_of[n] == "route" for n in names),
                     mode_of(label)])
    rows.append(["total", len(classes), "", len(forks), sum(r[4] for r in rows), sum(r[5] for r in rows), ""])
    lines += ["Hold buffers by the endpoint they protect (final DEF)", ""]
    lines += table(rows, ["Endpoint class", "Buffers", "Endpoints", "Forks", "cts", "route", "Mode"])

    # Repair passes
    rows = []
    for stage in STAGES:
        for item in passes[stage]:
            rows.append([f"{stage}, {item['call']}", item["found"], item["inserted"],
                         f"{item['wns'][0]:.1f}", f"{item['wns'][1]:.1f}"])
    lines += ["", f"Repair passes ({level}/cts.log, route.log), margin {HOLD_MARGIN:.0f} ps, corners SS and FF", ""]
    lines += table(rows, ["Stage, call", "Endpoints", "Inserted", "WNS before", "WNS after"])

    # Stage, mode and corner
    counts = collections.Counter((stage_of[n], mode_of(classes[n][0]), corner_of[n]) for n in classes)
    rows = [[stage, mode, corner, count] for (stage, mode, corner), count in sorted(counts.items())]
    lines += ["", "Hold buffers by stage, mode and corner under the margin before repair (probe)", ""]
    lines += table(rows, ["Stage", "Mode", "Corner", "Buffers"])

    # Probe against the logs
    rows = []
    for stage in STAGES:
        under = {corner: {pin for pin, slack in slacks[stage][corner].items() if slack < HOLD_MARGIN}
                 for corner in CORNERS}
        logged = [item["found"] for item in passes[stage] if item["call"] == "hold repair"]
        rows.append([stage, len(under["ss"]), len(under["ff"]), len(under["ss"] | under["ff"]),
                     logged[0] if logged else "none"])
    lines += ["", "Endpoints under the margin in the probe, against the log's hold repair", ""]
    lines += table(rows, ["Stage", "SS", "FF", "Either", "Log"])

    # Worst endpoints of the largest classes
    lines += ["", "Worst endpoints before repair, largest classes (probe, ps)", ""]
    largest = [label for label, names in sorted(by_class.items(), key=lambda item: -len(item[1]))
               if label in PROBE_GROUPS][:3]
    rows = []
    for label in largest:
        names = by_class[label]
        stage = collections.Counter(stage_of[n] for n in names).most_common(1)[0][0]
        corner = collections.Counter(c for n in names for c in CORNERS
                                     if c.upper() in corner_of[n]).most_common(1)
        corner = corner[0][0] if corner else "ff"
        report = os.path.join(probe, f"{stage}_{corner}_{PROBE_GROUPS[label]}.rpt")
        for path in paths_of(report)[:3]:
            rows.append([f"{label} ({stage}, {corner.upper()})", path["end"][:44],
                         f"{path['launch']:.1f}", f"{path['capture']:.1f}",
                         f"{path['capture'] - path['launch']:.1f}", f"{path['crpr']:.1f}",
                         f"{path['data']:.1f}", f"{path['uncertainty']:.1f}", f"{derate_cost(path):.1f}",
                         f"{path['hold']:.1f}", f"{path['slack']:.2f}", f"{HOLD_MARGIN - path['slack']:.1f}"])
    lines += table(rows, ["Class (stage, corner)", "Endpoint", "Launch", "Capture", "Skew", "CRPR", "Data",
                          "Unc", "Derate(e)", "Hold", "Slack", "Need"])

    if top:
        c0_report(layout, outputs, sizes, classes, probe, lines)


def c0_report(layout, outputs, sizes, classes, probe, lines):
    west, east, floor = channel_c0(layout, sizes)
    rows = collections.Counter()
    for name, (label, endpoints) in classes.items():
        x, y = centre(layout, sizes, name)
        if not (west <= x < east and y >= floor):
            continue
        source = trace_back(layout, outputs, name)
        sinks = sorted({pin for _, pin in endpoints})
        bus = bus_of(sinks[0]) if sinks else "none"
        if source.startswith(("u_window/", "u_lane0/")):
            origin = f"{source.split('/')[0]} {bus_of(source)} pin"
        elif "/" in source and STATION.match(source):
            origin = "station flop (scan chain)"
        else:
            origin = source
        rows[(bus, label, origin)] += 1
    total = sum(rows.values())
    lines += ["", f"Channel c0, x {west:.3f} to {east:.3f} um above y {floor:.3f} um: {total} hold buffers", ""]
    lines += table([[bus, label, origin, count] for (bus, label, origin), count in rows.most_common()],
                   ["Bus (sink flop)", "Endpoint class", "Driven from", "Buffers"])

    paths = paths_of(os.path.join(probe, "route_ff_c0_D.rpt"))
    if not paths:
        raise Unreadable(f"{probe}/route_ff_c0_D.rpt: no path into c0")
    path = paths[0]
    common = 0
    while (common < min(len(path["launch_clock"]), len(path["capture_clock"]))
           and path["launch_clock"][common] == path["capture_clock"][common]):
        common += 1
    lines += ["", f"Worst c0 station path at FF before routing repair: {path['start']} to {path['end']}",
              f"  launch branch  {' > '.join(path['launch_clock'][common - 1 if common else 0:])}"
              f"  ({path['launch']:.1f} ps at the pin)",
              f"  capture branch {' > '.join(path['capture_clock'][common - 1 if common else 0:])}"
              f"  ({path['capture']:.1f} ps)",
              f"  shared to {path['launch_clock'][common - 1] if common else 'the clock port'}, "
              f"CRPR {path['crpr']:.1f}, data {path['data']:.1f}, slack {path['slack']:.2f} ps"]


def main():
    parser = argparse.ArgumentParser(description="Causes of the hold buffers of each routed level")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/final, stage DEFs and logs")
    parser.add_argument("--probe", default=None, help="folder with LEVEL/hold_paths (default: the build)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    args.probe = args.probe or args.build

    lines = [f"Hold buffers by cause, from {args.build} and the probe reports in {args.probe}"]
    try:
        outputs, sizes = library(args.platform, args.build)
        for level in LEVELS:
            level_report(level, args, outputs, sizes, lines)
    except Unreadable as error:
        print("\n".join(lines))
        print(f"\nHOLD CAUSES FAIL: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
