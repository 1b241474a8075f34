#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_split.py
# Power of each level by group of cells
# ----------------------------------------------------------------

"""Usage: power_split.py [--build DIR] [--runs DIR]

Splits the power check's per-instance table of each handed-over level
(the lane, the window and the slice's top) into internal,
switching and leakage power of the clock network, registers,
combinational logic, hold buffers, SRAMs and other cells. Clock nets are
traced from the clock port through buffers, inverters and clock gates of
the level's final netlist. The table goes to stdout. Any unread input,
unparsed line or instance that the netlist and the table do not share
fails.
"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

# Level, sign-off configuration, final netlist below the build folder
LEVELS = (
    ("nlc_lane", "nlc_lane", "nlc_lane/final/nlc_lane.v"),
    ("nlc_window", "nlc_window", "nlc_window/final/nlc_window.v"),
    ("nlc_slice", "nlc_slice", "nlc_slice/final/nlc_slice.v"),
)
PARTITIONS = ("nlc_lane", "nlc_window")
CLOCK_PORT = "clk"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Cells that pass the clock on, as (input pin, output pin)
PASS_PINS = (
    (re.compile(r"^(BUF|HB|INV|CKINV)"), ("A", "Y")),
    (re.compile(r"^ICG"), ("CLK", "GCLK")),
)
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SRAM = re.compile(r"^fakeram")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD_NAME = re.compile(r"^hold\d+$")
INPUT_BUFFER = re.compile(r"^input\d+$")
OUTPUT_BUFFER = re.compile(r"^output\d+$")

GROUPS = (
    ("Clock network", ("clock tree buffers and inverters", "clock gates")),
    ("Registers", ()),
    ("Combinational logic", ()),
    ("Hold buffers", ()),
    ("SRAMs", ()),
    ("Other", ("fill", "taps and end caps", "tie cells", "port buffers", "partitions")),
    ("Unclassified", ()),
)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: not read ({error})")


# ================================================================
# Netlist
# ================================================================

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^([A-Za-z_][\w$]*)\s+({IDENT})\s*\((.*)\)$", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)")
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?({IDENT}(?:\s*,\s*{IDENT})*)$", re.S)
BIT = re.compile(rf"^({IDENT})(?:\s*\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


def net_bits(expression, where):
    """Net keys of a connection: names, bits or a concatenation of them."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Unreadable(f"{where}: unparsed connection {expression[:60]}")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        if CONSTANT.match(item):
            bits.append(None)
            continue
        found = BIT.match(item)
        if not found:
            raise Unreadable(f"{where}: unparsed connection {item[:60]}")
        name, high, low = found.groups()
        if high is None:
            bits.append(name)
        elif low is None:
            bits.append(f"{name}[{high}]")
        else:
            step = -1 if int(high) >= int(low) else 1
            bits += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
    return bits


