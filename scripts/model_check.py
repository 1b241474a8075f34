# ----------------------------------------------------------------
# model_check.py
# Slice Liberty model against flat timing, by port group
# ----------------------------------------------------------------

import argparse
import re
import sys

GROUPS = [("sym_", r"sym_"), ("llr_", r"llr_"), ("dec_", r"dec_"),
          ("scan_", r"scan_"), ("rst_n", r"rst_n$")]

# Delay change of a cell for each ps of slew at its input: the
# steepest step of BUFx4's table at SS between 5 and 40 ps, rounded
# up. The model takes an ideal edge at every port, the flat timing
# the driving cell's slew.
SLEW_SENSITIVITY = 0.3
# Printed figures and the driving cell's delay into the model's pin
# capacitance against the flat net
FLOOR_PS = 1.0


class Unreadable(Exception):
    pass


def number(text):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"'{text}' is no number")


# ================================================================
# Inputs
# ================================================================

def read_figures(path):
    figures = {}
    clock_slew = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "clock_slew":
                clock_slew = number(fields[1])
            elif len(fields) == 6 and fields[0] in ("input", "output"):
                figures[(fields[1], fields[2])] = (fields[0], number(fields[3]),
                                                   number(fields[4]), number(fields[5]))
            else:
                raise Unreadable(f"{path}: line not understood: {line.strip()}")
    if clock_slew is None or not figures:
        raise Unreadable(f"{path}: no clock slew or no ports")
    return clock_slew, figures


def read_load(path):
    with open(path) as handle:
        found = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", handle.read(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: no single output load")
    return float(found[0])


# Worst linear interpolation error of each output's delay tables at
# the load: an eighth of the squared step times the largest second
# derivative, from the divided differences beside the step.
def interpolation_errors(path, load):
    errors = {}
    pin = None
    arc = None
    table = None
    index = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                arc = None
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                arc = found.group(1)
            found = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
            if found and arc == "rising_edge":
                table = found.group(1)
            found = re.match(r'\s*index_1\s*\(\s*"([^"]*)"', line)
            if found and table:
                index = [float(value) for value in found.group(1).split(",")]
            found = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
            if found and table:
                values = [float(value) for value in found.group(1).split(",")]
                if index is None or len(values) != len(index) or len(index) < 3:
                    raise Unreadable(f"{path}: table {table} of {pin} not understood")
                step = next((i for i in range(len(index) - 1)
                             if index[i] <= load <= index[i + 1]), None)
                if step is None:
                    raise Unreadable(f"{path}: {pin} table does not span {load} fF")
                curvature = 0.0
                for first in (step - 1, step):
                    if first < 0 or first + 2 >= len(index):
                        continue
                    x0, x1, x2 = index[first:first + 3]
                    y0, y1, y2 = values[first:first + 3]
                    second = 2 * ((y2 - y1) / (x2 - x1) - (y1 - y0) / (x1 - x0)) / (x2 - x0)
                    curvature = max(curvature, abs(second))
                width = index[step + 1] - index[step]
                edge = "rise" if table == "cell_rise" else "fall"
                errors[(pin, edge)] = max(errors.get((pin, edge), 0.0),
                                          curvature * width * width / 8)
                table = None
                index = None
    if not errors:
        raise Unreadable(f"{path}: no clock-to-output tables")
    return errors


# ================================================================
# Comparison
# ================================================================

def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    raise Unreadable(f"port {port} in no group")


def compare(view, flat_path, model_path, libs, load):
    clock_slew, flat = read_figures(flat_path)
    _, model = read_figures(model_path)
    if set(flat) != set(model):
        raise Unreadable(f"{view}: the two sides list different ports")
    errors = {}
    for path in libs:
        for key, error in interpolation_errors(path, load).items():
            errors[key] = max(errors.get(key, 0.0), error)

    rows = {}
    misses = 0
    for (port, edge), (direction, flat_late, flat_early, port_slew) in sorted(flat.items()):
        _, model_late, model_early, _ = model[(port, edge)]
        if direction == "input":
            labels = ("setup", "hold")
            tolerance = FLOOR_PS + SLEW_SENSITIVITY * (clock_slew + (port_slew or 0.0))
            pick = (min, max)
        else:
            labels = ("clk-out max", "clk-out min")
            if (port, edge) not in errors:
                raise Unreadable(f"{view}: no clock-to-output table for {port} {edge}")
            tolerance = FLOOR_PS + SLEW_SENSITIVITY * clock_slew + errors[(port, edge)]
            pick = (max, min)
        for label, worst, flat_value, model_value in zip(labels, pick, (flat_late, flat_early),
                                                         (model_late, model_early)):
            row = rows.setdefault((group_of(port), label), {
                "worst": worst, "flat": None, "model": None, "ports": 0,
                "untimed": 0, "one_side": [], "ratio": -1.0, "at": None})
            if flat_value is None and model_value is None:
                row["untimed"] += 1
                continue
            if flat_value is None or model_value is None:
                row["one_side"].append(f"{port} {edge}")
                continue
            row["ports"] += 1
            row["flat"] = flat_value if row["flat"] is None else worst(row["flat"], flat_value)
            row["model"] = model_value if row["model"] is None else worst(row["model"], model_value)
            difference = model_value - flat_value
            if abs(difference) / tolerance > row["ratio"]:
                row["ratio"] = abs(difference) / tolerance
                row["at"] = (port, edge, difference, tolerance)

    for name, _ in GROUPS:
        for label in ("setup", "hold", "clk-out max", "clk-out min"):
            row = rows.get((name, label))
            if row is None:
                continue
            if row["one_side"]:
                misses += 1
                print(f"{view} {name:6s} {label:12s} FAIL timed on one side only: "
                      f"{', '.join(row['one_side'][:3])} ({len(row['one_side'])} edges)")
                continue
            if row["ports"] == 0:
                print(f"{view} {name:6s} {label:12s} none   untimed on both sides "
                      f"({row['untimed']} edges)")
                continue
            port, edge, difference, tolerance = row["at"]
            verdict = "PASS" if row["ratio"] <= 1.0 else "FAIL"
            misses += verdict == "FAIL"
            print(f"{view} {name:6s} {label:12s} {verdict}   flat {row['flat']:8.1f}  "
                  f"model {row['model']:8.1f}  largest difference {difference:+6.1f} ps "
                  f"of {tolerance:4.1f} at {port} {edge} ({row['ports']} edges)")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", nargs=5, required=True,
                        metavar=("MODE", "CORNER", "FLAT", "MODEL", "LIBS"),
                        help="figures of both sides and the model's late and early views, comma-separated")
    parser.add_argument("--sdc", default="constraints/nlc_slice.sdc")
    args = parser.parse_args()

    misses = 0
    try:
        load = read_load(args.sdc)
        for mode, corner, flat_path, model_path, libs in args.view:
            misses += compare(f"{mode:5s} {corner}", flat_path, model_path, libs.split(","), load)
    except (OSError, Unreadable) as problem:
        print(f"FAIL cannot read: {problem}")
        print("MODEL CHECK FAIL")
        sys.exit(1)
    print(f"Setup and hold are the latest and earliest input arrival that meet the checks, "
          f"clock-to-output the output arrival at {load} fF, in ps from the edge at clk.")
    if misses:
        print(f"MODEL CHECK FAIL ({misses} figures)")
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
