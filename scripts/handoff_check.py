# ----------------------------------------------------------------
# handoff_check.py
# Checks of the slice's hand-off GDS and netlists
# ----------------------------------------------------------------

import argparse
import re
import sys

PARTITIONS = {"nlc_lane": 4, "nlc_window": 1}
SRAM = "fakeram7_128x64"
SRAM_COUNT = 12
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def verdict(failures, what):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {what}")


# ================================================================
# GDS
# ================================================================

def die_size(path):
    with open(path) as handle:
        head = handle.read(4096)
    scale = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", head, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head, re.M)
    if not (scale and die):
        verdict([f"{path}: no units or die area"], "")
    x0, y0, x1, y1 = (int(value) / int(scale.group(1)) for value in die.groups())
    return x1 - x0, y1 - y0


# The slice's GDS holds each partition's cell as in the partition's
# own GDS, the SRAM cell empty and every other cell drawn.
def check_gds(args):
    import klayout.db as db

    failures = []
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["nlc_slice"]:
        failures.append(f"top cells {tops}, not nlc_slice alone")
        verdict(failures, "")
    top = layout.cell("nlc_slice")

    width, height = die_size(args.def_file)
    box = top.dbbox()
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        failures.append(f"slice {box.width():.3f} x {box.height():.3f} um, die "
                        f"{width} x {height} um")

    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    for partition, count in PARTITIONS.items():
        if placed.get(partition, 0) != count:
            failures.append(f"{placed.get(partition, 0)} placements of {partition}, not {count}")

    def shape_count(cell):
        return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())

    for path in args.partition:
        own = db.Layout()
        own.read(path)
        name = own.top_cell().name
        merged = layout.cell(name)
        if merged is None:
            failures.append(f"no cell {name} in the slice's GDS")
            continue
        expected = (shape_count(own.top_cell()), own.top_cell().child_instances())
        found = (shape_count(merged), merged.child_instances())
        if expected != found:
            failures.append(f"{name}: {found[0]} shapes and {found[1]} placements, "
                            f"{expected[0]} and {expected[1]} in {path}")

    sram = layout.cell(SRAM)
    if sram is None or not sram.is_empty():
        failures.append(f"{SRAM} missing or not empty")
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.name != SRAM]
    if empty:
        failures.append(f"{len(empty)} empty cells besides the SRAM, e.g. {empty[:3]}")

    print(f"{args.gds}: top nlc_slice {box.width():.3f} x {box.height():.3f} um, "
          f"{len(list(layout.each_cell()))} cells, placements {placed.get('nlc_lane', 0)} "
          f"nlc_lane and {placed.get('nlc_window', 0)} nlc_window")
    verdict(failures, "slice GDS holds the partitions' layouts and an empty SRAM cell")


# ================================================================
# Netlists
# ================================================================

def instances(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    names = [match.group(1) for match in INSTANCE.finditer(text)
             if match.group(1) not in ("module", "input", "output", "wire", "assign")]
    return modules, names


# The flat netlist holds one module with every leaf instance of the
# three levels.
def check_netlist(args):
    failures = []
    counts = {}
    for path in args.level:
        modules, names = instances(path)
        if len(modules) != 1:
            failures.append(f"{path}: modules {modules}")
            continue
        counts[modules[0]] = names
    if set(counts) != {"nlc_slice", *PARTITIONS}:
        failures.append(f"levels {sorted(counts)}")
        verdict(failures, "")
    top = counts["nlc_slice"]
    expected = len(top) - sum(top.count(name) for name in PARTITIONS)
    for partition, count in PARTITIONS.items():
        if top.count(partition) != count:
            failures.append(f"{top.count(partition)} instances of {partition} in nlc_slice")
        expected += count * len(counts[partition])

    modules, flat = instances(args.flat)
    if modules != ["nlc_slice"]:
        failures.append(f"flat netlist modules {modules}")
    if len(flat) != expected:
        failures.append(f"{len(flat)} instances in the flat netlist, {expected} expected")
    if any(name in PARTITIONS for name in flat):
        failures.append("partition left in the flat netlist")
    if flat.count(SRAM) != SRAM_COUNT:
        failures.append(f"{flat.count(SRAM)} SRAMs in the flat netlist, not {SRAM_COUNT}")

    print(f"{args.flat}: {len(flat)} instances, {expected} expected, {flat.count(SRAM)} SRAMs")
    verdict(failures, "flat netlist holds every leaf instance of the three levels")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--partition", action="append", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("flat")
    netlist.add_argument("--level", action="append", required=True)
    args = parser.parse_args()
    {"gds": check_gds, "netlist": check_netlist}[args.command](args)


if __name__ == "__main__":
    main()