def read_netlist(path):
    """Cells, pin connections and ports of a flat netlist."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    if not statements or not statements[-1].strip().startswith("endmodule"):
        raise Unreadable(f"{path}: does not end with endmodule")
    tail = statements.pop().strip()
    if tail != "endmodule":
        raise Unreadable(f"{path}: more than one module, or text after endmodule")

    cells, pins, ports, aliases = {}, {}, {}, {}
    top = None
    for number, statement in enumerate(statements):
        statement = statement.strip()
        where = f"{path}, statement {number + 1}"
        if statement.startswith("module "):
            if top is not None:
                raise Unreadable(f"{where}: a second module, only flat netlists are read")
            top = statement.split()[1].split("(")[0]
            continue
        found = DECLARATION.match(statement)
        if found:
            kind, high, low, names = found.groups()
            if kind != "wire":
                for name in re.split(r"\s*,\s*", names):
                    if high is None:
                        ports[name] = kind
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        for index in range(int(high), int(low) + step, step):
                            ports[f"{name}[{index}]"] = kind
            continue
        found = ASSIGN.match(statement)
        if found:
            left, right = net_bits(found.group(1), where), net_bits(found.group(2), where)
            if len(left) != len(right):
                raise Unreadable(f"{where}: assign of unequal widths")
            for one, other in zip(left, right):
                if one and other:
                    aliases.setdefault(one, set()).add(other)
                    aliases.setdefault(other, set()).add(one)
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise Unreadable(f"{where}: unparsed statement {statement[:80]!r}")
        cell, name, body = found.groups()
        name = name[1:] if name.startswith("\\") else name
        if name in cells:
            raise Unreadable(f"{where}: instance {name} appears twice")
        connections = {}
        position = 0
        body = body.strip()
        while position < len(body):
            pin = PIN.match(body, position)
            if not pin:
                raise Unreadable(f"{where}: unparsed pin list of {name} at {body[position:position + 60]!r}")
            connections[pin.group(1)] = net_bits(pin.group(2), where)
            position = pin.end()
        cells[name] = cell
        pins[name] = connections
    if top is None:
        raise Unreadable(f"{path}: no module")
    return top, cells, pins, ports, aliases


# ================================================================
# Clock network
# ================================================================


def pass_pins(cell):
    for pattern, rule in PASS_PINS:
        if pattern.match(cell):
            return rule
    return None


def trace_clock(cells, pins, ports, aliases):
    """Instances that carry the clock, and the pins that it ends on."""
    if ports.get(CLOCK_PORT) != "input":
        raise Unreadable(f"no input port {CLOCK_PORT}")
    loads = {}
    for name, connections in pins.items():
        for pin, bits in connections.items():
            for bit in bits:
                if bit:
                    loads.setdefault(bit, []).append((name, pin))

    nets = {CLOCK_PORT}
    queue = [CLOCK_PORT]
    tree, sinks = set(), {}
    while queue:
        net = queue.pop()
        for other in aliases.get(net, ()):
            if other not in nets:
                nets.add(other)
                queue.append(other)
        for name, pin in loads.get(net, ()):
            rule = pass_pins(cells[name])
            if rule and pin == rule[1]:
                continue
            if rule and pin == rule[0]:
                tree.add(name)
                for bit in pins[name].get(rule[1], ()):
                    if bit and bit not in nets:
                        nets.add(bit)
                        queue.append(bit)
                continue
            sinks.setdefault((cells[name], pin), set()).add(name)
    return tree, sinks, nets


# ================================================================
# Power table
# ================================================================


def read_power(path):
    """Rows of the power check's table as name: (cell, internal, switching, leakage, total) in W."""
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Unreadable(f"{path}: the last line has no line end, the file may be cut off")
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}: header is not {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"{path}, line {number}: {len(fields)} fields, {len(HEADER)} expected")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}, line {number}: a power that is not a number")
        if any(not math.isfinite(value) or value < 0 for value in values):
            raise Unreadable(f"{path}, line {number}: a power that is negative or not finite")
        internal, switching, leakage, total = values
        # The timer adds in single precision, so a row's parts can miss
        # its total by a few parts in ten million.
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            raise Unreadable(f"{path}, line {number}: total is not the sum of its parts")
        if fields[0] in rows:
            raise Unreadable(f"{path}, line {number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def signoff_figure(path):
    try:
        report = json.loads(read_text(path))
        return float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path}: no figure power_mw")


# ================================================================
# Classification
# ================================================================


def classify(name, cell, tree, pins, ports):
    """Group and subgroup of one instance."""
    if cell in PARTITIONS:
        return "Other", "partitions"
    if SRAM.match(cell):
        return "SRAMs", ""
    if CLOCK_GATE.match(cell):
        return "Clock network", "clock gates"
    if name in tree:
        return "Clock network", "clock tree buffers and inverters"
    if not STANDARD.search(cell):
        return "Unclassified", ""
    if REGISTER.match(cell):
        return "Registers", ""
    if HOLD_NAME.match(name):
        return "Hold buffers", ""
    if FILL.match(cell):
        return "Other", "fill"
    if TAP.match(cell):
        return "Other", "taps and end caps"
    if TIE.match(cell):
        return "Other", "tie cells"

    # The port buffers are named inputN and outputN; the name alone is
    # not taken, so they must also sit on a port of the level.
    connections = pins.get(name, {})
    if INPUT_BUFFER.match(name) and any(ports.get(bit) == "input" for bit in connections.get("A", ())):
        return "Other", "port buffers"
    if OUTPUT_BUFFER.match(name) and any(ports.get(bit) == "output" for bit in connections.get("Y", ())):
        return "Other", "port buffers"
    return "Combinational logic", ""


