#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py
# Scan chain trace and shift result check of netlists
# ----------------------------------------------------------------

"""Usage:
  scan_chains.py prepare --level LEVEL --netlist FILE [--netlist FILE ...]
                 --out DIR [--seed N]
  scan_chains.py judge --out DIR --log FILE

prepare traces every chain of LEVEL from scan_in[k] to scan_out[k] and
writes the simulation inputs into DIR. judge reads the simulation log
and prints one line a chain and a closing count.
"""

import argparse
import json
import os
import random
import re
import sys

CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/verilog/stdcell")
PROJECT_MODELS = ["rtl/sim/fakeram7_128x64.sv", "rtl/sim/ICGx1_ASAP7_75t_L.sv"]
PACKAGE = "rtl/common/nlc_pkg.sv"
TESTBENCH = "tests/cases/scan_shift_tb.sv"

CHAIN_LIMIT = 1000
SHIFT_MARGIN = 128

# Chain count of each level, by its package constant
CHAIN_CONSTANT = {
    "nlc_lane":   "LANE_CHAINS",
    "nlc_window": "WINDOW_CHAINS",
    "nlc_slice":  "SLICE_CHAINS",
}

# Cell roles on a scan path
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
LOCKUP = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINV)")
KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# The first stage of a reset synchronizer samples rst_n and stays a
# plain flop.
SYNCHRONIZER_FIRST = re.compile(r"u_reset_sync\.first_stage")


class NetlistError(Exception):
    pass


# ================================================================
# Verilog reading
# ================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.S | re.X)

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text, path):
    out = []
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        value = found.group(kind)
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, found.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            # \abc and abc are the same name
            if PLAIN_NAME.match(value[1:]):
                value = value[1:]
                kind = "name"
        out.append((kind, value))
    return out


def constant_bits(text):
    found = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not found:
        return ["1'b1" if int(text) else "1'b0"]
    width = int(found.group(1) or 32)
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list("xxxx") if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list("xxx") if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + ("x" if bit in "xz?" else bit) for bit in bits]


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []             # in header order
        self.direction = {}         # port -> input/output/inout
        self.ranges = {}            # net or port -> (msb, lsb)
        self.instances = {}         # name -> (type, {pin: [bits]})
        self.assigns = []           # (lhs bit, rhs bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            context = " ".join(item[1] for item in self.items[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} near: {context}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.items[self.position]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found {value!r}")
        self.position += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def statement(self):
        start = self.position
        depth = 0
        while True:
            value = self.take()
            if value in "({[":
                depth += 1
            elif value in ")}]":
                depth -= 1
            elif value == ";" and depth == 0:
                return self.items[start:self.position - 1]


