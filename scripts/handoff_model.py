# ----------------------------------------------------------------
# handoff_model.py
# Derated late and early Liberty views of the slice
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

TABLES = {
    "rise_constraint": "rise", "fall_constraint": "fall",
    "cell_rise": "rise", "cell_fall": "fall",
    "rise_transition": "rise", "fall_transition": "fall",
}


def fail(message):
    print(f"handoff_model: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return None if text == "none" else float(text)


# ================================================================
# Figures
# ================================================================

def read_figures(path):
    header = {}
    inputs = {}
    outputs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                header[fields[0]] = float(fields[1])
            elif fields and fields[0] == "input" and len(fields) == 5:
                inputs[(fields[1], fields[2])] = (number(fields[3]), number(fields[4]))
            elif fields and fields[0] == "output" and len(fields) == 8:
                load = fields[3] if fields[3] == "reference" else round(float(fields[3]), 2)
                outputs[(fields[1], fields[2], load)] = tuple(number(field) for field in fields[4:])
            else:
                fail(f"{path}: line not understood: {line.strip()}")
    for key in ("period", "setup_uncertainty", "hold_uncertainty", "reference_load"):
        if key not in header:
            fail(f"{path}: no {key}")
    if not inputs or not outputs:
        fail(f"{path}: no port figures")
    return header, inputs, outputs


# ================================================================
# Rewrite
# ================================================================

# Late or early arrival (0, 1) or slew (2, 3) of an output at a load:
# the reference figure, moved by the sweep's change from the
# reference load.
def output_value(outputs, pin, edge, load, reference_load, field):
    keys = [(pin, edge, "reference"), (pin, edge, load), (pin, edge, reference_load)]
    for key in keys:
        if key not in outputs:
            fail(f"no figures for output {pin} {edge} at {key[2]}")
    reference, swept, anchor = (outputs[key][field] for key in keys)
    if None in (reference, swept, anchor):
        return None
    return reference + swept - anchor


def rewrite(nominal, header, inputs, outputs, library, side, comment):
    """Lines of the nominal model with every arc's values replaced"""
    late = side == "late"
    reference_load = round(header["reference_load"], 2)
    period = header["period"]
    setup_uncertainty = header["setup_uncertainty"]
    hold_uncertainty = header["hold_uncertainty"]

    used_inputs = set()
    used_outputs = set()
    pin = None
    arc = None
    table = None
    index = None
    lines = []
    for line in nominal:
        if re.match(r"\s*library\s*\(", line):
            line = re.sub(r"\(\s*\S+?\s*\)", f"({library})", line, count=1)
        elif re.match(r"\s*comment\s*:", line):
            line = re.sub(r":.*", f': "{comment}";', line)
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            arc = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            arc = found.group(1)
        found = re.match(r"\s*(\w+)\s*\(\s*[\w]+\s*\)\s*\{", line)
        if found and found.group(1) in TABLES:
            table = found.group(1)
            index = None
        found = re.match(r'\s*index_1\s*\(\s*"([^"]*)"\s*\)', line)
        if found and table:
            index = [round(float(value), 2) for value in found.group(1).split(",")]
        found = re.match(r'(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)', line, re.S)
        if found and table:
            edge = TABLES[table]
            if arc in ("setup_rising", "hold_rising"):
                key = (pin, edge)
                if key not in inputs:
                    fail(f"no figures for input {pin} {edge}")
                latest, earliest = inputs[key]
                if arc == "setup_rising":
                    if latest is None:
                        fail(f"{pin} has a setup arc but no setup check in flat timing")
                    values = [period - setup_uncertainty - latest]
                else:
                    if earliest is None:
                        fail(f"{pin} has a hold arc but no hold check in flat timing")
                    values = [earliest - hold_uncertainty]
                used_inputs.add((key, arc))
            elif arc == "rising_edge":
                if index is None:
                    fail(f"{pin} {table}: no index")
                values = []
                for load in index:
                    if table.startswith("cell_"):
                        field = 0 if late else 1
                    else:
                        field = 2 if late else 3
                    value = output_value(outputs, pin, edge, load, reference_load, field)
                    if value is None:
                        fail(f"{pin} {edge}: no arrival at {load} fF")
                    values.append(value)
                    used_outputs.add((pin, edge))
            else:
                values = None
            if values is not None:
                text = ",".join(f"{value:.5f}" for value in values)
                line = found.group(1) + text + found.group(3)
            table = None
        lines.append(line)

    # Every timed port must have found its arc in the model.
    for (pin, edge), (latest, earliest) in inputs.items():
        if latest is not None and ((pin, edge), "setup_rising") not in used_inputs:
            fail(f"flat timing has a setup check on {pin} {edge} that the model lacks")
        if earliest is not None and ((pin, edge), "hold_rising") not in used_inputs:
            fail(f"flat timing has a hold check on {pin} {edge} that the model lacks")
    for (pin, edge, load), figures in outputs.items():
        if figures[0] is not None and (pin, edge) not in used_outputs:
            fail(f"flat timing has a clock-to-output path to {pin} {edge} that the model lacks")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    args = parser.parse_args()

    header, inputs, outputs = read_figures(args.figures)
    with open(args.nominal) as handle:
        nominal = handle.readlines()
    comment = "written by flow/handoff_model.tcl and scripts/handoff_model.py"
    for side, path in (("late", args.late), ("early", args.early)):
        library = os.path.basename(path).removesuffix(".lib")
        lines = rewrite(nominal, header, inputs, outputs, library, side,
                        f"{side} times, {comment}")
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"{path}: {side} view of {len(inputs)} input edges and "
              f"{len({key[:2] for key in outputs})} output edges")


if __name__ == "__main__":
    main()