def split_level(level, config, netlist_path, runs):
    power_path = os.path.join(runs, config, "power", "instances.tsv")
    rows = read_power(power_path)
    figure = signoff_figure(os.path.join(runs, config, "report.json"))
    top, cells, pins, ports, aliases = read_netlist(netlist_path)
    if top != level:
        raise Unreadable(f"{netlist_path}: module {top}, {level} expected")

    # Same instances and cells on both sides
    missing = sorted(set(cells) - set(rows))
    extra = sorted(set(rows) - set(cells))
    if missing or extra:
        raise Unreadable(f"{power_path}: {len(missing)} netlist instances not in the table (first {missing[:3]}), "
                         f"{len(extra)} table instances not in the netlist (first {extra[:3]})")
    differing = [name for name, row in rows.items() if row[0] != cells[name]]
    if differing:
        raise Unreadable(f"{power_path}: {len(differing)} instances of another cell than in the netlist "
                         f"(first {differing[0]})")

    tree, sinks, nets = trace_clock(cells, pins, ports, aliases)
    sums = {}
    unclassified = []
    stray_gates = []
    off_port = 0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group, subgroup = classify(name, cell, tree, pins, ports)
        if group == "Unclassified":
            unclassified.append((name, cell))
        if group == "Combinational logic" and (INPUT_BUFFER.match(name) or OUTPUT_BUFFER.match(name)):
            off_port += 1
        if group == "Clock network" and subgroup == "clock gates" and not any(
                bit in nets for bit in pins[name].get("CLK", ())):
            stray_gates.append(name)
        for key in (group, (group, subgroup)):
            entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
    return rows, figure, sums, sinks, unclassified, stray_gates, off_port, len(nets)


# ================================================================
# Report
# ================================================================


def table_line(label, entry, whole):
    count, internal, switching, leakage, total = entry
    share = 100.0 * total / whole if whole else 0.0
    return (f"{label:<36}{count:>8}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}"
            f"{leakage * 1e3:>11.4f}{total * 1e3:>11.3f}{share:>8.1f}")


def report_level(level, config, rows, figure, sums, sinks, unclassified, stray_gates, off_port, clock_nets):
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    file_sum = [len(rows)] + [math.fsum(row[index] for row in rows.values()) for index in range(1, 5)]
    whole = file_sum[4]
    lines = [f"{level} (power of run {config}, mW at TT on the bench workload)"]
    header = (f"{'Group':<36}{'Cells':>8}{'Internal':>11}{'Switching':>11}"
              f"{'Leakage':>11}{'Total':>11}{'Share %':>8}")
    lines += [header, "-" * len(header)]
    for group, subgroups in GROUPS:
        entry = sums.get(group, empty)
        if group == "Unclassified" and not entry[0]:
            lines.append(f"{group:<36}{0:>8}")
            continue
        lines.append(table_line(group, entry, whole))
        for subgroup in subgroups:
            if (group, subgroup) in sums:
                lines.append(table_line(f"  {subgroup}", sums[(group, subgroup)], whole))
    lines.append("-" * len(header))
    counted = [sum(sums.get(group, empty)[index] for group, _ in GROUPS) for index in range(5)]
    lines.append(table_line("Sum of the groups", counted, whole))
    lines.append(table_line("Sum of the table", file_sum, whole))

    lines.append("")
    lines.append(f"Sign-off power {figure:.3f} mW, table {whole * 1e3:.3f} mW, "
                 f"not in the table {figure - whole * 1e3:.3f} mW")
    sink_text = ", ".join(f"{len(names)} {cell}/{pin}" for (cell, pin), names in sorted(sinks.items()))
    lines.append(f"Clock nets {clock_nets}, sinks: {sink_text or 'none'}")
    lines.append("Register clock pins: their internal power is not apart in the table and stays with Registers")
    if off_port:
        lines.append(f"Named inputN or outputN but on no port, so in Combinational logic: {off_port}")
    for name in stray_gates:
        lines.append(f"Clock gate off the traced clock: {name}")
    for name, cell in sorted(unclassified):
        lines.append(f"Unclassified: {name} ({cell})")
    return lines