def expression(module, items, path):
    """Bits of a connection, most significant first."""
    parser = Parser(items, path)
    bits = []

    def one():
        value = parser.peek()
        if value == "{":
            parser.take("{")
            while True:
                one()
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take("}")
                return
        kind = parser.items[parser.position][0]
        if kind == "number":
            bits.extend(constant_bits(parser.take()))
            return
        name = parser.identifier()
        if parser.peek() == "[":
            parser.take("[")
            msb = int(parser.take())
            if parser.peek() == ":":
                parser.take(":")
                lsb = int(parser.take())
                parser.take("]")
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                parser.take("]")
                bits.append(f"{name}[{msb}]")
            return
        bits.extend(module.bits(name))

    if items:
        one()
        if parser.position != len(items):
            raise NetlistError(f"{path}: unparsed connection {' '.join(i[1] for i in items)}")
    return bits


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokens(text, path), path)
    modules = {}
    while parser.peek() is not None:
        word = parser.take()
        if word != "module":
            raise NetlistError(f"{path}: expected module, found {word!r}")
        module = Module(parser.identifier(), path)
        header = parser.statement()
        module.ports = [value for kind, value in header if kind in ("name", "escaped")]
        pending = []
        while True:
            word = parser.peek()
            if word == "endmodule":
                parser.take()
                break
            if word in ("input", "output", "inout", "wire"):
                parser.take()
                bounds = parser.range()
                names = [value for kind, value in parser.statement() if kind in ("name", "escaped")]
                for name in names:
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.direction[name] = word
                continue
            if word == "assign":
                parser.take()
                pending.append(("assign", parser.statement()))
                continue
            cell = parser.identifier()
            if parser.peek() == "#":
                raise NetlistError(f"{path}: parameters on an instance of {cell} are not read")
            name = parser.identifier()
            pending.append((cell, name, parser.statement()))
        for item in pending:
            if item[0] == "assign":
                body = item[1]
                split = [value for kind, value in body].index("=")
                left = expression(module, body[:split], path)
                right = expression(module, body[split + 1:], path)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
                continue
            cell, name, body = item
            pins = {}
            if not body or body[0][1] != "(":
                raise NetlistError(f"{path}: instance {name} has no pin list")
            inner = body[1:-1]
            index = 0
            while index < len(inner):
                if inner[index][1] == ",":
                    index += 1
                    continue
                if inner[index][1] != ".":
                    raise NetlistError(f"{path}: instance {name} connects by position")
                pin = inner[index + 1][1]
                if inner[index + 2][1] != "(":
                    raise NetlistError(f"{path}: instance {name} pin {pin} is not parenthesised")
                depth = 0
                end = index + 2
                while True:
                    if inner[end][1] == "(":
                        depth += 1
                    elif inner[end][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expression(module, inner[index + 3:end], path)
                index = end + 1
            if name in module.instances:
                raise NetlistError(f"{path}: instance {name} appears twice")
            module.instances[name] = (cell, pins)
        modules[module.name] = module
    return modules


def read_cell_ports(path):
    """Port directions of each module of a cell model file."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for found in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule",
                             text, re.S | re.M):
        name, header, body = found.groups()
        header = header or ""
        ports = {}
        # ANSI header
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*"
                                       r"(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", header):
            ports[declaration.group(3)] = declaration.group(1)
        for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
            names = re.sub(r"\[[^]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
            for port in re.findall(r"\w+", names):
                ports[port] = declaration.group(1)
        order = [port.strip() for port in re.sub(r"\b(input|output|inout|logic|wire|reg)\b|\[[^]]*\]",
                                                  " ", header).split(",")]
        order = [port.split()[-1] for port in order if port.split()]
        cells[name] = (order, ports)
    return cells


def package_constants(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name, expr in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        words = re.findall(r"[A-Za-z_]\w*", expr)
        if all(word in values for word in words) and re.fullmatch(r"[\w\s+*\-()]+", expr):
            values[name] = eval(expr, {"__builtins__": {}}, dict(values))
    return values


# ================================================================
# Trace
# ================================================================

class Segment:
    """A chain piece through one module, from a port bit."""

    def __init__(self):
        self.flops = []       # instance paths, first to last
        self.inversions = 0
        self.buffers = 0
        self.lockups = 0
        self.end = None       # output port bit where it leaves
        self.error = None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connections = {}
        self.segments = {}

    def role(self, cell):
        if cell in self.modules:
            return "module"
        base = KIT_SUFFIX.match(cell)
        base = base.group(1) if base else cell
        for pattern, role in ((SCAN_FLOP, "scan"), (PLAIN_FLOP, "plain"), (LOCKUP, "lockup"),
                              (BUFFER, "buffer"), (INVERTER, "inverter")):
            if pattern.match(base):
                return role
        return "other"

    def net_loads(self, module):
        """Loads of each net: (instance, pin) pairs, and assigns."""
        if module.name in self.connections:
            return self.connections[module.name]
        loads = {}
        for name, (cell, pins) in module.instances.items():
            role = self.role(cell)
            for pin, bits in pins.items():
                if role == "module":
                    sub = self.modules[cell]
                    if sub.direction.get(pin) != "input":
                        continue
                    names = sub.bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                           f"{cell} declares {len(names)}")
                    for bit, port_bit in zip(bits, names):
                        loads.setdefault(bit, []).append((name, port_bit))
                elif role in ("scan", "buffer", "inverter", "lockup"):
                    # Only the inputs that carry shifted data
                    if pin in ("SI", "A", "D") and len(bits) == 1:
                        loads.setdefault(bits[0], []).append((name, pin))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("=", left))
        self.connections[module.name] = loads
        return loads

    def output_net(self, module, instance, pin):
        bits = module.instances[instance][1].get(pin)
        return bits[0] if bits else None

    def follow(self, module, net):
        """Scan endpoints reached from a net through buffers, inverters
        and lockup latches: (kind, instance, pin, inversions, buffers,
        lockups, net)."""
        loads = self.net_loads(module)
        found = []
        seen = set()
        stack = [(net, 0, 0, 0)]
        while stack:
            current, inversions, buffers, lockups = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if module.direction.get(current.split("[")[0]) == "output" and current.startswith("scan_out"):
                found.append(("port", None, current, inversions, buffers, lockups, current))
            for instance, pin in loads.get(current, []):
                if instance == "=":
                    stack.append((pin, inversions, buffers, lockups))
                    continue
                cell = module.instances[instance][0]
                role = self.role(cell)
                if role == "module":
                    if pin.startswith("scan_in["):
                        found.append(("module", instance, pin, inversions, buffers, lockups, current))
                elif role == "scan" and pin == "SI":
                    found.append(("flop", instance, pin, inversions, buffers, lockups, current))
                elif role == "buffer" and pin == "A":
                    following = self.output_net(module, instance, "Y")
                    if following:
                        stack.append((following, inversions, buffers + 1, lockups))
                elif role == "inverter" and pin == "A":
                    following = self.output_net(module, instance, "Y")
                    if following:
                        stack.append((following, inversions + 1, buffers, lockups))
                elif role == "lockup" and pin == "D":
                    following = self.output_net(module, instance, "Q")
                    if following:
                        stack.append((following, inversions, buffers, lockups + 1))
        return found

    def segment(self, module_name, start):
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        module = self.modules[module_name]
        piece = Segment()
        self.segments[key] = piece
        owner = {}
        net = start
        while True:
            endpoints = self.follow(module, net)
            if not endpoints:
                piece.error = f"stops at net {net} after {len(piece.flops)} flops"
                return piece
            if len(endpoints) > 1:
                names = ", ".join(f"{kind} {instance or ''} {pin}".replace("  ", " ")
                                  for kind, instance, pin, *_ in endpoints[:4])
                piece.error = f"forks at net {net} after {len(piece.flops)} flops into {names}"
                return piece
            kind, instance, pin, inversions, buffers, lockups, _ = endpoints[0]
            piece.inversions += inversions
            piece.buffers += buffers
            piece.lockups += lockups
            if kind == "port":
                piece.end = pin
                return piece
            visit = instance if kind == "flop" else (instance, pin)
            if visit in owner:
                piece.error = f"loops back to {instance} after {len(piece.flops)} flops"
                return piece
            owner[visit] = True
            cell, pins = module.instances[instance]
            if kind == "flop":
                piece.flops.append(instance)
                if pins.get("QN"):
                    piece.inversions += 1
                    net = pins["QN"][0]
                elif pins.get("Q"):
                    net = pins["Q"][0]
                else:
                    piece.error = f"flop {instance} drives nothing"
                    return piece
            else:
                inner = self.segment(cell, pin)
                piece.flops.extend(f"{instance}/{flop}" for flop in inner.flops)
                piece.inversions += inner.inversions
                piece.buffers += inner.buffers
                piece.lockups += inner.lockups
                if inner.error:
                    piece.error = f"in {instance} ({cell}) from {pin}: {inner.error}"
                    return piece
                sub = self.modules[cell]
                port, index = inner.end.rstrip("]").split("[")
                position = sub.bits(port).index(inner.end)
                bits = pins.get(port)
                if not bits or position >= len(bits):
                    piece.error = f"{instance} pin {inner.end} is not connected"
                    return piece
                net = bits[position]
            if len(piece.flops) > 20 * CHAIN_LIMIT:
                piece.error = "runs on past every limit"
                return piece

    def sequential(self, module_name, prefix=""):
        """Scan flops and plain flops below a module, by path."""
        module = self.modules[module_name]
        scan, plain = [], []
        for name, (cell, _) in module.instances.items():
            role = self.role(cell)
            if role == "scan":
                scan.append(prefix + name)
            elif role == "plain":
                plain.append(prefix + name)
            elif role == "module":
                inner_scan, inner_plain = self.sequential(cell, f"{prefix}{name}/")
                scan += inner_scan
                plain += inner_plain
        return scan, plain


# ================================================================
# Prepare
# ================================================================

def prepare(arguments):
    print(f"scan trace of {arguments.level}")
    modules = {}
    for path in arguments.netlist:
        print(f"  read {path}")
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in {modules[name].path} and {path}")
            modules[name] = module
    if arguments.level not in modules:
        raise NetlistError(f"no module {arguments.level} in the netlists")
    top = modules[arguments.level]

    # Cell models
    model_files = sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                         if name.endswith(".v"))
    kit = {}
    for path in model_files:
        for name, ports in read_cell_ports(path).items():
            kit.setdefault(name, (path, ports))
    project = {}
    for path in PROJECT_MODELS:
        for name, ports in read_cell_ports(path).items():
            project[name] = (path, ports)
    print(f"  read {len(kit)} cell models in {CELL_MODELS} and {', '.join(PROJECT_MODELS)}")

    used = set()
    for module in modules.values():
        for cell, _ in module.instances.values():
            if cell not in modules:
                used.add(cell)
    wrappers = []
    kit_files = set()
    sim_models = set()
    for cell in sorted(used):
        if cell in project:
            sim_models.add(project[cell][0])
            continue
        base = KIT_SUFFIX.match(cell)
        if not base:
            raise NetlistError(f"no model for cell {cell}")
        model = f"{base.group(1)}_ASAP7_75t_R"
        if model not in kit:
            raise NetlistError(f"no model for cell {cell} ({model} not in {CELL_MODELS})")
        order, ports = kit[model][1]
        if order or cell == model:
            kit_files.add(kit[model][0])
        if cell == model:
            continue
        lines = [f"module {cell} ({', '.join(order)});" if order else f"module {cell};"]
        for port in order:
            lines.append(f"  {ports[port]} {port};")
        if order:
            lines.append(f"  {model} u_cell ({', '.join(f'.{port}({port})' for port in order)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))

    # Chains
    constants = package_constants(PACKAGE)
    expected = constants.get(CHAIN_CONSTANT.get(arguments.level, ""))
    chains = len(top.bits("scan_in")) if "scan_in" in top.ranges else 0
    outputs = len(top.bits("scan_out")) if "scan_out" in top.ranges else 0
    problems = []
    if expected is None:
        problems.append(f"no chain count for {arguments.level} in {PACKAGE}")
    elif chains != expected or outputs != expected:
        problems.append(f"{chains} scan_in and {outputs} scan_out bits, {PACKAGE} gives {expected}")

    tracer = Tracer(modules)
    owner = {}
    records = []
    for k in range(chains):
        piece = tracer.segment(top.name, f"scan_in[{k}]")
        error = piece.error
        if not error and piece.end != f"scan_out[{k}]":
            error = f"ends at {piece.end}, not scan_out[{k}]"
        if not error and len(piece.flops) > CHAIN_LIMIT:
            error = f"holds {len(piece.flops)} flops, over {CHAIN_LIMIT}"
        shared = [flop for flop in piece.flops if flop in owner]
        if shared and not error:
            error = f"shares {len(shared)} flops with chain {owner[shared[0]]}, such as {shared[0]}"
        for flop in piece.flops:
            owner.setdefault(flop, k)
        records.append({
            "chain": k,
            "flops": len(piece.flops),
            "inversions": piece.inversions,
            "buffers": piece.buffers,
            "lockups": piece.lockups,
            "first": piece.flops[0] if piece.flops else "",
            "last": piece.flops[-1] if piece.flops else "",
            "error": error,
        })

    scan, plain = tracer.sequential(top.name)
    untraced = sorted(set(scan) - set(owner))
    strays = sorted(set(owner) - set(scan))
    if untraced:
        problems.append(f"{len(untraced)} scan flops are in no chain, such as {untraced[0]}")
    if strays:
        problems.append(f"{len(strays)} traced flops are no scan flops, such as {strays[0]}")
    unexpected = [name for name in plain if not SYNCHRONIZER_FIRST.search(name)]
    if unexpected:
        problems.append(f"{len(unexpected)} plain flops outside a reset synchronizer, such as {unexpected[0]}")

    # Stimulus
    longest = max([record["flops"] for record in records] + [CHAIN_LIMIT])
    cycles = longest + SHIFT_MARGIN
    draw = random.Random(arguments.seed)
    patterns = ["".join(draw.choice("01") for _ in range(cycles)) for _ in range(chains)]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as handle:
        for n in range(cycles):
            # Most significant chain first, as $readmemb reads a word
            handle.write("".join(patterns[k][n] for k in reversed(range(chains))) + "\n")
    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write("// Kit cell names of the netlists, mapped onto the kit's models\n")
        handle.write("\n\n".join(wrappers) + "\n")
    with open(os.path.join(arguments.out, "sources.f"), "w") as handle:
        for path in sorted(kit_files):
            handle.write(f"-v {path}\n")
        for path in sorted(sim_models):
            handle.write(f"{os.path.abspath(path)}\n")
        handle.write(f"{os.path.abspath(os.path.join(arguments.out, 'cells.v'))}\n")
        for path in arguments.netlist:
            handle.write(f"{os.path.abspath(path)}\n")
        handle.write(f"{os.path.abspath(TESTBENCH)}\n")
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump({
            "level": arguments.level,
            "netlists": arguments.netlist,
            "chains": records,
            "scan_flops": len(scan),
            "traced_flops": len(owner),
            "plain_flops": plain,
            "problems": problems,
            "cycles": cycles,
            "seed": arguments.seed,
            "patterns": patterns,
        }, handle, indent=1)
    with open(os.path.join(arguments.out, "defines.f"), "w") as handle:
        handle.write(f"+define+SCAN_TOP={arguments.level}\n")
        handle.write(f"+define+SCAN_CHAINS={chains}\n")
        handle.write(f"+define+SCAN_CYCLES={cycles}\n")
        handle.write(f"+define+SCAN_STIMULUS=\\\"{os.path.abspath(os.path.join(arguments.out, 'stimulus.mem'))}\\\"\n")

    print(f"  {chains} chains, {len(owner)} of {len(scan)} scan flops traced, "
          f"{len(plain)} plain flops, {cycles} shift cycles, seed {arguments.seed}")
    for problem in problems:
        print(f"  trace: {problem}")
    for record in records:
        if record["error"]:
            print(f"  trace: chain {record['chain']} {record['error']}")
    return 0


# ================================================================
# Judge
# ================================================================

def delay_match(pattern, samples, delay, parity, limit=None):
    """Samples from the delay on that differ from the pattern."""
    wrong = 0
    for n in range(delay, len(samples)):
        bit = "1" if (pattern[n - delay] == "1") != parity else "0"
        if samples[n] != bit:
            wrong += 1
            if limit is not None and wrong > limit:
                break
    return wrong


def judge(arguments):
    with open(os.path.join(arguments.out, "trace.json")) as handle:
        trace = json.load(handle)
    level = trace["level"]
    chains = len(trace["chains"])
    cycles = trace["cycles"]

    print(f"scan judgement of {level}: read {arguments.log}")
    samples = [[None] * cycles for _ in range(chains)]
    ended = False
    unread = []
    with open(arguments.log) as handle:
        for line in handle:
            found = re.match(r"^SCAN (\d+) ([01xzXZ]+)\s*$", line)
            if found:
                n = int(found.group(1))
                word = found.group(2).lower()
                if n >= cycles or len(word) != chains:
                    unread.append(line.strip())
                    continue
                for k in range(chains):
                    samples[k][n] = word[chains - 1 - k]
                continue
            if re.match(rf"^SCAN END {cycles}\s*$", line):
                ended = True
            elif line.startswith("SCAN"):
                unread.append(line.strip())

    failures = 0
    if not ended:
        print(f"{level}: FAIL the simulation log {arguments.log} has no end line")
        failures += 1
    for line in unread[:5]:
        print(f"{level}: FAIL unread line in the simulation log: {line}")
    failures += len(unread)

    passed = 0
    for record in trace["chains"]:
        k = record["chain"]
        length = record["flops"]
        parity = record["inversions"] % 2 == 1
        column = samples[k]
        pattern = trace["patterns"][k]
        reasons = []
        if record["error"]:
            reasons.append(f"trace {record['error']}")
        if any(sample is None for sample in column):
            missing = sum(sample is None for sample in column)
            reasons.append(f"{missing} of {cycles} samples missing from the log")
        else:
            known = [n for n, sample in enumerate(column) if sample in "01"]
            if not known:
                reasons.append("scan_out never leaves X")
            else:
                if known[0] != length:
                    reasons.append(f"first known bit after {known[0]} shifts, traced {length}")
                unknown = sum(1 for sample in column[length:] if sample not in "01")
                wrong = delay_match(pattern, column, length, parity)
                if unknown:
                    reasons.append(f"{unknown} unknown bits after {length} shifts")
                if wrong - unknown:
                    reasons.append(f"{wrong - unknown} wrong bits of {cycles - length} after {length} shifts")
                if wrong:
                    # The delay and polarity that the output does follow
                    for delay in range(cycles - SHIFT_MARGIN // 2):
                        for flip in (parity, not parity):
                            if delay_match(pattern, column, delay, flip, limit=0) == 0:
                                reasons.append(f"output follows the input after {delay} shifts, "
                                               f"{'inverted' if flip else 'true'}")
                                break
                        else:
                            continue
                        break
        verdict = "FAIL" if reasons else "PASS"
        passed += not reasons
        failures += bool(reasons)
        detail = f" ({'; '.join(reasons)})" if reasons else ""
        print(f"{level} chain {k}: {length} flops, {record['inversions']} inversions, "
              f"{verdict}{detail}")

    for problem in trace["problems"]:
        print(f"{level}: FAIL {problem}")
    failures += len(trace["problems"])
    print(f"{level}: {chains} chains, {trace['traced_flops']} of {trace['scan_flops']} scan flops "
          f"traced, {len(trace['plain_flops'])} plain flops, {cycles} shifts")
    print(f"scan shift {level}: {passed} passed, {chains - passed} failed, "
          f"{failures} faults in all")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", required=True)
    step.add_argument("--netlist", action="append", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except (NetlistError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"scan_chains: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
