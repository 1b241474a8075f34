#!/usr/bin/env python3
# ----------------------------------------------------------------
# bus_check.py
# Routed buses against the bus plan
# ----------------------------------------------------------------

"""Usage: bus_check.py [--build DIR] [--plan FILE]

Reads the routed DEFs of the lane, the window partition and the slice
under DIR (build) and checks every bus against the tables of FILE
(doc/bus_plan.rst). Ends with BUS PLAN PASS or BUS PLAN FAIL.
"""

import argparse
import collections
import os
import re
import sys

LANE = "nlc_lane"
WINDOW = "nlc_window"
SLICE = "nlc_slice"
PARTITIONS = (LANE, WINDOW)

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
SRAM = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
PORT_BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?$")

DEPTH_CAP = 48


class CheckError(Exception):
    pass


# ================================================================
# Plan tables
# ================================================================

def read_plan(path):
    try:
        from docutils import nodes
        from docutils.core import publish_doctree
        from docutils.utils import SystemMessage
    except ImportError as error:
        raise CheckError(f"cannot parse the plan: {error}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(str(error))

    # Any warning of the parser stops the run, so a broken table fails.
    try:
        tree = publish_doctree(text, source_path=path,
                               settings_overrides={"report_level": 5, "halt_level": 2})
    except SystemMessage as error:
        raise CheckError(f"{path}: {error}")

    tables = {}
    for table in tree.findall(nodes.table):
        titles = [child for child in table.children if isinstance(child, nodes.title)]
        if not titles:
            continue
        title = " ".join(titles[0].astext().split())
        group = table.next_node(nodes.tgroup)
        head = group.next_node(nodes.thead)
        body = group.next_node(nodes.tbody)
        columns = None
        for row in head.findall(nodes.row):
            cells = [" ".join(entry.astext().split()) for entry in row.findall(nodes.entry)]
            if columns is None:
                columns = cells
            else:
                columns = [f"{a} {b}".strip() for a, b in zip(columns, cells)]
        rows = []
        for row in body.findall(nodes.row):
            cells = [" ".join(entry.astext().split()) for entry in row.findall(nodes.entry)]
            if len(cells) != len(columns):
                raise CheckError(f"{path}: table '{title}' has a row of {len(cells)} cells")
            rows.append(dict(zip(columns, cells)))
        tables[title] = rows
    return tables


def plan_table(tables, title, columns):
    if title not in tables:
        raise CheckError(f"the plan has no table '{title}'")
    rows = tables[title]
    if not rows:
        raise CheckError(f"table '{title}' is empty")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        raise CheckError(f"table '{title}' lacks columns {missing}")
    return rows


def number(row, column, title):
    text = row[column]
    if not re.fullmatch(r"\d+(\.\d+)?", text):
        raise CheckError(f"table '{title}': '{text}' in column {column} is not a number")
    return float(text) if "." in text else int(text)


# ================================================================
# LEF and DEF
# ================================================================

def read_lef(paths):
    directions = {}
    sizes = {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(str(error))
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


class Layout:
    """One routed level: cells, ports and nets of its DEF."""

    def __init__(self, name, path, directions):
        self.name = name
        self.path = path
        self.cells = {}
        self.ports = {}
        self.port_layers = {}
        self.routes = {}
        self.net_pins = {}
        self.cell_nets = collections.defaultdict(dict)
        self.die = None
        self.read(path)
        self.directions = directions
        for cell, (master, _, _) in self.cells.items():
            if master not in directions:
                raise CheckError(f"{path}: no LEF view of {master} ({cell})")

    def read(self, path):
        section = None
        lines = []
        place = re.compile(r"^- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
        port = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\S+)")
        port_place = re.compile(r"LAYER (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(str(error))
        with handle:
            for line in handle:
                text = line.strip()
                if section is None:
                    found = re.match(r"^(COMPONENTS|PINS|NETS) \d+ ;", text)
                    if found:
                        section = found.group(1)
                    elif text.startswith("DIEAREA"):
                        self.die = [int(value) / 1000 for value in re.findall(r"-?\d+", text)]
                    continue
                if text == f"END {section}":
                    section = None
                    continue
                lines.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(lines)
                lines = []
                if section == "COMPONENTS":
                    found = place.match(statement)
                    if not found:
                        raise CheckError(f"{path}: unplaced or unread component: {statement[:80]}")
                    self.cells[found.group(1)] = (found.group(2), int(found.group(3)) / 1000,
                                                  int(found.group(4)) / 1000)
                elif section == "PINS":
                    found = port.match(statement)
                    where = port_place.search(statement)
                    if not found or not where:
                        raise CheckError(f"{path}: unread pin: {statement[:80]}")
                    self.ports[found.group(1)] = (found.group(3), int(where.group(2)) / 1000,
                                                  int(where.group(3)) / 1000)
                    self.port_layers[found.group(1)] = where.group(1)
                elif section == "NETS":
                    head, _, route = statement.partition("+ ROUTED")
                    found = re.match(r"^- (\S+)", head)
                    if not found:
                        raise CheckError(f"{path}: unread net: {statement[:80]}")
                    net = found.group(1)
                    pins = re.findall(r"\( (\S+) (\S+) \)", head.partition(" + ")[0])
                    self.net_pins[net] = pins
                    self.routes[net] = route
                    for cell, pin in pins:
                        if cell != "PIN":
                            self.cell_nets[cell][pin] = net
        if self.die is None or not self.cells or not self.net_pins:
            raise CheckError(f"{path}: no die, cells or nets read")
        self.port_nets = {}
        for net, pins in self.net_pins.items():
            for cell, pin in pins:
                if cell == "PIN":
                    self.port_nets[pin] = net

    def master(self, cell):
        return self.cells[cell][0]

    def direction(self, cell, pin):
        if cell == "PIN":
            return "OUTPUT" if self.ports[pin][0] == "INPUT" else "INPUT"
        try:
            return self.directions[self.master(cell)][pin]
        except KeyError:
            raise CheckError(f"{self.path}: {self.master(cell)} has no pin {pin}")

    def driver(self, net):
        drivers = [(cell, pin) for cell, pin in self.net_pins[net]
                   if self.direction(cell, pin) == "OUTPUT"]
        if len(drivers) != 1:
            raise CheckError(f"{self.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.net_pins[net]
                if self.direction(cell, pin) != "OUTPUT"]

    def outputs(self, cell):
        return [net for pin, net in self.cell_nets[cell].items()
                if self.direction(cell, pin) == "OUTPUT"]

    def kind(self, cell):
        master = self.master(cell)
        if master in PARTITIONS:
            return "partition"
        if FLOP.match(master) or LATCH.match(master):
            return "flop"
        if SRAM.match(master):
            return "sram"
        if CLOCK_GATE.match(master):
            return "clock gate"
        return "logic"

    def wire(self, net):
        """Routed length by layer (um), vias left out."""
        lengths = collections.Counter()
        route = re.sub(r"RECT \( [-\d ]+ \)", "", self.routes.get(net, ""))
        for piece in route.split(" NEW "):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000
                last = point
        return lengths


def port_field(name):
    """win_data_in[12] -> (win_data, in, 12)"""
    base, index = PORT_BIT.match(name).groups()
    found = re.match(r"^(.*)_(in|out)$", base)
    if not found:
        return base, "", None if index is None else int(index)
    return found.group(1), found.group(2), None if index is None else int(index)


# ================================================================
# Register depth
# ================================================================

def forward(layout, starts, stop_at_partitions=True):
    """Nets reached from (net, depth) pairs; returns ports and partition pins hit."""
    seen = set()
    stack = list(starts)
    ports = collections.defaultdict(set)
    partition_pins = collections.defaultdict(set)
    while stack:
        net, depth = stack.pop()
        if (net, depth) in seen or depth > DEPTH_CAP:
            continue
        seen.add((net, depth))
        for cell, pin in layout.loads(net):
            if cell == "PIN":
                ports[pin].add(depth)
                continue
            kind = layout.kind(cell)
            if kind == "flop":
                if pin == "D":
                    stack.extend((out, depth + 1) for out in layout.outputs(cell))
            elif kind == "sram":
                if pin != "clk":
                    stack.extend((out, depth + 1) for out in layout.outputs(cell))
            elif kind == "logic":
                stack.extend((out, depth) for out in layout.outputs(cell))
            elif kind == "partition":
                partition_pins[(cell, pin)].add(depth)
    return ports, partition_pins


class DepthMap:
    """Register depth from a partition's input pin to its output pins."""

    def __init__(self, layout):
        self.layout = layout
        self.cache = {}

    def __call__(self, pin):
        if pin not in self.cache:
            net = self.layout.port_nets.get(pin)
            if net is None:
                raise CheckError(f"{self.layout.name} has no port {pin}")
            ports, _ = forward(self.layout, [(net, 0)])
            self.cache[pin] = ports
        return self.cache[pin]

    def capture(self, pin):
        """Registers reached from an input pin before any output: 1 if a register takes it."""
        net = self.layout.port_nets[pin]
        for cell, load_pin in self.layout.loads(net):
            if cell != "PIN" and self.layout.kind(cell) == "flop" and load_pin == "D":
                return 1
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, load_pin in self.layout.loads(net):
                if cell == "PIN":
                    continue
                kind = self.layout.kind(cell)
                if kind == "flop" and load_pin == "D":
                    return 1
                if kind == "logic":
                    stack.extend(self.layout.outputs(cell))
        return 0


# ================================================================
# Lane feedthroughs
# ================================================================

def feedthrough(layout, output):
    """Cells, source port and wire of the path into one output port bit."""
    net = layout.port_nets[output]
    cone = set()
    sources = set()
    registers = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cell, pin = layout.driver(net)
        if cell == "PIN":
            sources.add(pin)
            continue
        kind = layout.kind(cell)
        if kind != "logic":
            registers.add(cell)
            continue
        cone.add(cell)
        for in_pin, in_net in layout.cell_nets[cell].items():
            if layout.direction(cell, in_pin) == "INPUT":
                stack.append(in_net)

    # Cells of the cone that the source port reaches
    path = []
    nets = []
    if len(sources) == 1:
        source = next(iter(sources))
        frontier = collections.deque([layout.port_nets[source]])
        while frontier:
            net = frontier.popleft()
            if net in nets:
                continue
            nets.append(net)
            for cell, pin in layout.loads(net):
                if cell in cone and cell not in path:
                    path.append(cell)
                    frontier.extend(layout.outputs(cell))
        nets = [net for net in nets if net in seen]
    return sources, registers, path, nets


# ================================================================
# Report
# ================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def line(self, ok, scope, text):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {scope}: {text}")


def span(text, title):
    """'2' or '0 to 3' as (low, high)"""
    found = re.fullmatch(r"(\d+)(?: to (\d+))?", text)
    if not found:
        raise CheckError(f"table '{title}': '{text}' is not a count or a range")
    low = int(found.group(1))
    return low, int(found.group(2) or low)


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    return f"{values[0]}" if values[0] == values[-1] else f"{values[0]} to {values[-1]}"


# ================================================================
# Lane feedthroughs against the plan
# ================================================================

FEED_TITLE = "Feedthroughs of one lane"
FEED_COLUMNS = ["Bus", "Ports", "Bits", "Pin layer", "Run layers", "Share (%)",
                "Port buffers", "Repeaters", "Logic", "Run (um)"]


def check_lane(lane, rows, report):
    fields = {}
    for row in rows:
        for field in row["Ports"].split():
            fields[field] = row["Bus"]

    bits = collections.defaultdict(list)
    for port, (direction, _, _) in lane.ports.items():
        field, side, _ = port_field(port)
        if direction == "OUTPUT" and side == "out" and field in fields:
            bits[fields[field]].append(port)

    for row in rows:
        bus = row["Bus"]
        scope = f"lane {bus}"
        low, high = span(row["Repeaters"], FEED_TITLE)
        layers = row["Run layers"].replace(",", " ").split()
        counts = collections.Counter()
        wire = collections.Counter()
        faults = []
        runs = []
        pin_layers = collections.Counter()
        for port in sorted(bits[bus]):
            sources, registers, path, nets = feedthrough(lane, port)
            if not sources:
                # the lane's own LLRs leave on the same port field
                continue
            field = port_field(port)[0]
            source = next(iter(sources))
            if len(sources) != 1 or port_field(source)[:2] != (field, "in"):
                faults.append(f"{port} comes from {sorted(sources)}")
                continue
            if registers and int(row["Logic"]) == 0:
                faults.append(f"{port} merges registers {sorted(registers)[:2]}")
            masters = [lane.master(cell) for cell in path]
            ends = [index for index in (0, len(path) - 1)
                    if path and REPEATER.match(masters[index])]
            ends = sorted(set(ends))
            repeaters = [master for index, master in enumerate(masters)
                         if index not in ends and REPEATER.match(master)]
            logic = [master for master in masters if not REPEATER.match(master)]
            if sum(1 for master in masters if INVERTER.match(master)) % 2:
                faults.append(f"{port} is inverted")
            counts["bits"] += 1
            counts[("ends", len(ends))] += 1
            counts[("repeaters", len(repeaters))] += 1
            counts[("logic", len(logic))] += 1
            for net in nets:
                wire.update(lane.wire(net))
            points = [lane.ports[source][1:]] + [lane.cells[cell][1:] for cell in path] \
                + [lane.ports[port][1:]]
            runs.append(max(abs(a[0] - b[0]) + abs(a[1] - b[1])
                            for a, b in zip(points, points[1:])))
            pin_layers[lane.port_layers[source]] += 1
            pin_layers[lane.port_layers[port]] += 1

        for fault in faults[:5]:
            report.line(False, scope, fault)
        if len(faults) > 5:
            report.line(False, scope, f"{len(faults) - 5} more bits fail as above")

        planned = number(row, "Bits", FEED_TITLE)
        report.line(counts["bits"] == planned, scope,
                    f"{counts['bits']} feedthrough bits (plan {planned})")
        if not counts["bits"]:
            continue

        seen = sorted(pin_layers)
        report.line(seen == [row["Pin layer"]], scope,
                    f"pins on {', '.join(seen)} (plan {row['Pin layer']})")

        total = sum(wire.values())
        share = 100.0 * sum(wire[layer] for layer in layers) / total
        minimum = number(row, "Share (%)", FEED_TITLE)
        detail = ", ".join(f"{layer} {100 * length / total:.0f}%"
                           for layer, length in sorted(wire.items()))
        report.line(share >= minimum, scope,
                    f"{share:.0f}% of {total:.0f} um on {' and '.join(layers)} "
                    f"(plan at least {minimum}%); {detail}")

        found = [key[1] for key in counts if isinstance(key, tuple) and key[0] == "ends"]
        planned = number(row, "Port buffers", FEED_TITLE)
        report.line(found == [planned], scope,
                    f"port buffers per bit {spread(found)} (plan {planned})")

        found = [key[1] for key in counts if isinstance(key, tuple) and key[0] == "repeaters"]
        histogram = ", ".join(f"{counts[('repeaters', n)]} with {n}" for n in sorted(found))
        report.line(all(low <= n <= high for n in found), scope,
                    f"repeaters per bit {spread(found)} (plan {row['Repeaters']}); {histogram}")

        found = [key[1] for key in counts if isinstance(key, tuple) and key[0] == "logic"]
        planned = number(row, "Logic", FEED_TITLE)
        report.line(found == [planned], scope,
                    f"logic cells per bit {spread(found)} (plan {planned})")

        limit = number(row, "Run (um)", FEED_TITLE)
        report.line(max(runs) <= limit, scope,
                    f"longest run between drivers {max(runs):.1f} um (plan at most {limit} um)")


# ================================================================
# Slice floorplan and channel wiring
# ================================================================

class Floorplan:
    """Partitions west to east and the channels after each of them."""

    def __init__(self, top, sizes):
        self.columns = sorted((x, cell, master) for cell, (master, x, _) in top.cells.items()
                              if master in PARTITIONS)
        names = [master for _, _, master in self.columns]
        if names != [WINDOW] + [LANE] * 4:
            raise CheckError(f"slice partitions west to east are {names}")
        self.instances = [cell for _, cell, _ in self.columns]
        edges = [(x, x + sizes[master][0]) for x, _, master in self.columns]
        self.channels = []
        for index, (_, right) in enumerate(edges):
            east = edges[index + 1][0] if index + 1 < len(edges) else top.die[2]
            self.channels.append((right, east))

    def channel(self, x):
        for index, (west, east) in enumerate(self.channels):
            if west <= x < east:
                return index
        return None


def trace_back(layout, net):
    """Driver of a net behind buffers and inverters, with the cells passed."""
    cells = []
    while True:
        cell, pin = layout.driver(net)
        if cell == "PIN" or layout.kind(cell) != "logic" \
                or not REPEATER.match(layout.master(cell)):
            return cell, pin, cells
        cells.append(cell)
        net = next(net for in_pin, net in layout.cell_nets[cell].items()
                   if layout.direction(cell, in_pin) == "INPUT")


def trace_forward(layout, net):
    """Loads reached from a net through buffers and inverters, with the cells passed."""
    ends = []
    cells = []
    stack = [net]
    while stack:
        net = stack.pop()
        for cell, pin in layout.loads(net):
            if cell != "PIN" and layout.kind(cell) == "logic" and REPEATER.match(layout.master(cell)):
                cells.append(cell)
                stack.extend(layout.outputs(cell))
            else:
                ends.append((cell, pin))
    return ends, cells


def trace_paths(layout, net):
    """Loads reached from a net through buffers and inverters, each with the cells on its own path."""
    ends = []
    stack = [(net, [])]
    while stack:
        net, path = stack.pop()
        for cell, pin in layout.loads(net):
            if cell != "PIN" and layout.kind(cell) == "logic" and REPEATER.match(layout.master(cell)):
                stack.extend((output, path + [cell]) for output in layout.outputs(cell))
            else:
                ends.append((cell, pin, path))
    return ends


def trace_cone(layout, net):
    """Partition pins and registers behind a net through logic, with the cells passed."""
    sources = set()
    cells = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        cell, pin = layout.driver(net)
        if cell == "PIN" or layout.kind(cell) != "logic":
            sources.add((cell, pin))
            continue
        cells.append(cell)
        stack.extend(net for in_pin, net in layout.cell_nets[cell].items()
                     if layout.direction(cell, in_pin) == "INPUT")
    return sources, cells


def partition_wire(layout, nets):
    """Routed length by layer of the nets that touch a partition pin."""
    lengths = collections.Counter()
    for net in set(nets):
        if any(cell != "PIN" and layout.master(cell) in PARTITIONS
               for cell, _ in layout.net_pins[net]):
            lengths.update(layout.wire(net))
    return lengths


STATION_TITLE = "Bits registered per station"
RISER_TITLE = "Channel wiring"
RISER_COLUMNS = ["Bus", "Layer", "Cells"]


def check_stations(top, plan, lane_rows, station_rows, riser_rows, report):
    fields = {}
    for row in lane_rows:
        for field in row["Ports"].split():
            fields[field] = row["Bus"]
    columns = [column for column in station_rows[0] if column not in ("Station", "Total")]
    for bus in [row["Bus"] for row in lane_rows] + ["Link"]:
        if bus not in columns:
            raise CheckError(f"table '{STATION_TITLE}' has no column {bus}")
    bottom = min(top.cells[cell][2] for cell in plan.instances)

    found = collections.defaultdict(collections.Counter)
    wire = collections.defaultdict(collections.Counter)
    cells = collections.defaultdict(list)
    south = collections.Counter()
    stations = set()
    faults = []
    for cell, (master, x, y) in sorted(top.cells.items()):
        if top.kind(cell) != "flop" or "D" not in top.cell_nets[cell]:
            continue
        sources, before = trace_cone(top, top.cell_nets[cell]["D"])
        pins = [(source, pin) for source, pin in sources
                if source != "PIN" and top.master(source) in PARTITIONS
                and port_field(pin)[0] in fields]
        if not pins:
            continue
        if len(pins) > 1:
            faults.append(f"{cell} merges {len(pins)} partition pins")
            continue
        source, pin = pins[0]
        field = port_field(pin)[0]
        bus = fields[field]
        column = plan.instances.index(source)
        westward = field == "rb"
        channel = column - 1 if westward else column
        west, east = plan.channels[channel]
        if y < bottom:
            south[f"c{channel}"] += 1
        elif not west <= x < east:
            faults.append(f"{cell} registers {source}/{pin} at x {x:.1f}, outside c{channel}")
            continue
        if channel < len(plan.channels) - 1:
            stations.add(cell)
        found[f"c{channel}"][bus] += 1

        # Cells are counted on the paths to the next partition's pins
        # alone, since a station register can also end a scan chain,
        # whose wire to the scan_out port has repeaters of its own.
        outputs = top.outputs(cell)
        ends, after = trace_forward(top, outputs[0]) if outputs else ([], [])
        target = column - 1 if westward else column + 1
        if 0 <= target < len(plan.instances):
            wanted = plan.instances[target]
            paths = [path for end, end_pin, path in trace_paths(top, outputs[0])
                     if end == wanted and port_field(end_pin)[0] == field]
            if not paths:
                faults.append(f"{cell} does not reach {wanted} {field}")
            else:
                after = max(paths, key=len)
        cells[bus].append(len(before) + len(after))
        nets = [top.cell_nets[cell]["D"]] + outputs
        for passed in before + after:
            nets.extend(top.cell_nets[passed].values())
        wire[bus].update(partition_wire(top, nets))

    # Link stations, from the window back to the east strip
    def drivers(instance):
        found_cells = set()
        for pin, net in top.cell_nets[instance].items():
            if port_field(pin)[0] in ("dl_data", "dl_valid"):
                source, _, _ = trace_back(top, net)
                if source != "PIN" and top.kind(source) == "flop":
                    found_cells.add(source)
        return found_cells

    stage = drivers(plan.instances[0])
    for channel in range(4):
        if channel:
            feeding = set()
            for cell in stage:
                source, _, _ = trace_back(top, top.cell_nets[cell]["D"])
                if source != "PIN" and top.kind(source) == "flop":
                    feeding.add(source)
            stage = drivers(plan.instances[channel]) | feeding
        found[f"c{channel}"]["Link"] = len(stage)
        stations |= stage
        if not stage:
            faults.append(f"no link station feeds {plan.instances[channel]}")
    dispatch = drivers(plan.instances[-1])
    if dispatch & stage or not dispatch:
        faults.append("the east strip's dispatch registers do not feed the last link station")

    for fault in faults[:8]:
        report.line(False, "stations", fault)
    if len(faults) > 8:
        report.line(False, "stations", f"{len(faults) - 8} more station faults as above")

    for row in station_rows:
        station = row["Station"]
        for column in columns:
            planned = number(row, column, STATION_TITLE)
            built = found[station][column]
            report.line(built == planned, f"station {station} {column}",
                        f"{built} registers (plan {planned})")
        planned = number(row, "Total", STATION_TITLE)
        built = sum(found[station].values())
        note = f", {south[station]} of them in the south channel" if south[station] else ""
        report.line(built == planned, f"station {station} Total",
                    f"{built} registers (plan {planned}){note}")

    for row in riser_rows:
        bus = row["Bus"]
        scope = f"channel {bus}"
        if not cells[bus] or not wire[bus]:
            report.line(False, scope, "no station register or riser of this bus found")
            continue
        total = sum(wire[bus].values())
        layer = max(wire[bus], key=wire[bus].get)
        detail = ", ".join(f"{name} {100 * length / total:.0f}%"
                           for name, length in sorted(wire[bus].items()))
        report.line(layer == row["Layer"], scope,
                    f"most riser wire on {layer} (plan {row['Layer']}); {detail}")
        low, high = span(row["Cells"], RISER_TITLE)
        report.line(low <= min(cells[bus]) and max(cells[bus]) <= high, scope,
                    f"cells between the register and the partition pins {spread(cells[bus])} "
                    f"(plan {row['Cells']})")
    return stations


# ================================================================
# Register stages along each path
# ================================================================

CYCLE_TITLE = "Register stages along each path"
CYCLE_COLUMNS = ["Path", "Window", "Stations", "Lane", "East strip", "Edges"]
SEGMENTS = ("Window", "Stations", "Lane", "East strip")


def walk(top, maps, stations, starts, allowed, through_east):
    """Register counts by segment from the start nets to slice ports and window captures."""
    ends = collections.defaultdict(set)
    seen = set()
    stack = [(net, counts, "") for net, counts in starts]
    while stack:
        state = stack.pop()
        if state in seen:
            continue
        seen.add(state)
        net, counts, label = state
        if sum(counts) > DEPTH_CAP:
            continue
        for cell, pin in top.loads(net):
            if cell == "PIN":
                ends[(pin, label)].add(counts)
                continue
            kind = top.kind(cell)
            if kind == "flop" and pin == "D":
                if cell not in stations and not through_east:
                    continue
                step = (0, 1, 0, 0) if cell in stations else (0, 0, 0, 1)
                after = tuple(a + b for a, b in zip(counts, step))
                stack.extend((out, after, label) for out in top.outputs(cell))
            elif kind == "logic":
                stack.extend((out, counts, label) for out in top.outputs(cell))
            elif kind == "partition":
                master = top.master(cell)
                field = port_field(pin)[0]
                inputs, outputs, capture = allowed[master]
                if field not in inputs:
                    continue
                segment = 0 if master == WINDOW else 2
                if field in capture:
                    after = list(counts)
                    after[segment] += maps[master].capture(pin)
                    ends[(f"{cell}/{pin}", label)].add(tuple(after))
                    continue
                for out_pin, depths in maps[master](pin).items():
                    if port_field(out_pin)[0] not in outputs:
                        continue
                    out_net = top.cell_nets[cell].get(out_pin)
                    if out_net is None:
                        continue
                    for depth in depths:
                        after = list(counts)
                        after[segment] += depth
                        tag = label or (cell if master == LANE and depth else "")
                        stack.append((out_net, tuple(after), tag))
    return ends


def check_cycles(top, plan, maps, stations, rows, report):
    lanes = plan.instances[1:]
    paths = {}
    for index, lane in enumerate(lanes):
        starts = [(top.port_nets[f"sym_data[{32 * index + bit}]"], (0, 0, 0, 0))
                  for bit in range(32)]
        paths[f"Soft symbol, lane {index}"] = (
            starts, {WINDOW: ({"sym_data"}, {"soft"}, set()), LANE: ({"soft", "llr"}, {"soft", "llr"}, set())},
            lane, lambda end, index=index: re.fullmatch(r"llr_data\[(\d+)\]", end)
            and int(end[9:-1]) // 48 == index, True)
    paths["Sample flags"] = (
        [(top.port_nets["sym_valid"], (0, 0, 0, 0))],
        {WINDOW: ({"sym_valid"}, {"win_valid"}, set()), LANE: ({"win_valid"}, {"win_valid"}, set())},
        "", lambda end: end == "llr_valid", True)

    dispatch = []
    for pin, net in top.cell_nets[lanes[-1]].items():
        if port_field(pin)[0] in ("dl_data", "dl_valid"):
            source, _, _ = trace_back(top, net)
            if source != "PIN" and top.kind(source) == "flop":
                dispatch.extend((out, (0, 0, 0, 1)) for out in top.outputs(source))
    for index, lane in enumerate(lanes):
        paths[f"Readback, lane {index}"] = (
            dispatch, {WINDOW: ({"rb"}, set(), {"rb"}), LANE: ({"dl_data", "dl_valid", "rb"}, {"rb"}, set())},
            lane, lambda end: end.startswith(f"{plan.instances[0]}/rb"), False)

    walks = {}
    listed = set()
    for row in rows:
        name = row["Path"]
        listed.add(name)
        if name not in paths:
            report.line(False, f"cycles {name}", "the check has no such path")
            continue
        starts, allowed, label, wanted, through_east = paths[name]
        if not starts:
            report.line(False, f"cycles {name}", "no start found")
            continue
        key = id(starts)
        if key not in walks:
            walks[key] = walk(top, maps, stations, starts, allowed, through_east)

        # Each end bit counts its shortest register path; longer ones loop
        # through control state.
        counts = set()
        for (end, end_label), found in walks[key].items():
            if end_label == label and wanted(end):
                counts.add(min(found, key=lambda counts: (sum(counts), counts)))
        planned = tuple(number(row, column, CYCLE_TITLE) for column in SEGMENTS)
        edges = number(row, "Edges", CYCLE_TITLE)
        text = "; ".join(", ".join(f"{column} {value}" for column, value in zip(SEGMENTS, found))
                         for found in sorted(counts)) or "no path found"
        ok = counts == {planned} and sum(planned) - 1 == edges
        report.line(ok, f"cycles {name}",
                    f"{text}, {sum(next(iter(counts))) - 1 if len(counts) == 1 else '?'} edges "
                    f"(plan {', '.join(f'{c} {v}' for c, v in zip(SEGMENTS, planned))}, {edges} edges)")
    for name in sorted(set(paths) - listed):
        report.line(False, f"cycles {name}", "path missing from the plan")


# ================================================================
# Main
# ================================================================

def check_netlist(layout, path, report):
    """The level's Verilog holds exactly the DEF's instances."""
    instance = re.compile(r"^\s*(?!module\b)[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(")
    names = set()
    try:
        with open(path) as handle:
            for line in handle:
                found = instance.match(line)
                if found:
                    names.add(found.group(1).lstrip("\\"))
    except OSError as error:
        raise CheckError(str(error))
    cells = {name.replace("\\", "") for name in layout.cells}
    report.line(names == cells, f"netlist {layout.name}",
                f"{len(names)} instances in {os.path.basename(path)}, {len(cells)} in the DEF, "
                f"{len(names ^ cells)} differ")


def main():
    parser = argparse.ArgumentParser(description="Routed buses against the bus plan")
    parser.add_argument("--build", default="build")
    parser.add_argument("--plan", default="doc/bus_plan.rst")
    arguments = parser.parse_args()
    report = Report()
    try:
        tables = read_plan(arguments.plan)
        lane_rows = plan_table(tables, FEED_TITLE, FEED_COLUMNS)
        riser_rows = plan_table(tables, RISER_TITLE, RISER_COLUMNS)
        station_rows = plan_table(tables, STATION_TITLE, ["Station", "Total"])
        cycle_rows = plan_table(tables, CYCLE_TITLE, CYCLE_COLUMNS)

        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the cells' LEF cannot be read")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(kit, name) for name in (
            "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram7_128x64.lef")]
        lefs += [os.path.join(arguments.build, level, "views", f"{level}.lef") for level in PARTITIONS]
        directions, sizes = read_lef(lefs)

        layouts = {}
        for level in (LANE, WINDOW, SLICE):
            final = os.path.join(arguments.build, level, "final", level)
            layouts[level] = Layout(level, final + ".def", directions)
            check_netlist(layouts[level], final + ".v", report)

        check_lane(layouts[LANE], lane_rows, report)
        plan = Floorplan(layouts[SLICE], sizes)
        stations = check_stations(layouts[SLICE], plan, lane_rows, station_rows, riser_rows, report)
        maps = {level: DepthMap(layouts[level]) for level in PARTITIONS}
        check_cycles(layouts[SLICE], plan, maps, stations, cycle_rows, report)
    except (CheckError, OSError, KeyError, ValueError, StopIteration) as error:
        report.line(False, "bus check", f"cannot complete: {error!r}")

    print("BUS PLAN PASS" if report.failed == 0 else "BUS PLAN FAIL")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