# ================================================================
# SRAM accounting
# ================================================================


def stated_power(path, key):
    """macro_mw entries of a configuration's [power] table."""
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: not read ({error})")
    stated = table.get("power", {}).get("macro_mw", {})
    if key not in stated:
        raise Unreadable(f"{path}: no macro_mw.{key}")
    return stated


def accounting(totals, limits_path, slice_path):
    """How the SRAMs and partitions count in each level's figure."""
    missing = [level for level, *_ in LEVELS if level not in totals]
    if missing:
        raise Unreadable(f"no table for {', '.join(missing)}")
    sram_mw = stated_power(limits_path, "fakeram7_128x64")["fakeram7_128x64"]
    partitions = stated_power(slice_path, "nlc_lane")
    lanes = 4

    lines = ["Power by level, mW at TT on the bench workload",
             f"{'Level':<12}{'Table':>10}{'Added':>10}{'Sign-off':>10}{'Without':>10}  Added for"]
    failures = []
    for level in ("nlc_lane", "nlc_window"):
        table, figure, srams, liberty = totals[level]
        added = srams * sram_mw
        if abs(figure - table - added) > 0.005:
            failures.append(f"{level}: sign-off {figure:.3f} mW is not the table {table:.3f} plus {added:.3f} for {srams} SRAMs")
        note = f"{srams} SRAMs at {sram_mw} mW over their Liberty view ({liberty:.3f} mW in the table)" if srams else "nothing"
        lines.append(f"{level:<12}{table:>10.3f}{added:>10.3f}{figure:>10.3f}{table:>10.3f}  {note}")

    table, figure, _, _ = totals["nlc_slice"]
    stated = lanes * partitions["nlc_lane"] + partitions.get("nlc_window", 0.0)
    if abs(figure - table - stated) > 0.005:
        failures.append(f"nlc_slice: sign-off {figure:.3f} mW is not the top's table {table:.3f} plus {stated:.3f} stated for the partitions")
    without = table + lanes * totals["nlc_lane"][0] + totals["nlc_window"][0]
    lines.append(f"{'nlc_slice':<12}{table:>10.3f}{stated:>10.3f}{figure:>10.3f}{without:>10.3f}  "
                 f"partitions at their stated power ({lanes} x {partitions['nlc_lane']} + {partitions.get('nlc_window', 0.0)})")
    lines.append("Table: the level's own cells with the SRAMs' Liberty power. Sign-off: the power check's figure.")
    lines.append("Without: the slice's top table plus four lane tables and the window table, with no addition.")
    if failures:
        raise Unreadable("; ".join(failures))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Power of each level by group of cells")
    parser.add_argument("--limits", default="signoff/nlc_lane.limits.toml", help="limits that state the SRAM's added power")
    parser.add_argument("--slice-config", default="signoff/nlc_slice.toml", help="configuration that states the partitions' power")
    parser.add_argument("--build", default="build", help="build folder with LEVEL/final")
    parser.add_argument("--runs", help="folder of the sign-off runs (default: BUILD/signoff)")
    args = parser.parse_args()
    runs = args.runs or os.path.join(args.build, "signoff")

    output = []
    failures = []
    totals = {}
    for level, config, netlist in LEVELS:
        try:
            result = split_level(level, config, os.path.join(args.build, netlist), runs)
        except Unreadable as error:
            failures.append(f"{level}: {error}")
            output += [f"{level}: FAIL, input not read", ""]
            continue
        output += report_level(level, config, *result) + [""]
        rows, figure, sums = result[0], result[1], result[2]
        srams = sums.get("SRAMs", [0, 0.0, 0.0, 0.0, 0.0])
        totals[level] = (math.fsum(row[4] for row in rows.values()) * 1e3, figure, srams[0], srams[4] * 1e3)

    try:
        output += accounting(totals, args.limits, args.slice_config)
    except Unreadable as error:
        failures.append(f"accounting: {error}")

    for failure in failures:
        output.append(f"FAIL {failure}")
    output.append("POWER SPLIT FAIL" if failures else "POWER SPLIT PASS: every instance of every table is counted once")
    sys.stdout.write("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
