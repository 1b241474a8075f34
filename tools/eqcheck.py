# ----------------------------------------------------------------
# eqcheck.py
# Equivalence of a placed netlist with the RTL
# ----------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"eqcheck: {message}")
    sys.exit(1)


# ================================================================
# Arguments
# ================================================================

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--registers")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--wall", type=int, default=900)
parser.add_argument("--memory", type=int, default=16)
parser.add_argument("--blackbox", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--drop", action="append", default=[])
parser.add_argument("--plant", action="store_true")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

level = args.level

# ================================================================
# Libraries
# ================================================================

# As in synthesis and layout: SS corner, LVT and SLVT, then the SRAM.
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libs = []
for vt in ("LVT", "SLVT"):
    libs += [
        f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
        f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
        f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
        f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    ]
libs.append("fakeram7_128x64.lib")
libs = [os.path.realpath(os.path.join(lib_dir, lib)) for lib in libs]
for lib in libs:
    if not os.path.isfile(lib):
        fail(f"missing library {lib}")

# ================================================================
# Clocks and inputs
# ================================================================

with open(args.design) as handle:
    design = json.load(handle)
if design["top"] != level:
    fail(f"{args.design} describes {design['top']}, not {level}")
clocks = [clock["port"] for clock in design["clocks"]]
if not clocks:
    fail(f"{args.design} lists no clock")

holds = {}
for hold in args.hold:
    name, value = hold.split("=")
    holds[name] = int(value)

for path in [args.netlist, args.design] + args.files:
    if not os.path.isfile(path):
        fail(f"missing {path}")
if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
    fail(f"missing {args.stages}/hints.lec")

# The checker refuses a path through a symbolic link and inputs in
# its own folder, so it runs in the real folder with inputs in in/.
out = os.path.realpath(args.out)
inputs = os.path.join(out, "in")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
for stale in ("report.json", "eqcheck.log", "eqcheck.out", "summary.txt"):
    if os.path.exists(os.path.join(out, stale)):
        os.remove(os.path.join(out, stale))

# ================================================================
# Reference
# ================================================================

ref = os.path.join(inputs, "ref.v")
command = ["gatesyn", "ref", "--top", level, "--threads", str(args.threads)]
for lib in libs:
    command += ["--lib", lib]
for box in args.blackbox:
    command += ["--blackbox", box]
for port in args.drop:
    command += ["--remove-port", port]
command += ["--findings", os.path.join(inputs, "findings.txt"), "-o", ref]
command += args.files
with open(os.path.join(out, "ref.log"), "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(ref) or not os.path.isfile(ref + ".boxes"):
    fail(f"reference of {level} not written (exit {status}), see {out}/ref.log")

# Findings other than names in use
naming = {"wire", "memory", "module", "file", "box"}
with open(os.path.join(inputs, "findings.txt")) as handle:
    findings = [line.split(None, 1) for line in handle if line.strip() and not line.startswith("/*")]
notes = [" ".join(finding).strip() for finding in findings if finding[0] not in naming]
for note in notes:
    print(f"eqcheck: reference finding: {note}")
if any(finding[0] == "stop" for finding in findings):
    fail("the reference was stopped")

# ================================================================
# Netlist copy
# ================================================================

with open(args.netlist) as handle:
    netlist = handle.read()
digest = hashlib.sha256(netlist.encode()).hexdigest()

header = re.search(r"^module\s+" + re.escape(level) + r"\s*\((.*?)\);", netlist, re.S | re.M)
if header is None:
    fail(f"no module {level} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]

# Outputs that the reference lacks become plain wires.
for port in args.drop:
    if ports.count(port) != 1:
        fail(f"port {port} is not in the header of {args.netlist}")
    ports.remove(port)
kept = header.group(0)[: header.start(1) - header.start(0)] + ",\n    ".join(ports) + ");"
netlist = netlist[: header.start()] + kept + netlist[header.end():]
for port in args.drop:
    pattern = r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;"
    netlist, count = re.subn(pattern, lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", netlist, flags=re.M)
    if count != 1:
        fail(f"output {port} is declared {count} times in {args.netlist}")

# Planted fault: the first XOR2 becomes an XNOR2.
planted = None
if args.plant:
    gate = re.search(r"^(\s*)XOR2(x\d+_ASAP7_75t_\w+)\s+(\S+)", netlist, re.M)
    if gate is None:
        fail(f"no XOR2 to plant a fault in {args.netlist}")
    planted = gate.group(3)
    netlist = netlist[: gate.start()] + f"{gate.group(1)}XNOR2{gate.group(2)} {planted}" + netlist[gate.end():]
    print(f"eqcheck: planted fault, {planted} is now an XNOR2")

with open(os.path.join(inputs, "net.v"), "w") as handle:
    handle.write(netlist)

# Instances without pins, the taps, are the only ones to be dropped.
pinless = len(re.findall(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;", netlist, re.M))

shutil.copytree(args.stages, os.path.join(inputs, "st"))

# ================================================================
# Job
# ================================================================


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{level}'",
    f"verilog_design2_top: '{level}'",
    f"liberty_files: {quoted(libs)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
    "hints: ['in/st']",
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    f"budget_rss_gb: {args.memory}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if holds:
    job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}")
with open(os.path.join(out, "job.yaml"), "w") as handle:
    handle.write("\n".join(job) + "\n")

# ================================================================
# Proof
# ================================================================

start = time.time()
with open(os.path.join(out, "eqcheck.out"), "w") as log:
    status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
wall = time.time() - start

with open(os.path.join(out, "eqcheck.out")) as handle:
    verdicts = [line.split("[eqcheck] ", 1)[-1].strip() for line in handle if "Verdict:" in line]
verdict_line = verdicts[-1] if verdicts else "no verdict"
print(f"eqcheck: {level}: {verdict_line}")
print(f"eqcheck: {level}: exit {status} after {wall:.0f} s")

report = {}
if os.path.isfile(os.path.join(out, "report.json")):
    with open(os.path.join(out, "report.json")) as handle:
        report = json.load(handle)
counted = report.get("counted", {})
stores = counted.get("stores", [None, None])
dropped = counted.get("instances_dropped", [None, None])
print(f"eqcheck: {level}: registers and latches, reference {stores[0]}, netlist {stores[1]}")
print(f"eqcheck: {level}: instances dropped, reference {dropped[0]}, netlist {dropped[1]} ({pinless} without pins)")

# Register record of synthesis
fates = {}
if args.registers and os.path.isfile(args.registers):
    with open(args.registers) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 6:
                continue
            fates.setdefault(fields[1], []).append(fields)
    print(f"eqcheck: {level}: register record, " + ", ".join(f"{len(bits)} {fate}" for fate, bits in sorted(fates.items())))
    for fate, bits in sorted(fates.items()):
        if fate == "kept":
            continue
        for bit in bits:
            print(f"eqcheck: {level}:   {fate} {bit[0]} {bit[5]}")

with open(os.path.join(out, "summary.txt"), "w") as handle:
    handle.write(f"level         {level}\n")
    handle.write(f"netlist       {args.netlist} {digest}\n")
    handle.write(f"planted       {planted or '-'}\n")
    handle.write(f"exit          {status}\n")
    handle.write(f"verdict       {report.get('verdict', '-')}\n")
    handle.write(f"wall_s        {wall:.0f}\n")
    handle.write(f"stores        {stores[0]} {stores[1]}\n")
    handle.write(f"dropped       {dropped[0]} {dropped[1]}\n")
    handle.write(f"claim         {report.get('claim', '-')}\n")

# ================================================================
# Verdict
# ================================================================

# A planted fault passes only as a difference found, never as a
# refusal, a crash or a time-out.
if args.plant:
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"{level}: the planted fault in {planted} was not found (exit {status})")
    differences = report.get("comparison", {}).get("differences", [])
    point = differences[0]["golden"] if differences else "-"
    print(f"eqcheck: {level}: planted fault found, first difference at {point}")
    sys.exit(0)

if status != 0 or report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
    fail(f"{level}: not proven (exit {status}), see {out}/eqcheck.out and {out}/eqcheck.log")
if dropped != [0, pinless]:
    fail(f"{level}: {dropped[1]} netlist instances dropped, {pinless} have no pins")
print(f"eqcheck: {level}: proven equal to the RTL")
