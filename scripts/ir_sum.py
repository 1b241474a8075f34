# ----------------------------------------------------------------
# ir_sum.py
# Static IR drop of both levels against the budget
# ----------------------------------------------------------------

import argparse
import json
import math
import os
import re
import sys
import tomllib

# A cell inside a partition sees the drop across the partition's own
# grid, along the partition's M6 pins between the slice's M7 straps,
# and across the slice's grid to those straps. Each level's sign-off
# run judges only its own grid, with ideal sources at the pins, so the
# drop along the pins is bounded here. The budget for all three
# together is a share of the supply.
LIMIT_PCT = 2.5
PIN_LAYER = "M6"
PARTITIONS = ("nlc_lane", "nlc_window")
NETS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def number(value):
    return not isinstance(value, bool) and isinstance(value, (int, float)) and math.isfinite(value) and value >= 0


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: not read ({error})")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return path, json.load(handle), None
    except (OSError, ValueError) as error:
        return path, None, f"{path}: not read ({error})"


def ir_figure(check, name):
    figure = check.get("figures", {}).get(name)
    return figure.get("value") if isinstance(figure, dict) else None


def read_drop(level, folder):
    """The ir_drop_pct figure of a level's run, or a reason why not."""
    path, report, error = read_report(folder)
    if error:
        return None, error

    # A configuration of the level may carry a suffix, as an ECO's does.
    name = str(report.get("name"))
    if name != level and not name.startswith(level + "_"):
        return None, f"{path}: run of {report.get('name')!r}, not of {level}"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return None, f"{path}: the ir check did not run"
    value = ir_figure(check, "ir_drop_pct")
    if not number(value):
        return None, f"{path}: ir_drop_pct is missing or unreadable ({value!r}), ir status {check.get('status')!r}"

    nets = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in check.get("items", []))
    return float(value), f"{path}: {level} ir_drop_pct {value:.3f}%, ir status {check.get('status')} ({nets})"


def check_partition_power(level, folder, config):
    """Whether the slice's configuration takes at least the partition run's power."""
    path, report, error = read_report(folder)
    if error:
        return False, error
    drawn = report.get("figures", {}).get("power_mw")
    taken = config.get("power", {}).get("macro_mw", {}).get(level)
    if not number(drawn):
        return False, f"{path}: no power_mw figure, so the slice's power for {level} is unconfirmed"
    if not number(taken):
        return False, f"{level}: the slice's configuration names no power.macro_mw for it"
    if drawn > taken * 1.01:
        return False, f"{level}: its run draws {drawn:.2f} mW, the slice takes {taken:.2f} mW for it"
    return True, f"{level}: its run draws {drawn:.2f} mW, the slice takes {taken:.2f} mW for it"


# ================================================================
# M6 sheet resistance
# ================================================================


def sheet_resistance(platform):
    """Ohms a square of M6, the larger of the RC settings and the extraction rules."""
    tech = read_text(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    layer = re.search(rf"^LAYER\s+{PIN_LAYER}\s*$(.*?)^END\s+{PIN_LAYER}\b", tech, re.S | re.M)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", layer.group(1), re.M) if layer else None
    if not width:
        raise Unreadable(f"{platform}: no {PIN_LAYER} width in the technology LEF")
    min_width = float(width.group(1))

    # Both files give kilohms a micron of a minimum-width wire.
    settings = read_text(os.path.join(platform, "setRC.tcl"))
    found = re.search(rf"set_layer_rc\s+-layer\s+{PIN_LAYER}\s+-resistance\s+(\S+)", settings)
    if not found:
        raise Unreadable(f"{platform}/setRC.tcl: no resistance for {PIN_LAYER}")
    from_settings = float(found.group(1)) * 1000 * min_width

    rules = read_text(os.path.join(platform, "rcx_patterns.rules"))
    table = re.search(rf"^Metal\s+{PIN_LAYER[1:]}\s+RESOVER\s+0\s*\n\s*DIST\s+count\s+(\d+)\s+width\s+([\d.]+)\s*\n",
                      rules, re.M)
    if not table:
        raise Unreadable(f"{platform}/rcx_patterns.rules: no RESOVER table for {PIN_LAYER}")
    rows = rules[table.end():].splitlines()[:int(table.group(1))]
    try:
        values = [float(row.split()[3]) for row in rows]
    except (IndexError, ValueError):
        raise Unreadable(f"{platform}/rcx_patterns.rules: unreadable RESOVER rows for {PIN_LAYER}")
    from_rules = max(values) * 1000 * float(table.group(2))

    sheet = max(from_settings, from_rules)
    text = (f"{PIN_LAYER} {sheet:.4f} ohm/sq (RC settings {from_settings:.4f}, "
            f"extraction rules {from_rules:.4f}, at {min_width * 1000:.0f} nm)")
    return sheet, text


# ================================================================
# Partition pins
# ================================================================


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def read_pins(path, macro):
    """Outline and each supply net's M6 straps (y0, y1, x0, x1) of a partition's LEF."""
    text = read_text(path)
    block = re.search(rf"^MACRO\s+{macro}\s*$(.*?)^END\s+{macro}\s*$", text, re.S | re.M)
    if not block:
        raise Unreadable(f"{path}: no macro {macro}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1))
    if not size:
        raise Unreadable(f"{path}: {macro} has no SIZE")

    straps = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", block.group(1), re.S | re.M)
        if not pin:
            raise Unreadable(f"{path}: {macro} has no {net} pin")

        # Rectangles of one y span make one strap
        spans = {}
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                spans.setdefault((min(y0, y1), max(y0, y1)), []).append((min(x0, x1), max(x0, x1)))
        straps[net] = [(y0, y1, x0, x1) for (y0, y1), pieces in spans.items() for x0, x1 in merge(pieces)]
        if not straps[net]:
            raise Unreadable(f"{path}: {macro} has no {net} shape on {PIN_LAYER}")
    return (float(size.group(1)), float(size.group(2))), straps


# ================================================================
# Slice feed points
# ================================================================


def read_feeds(path, masters):
    """Placed partitions and the M7 to M6 vias of each supply net, in um."""
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    vias = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not components or not vias or not special:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS, VIAS or SPECIALNETS")
    scale = float(units.group(1))

    placed = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, components.group(1), re.M):
        if master in masters:
            placed.append((name, master, int(x) / scale, int(y) / scale, orient))

    # Vias whose cut layer is V6
    cut = {name for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", vias.group(1), re.S | re.M)
           if re.search(r"\bLAYERS\s+M6\s+V6\s+M7\b|\bRECT\s+V6\b", body)}

    feeds = {}
    for block in re.split(r"^\s*-\s+", special.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        points = feeds.setdefault(net, [])
        for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+([A-Za-z_]\S*)", block):
            if name in cut:
                points.append((int(x) / scale, int(y) / scale))
    return placed, feeds


# ================================================================
# Drop along the pins
# ================================================================


def pin_drop(level, lef_path, def_path, sheet, density):
    """Worst drop along a partition's M6 pins between the slice's feed points, mV per net."""
    (width, height), straps = read_pins(lef_path, level)
    placed, feeds = read_feeds(def_path, {level})
    copies = [item for item in placed if item[1] == level]
    if not copies:
        raise Unreadable(f"{def_path}: no placed copy of {level}")

    worst = {}
    for net in NETS:
        # Height of the band that each strap feeds, to the midpoints
        # between straps of its net or to the partition's edge
        centres = sorted({round((y0 + y1) / 2, 4) for y0, y1, _, _ in straps[net]})
        band = {}
        for index, centre in enumerate(centres):
            low = 0.0 if index == 0 else (centres[index - 1] + centre) / 2
            high = height if index == len(centres) - 1 else (centre + centres[index + 1]) / 2
            band[centre] = high - low

        worst[net] = (0.0, "")
        for name, _, origin_x, origin_y, orient in copies:
            if orient != "N":
                raise Unreadable(f"{def_path}: {name} is placed {orient}, and only N is read")
            local = [(x - origin_x, y - origin_y) for x, y in feeds.get(net, [])
                     if origin_x - 1e-6 <= x <= origin_x + width + 1e-6 and origin_y - 1e-6 <= y <= origin_y + height + 1e-6]
            for x, y in local:
                if not any(x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for y0, y1, x0, x1 in straps[net]):
                    raise Unreadable(f"{def_path}: {net} via at ({x + origin_x:.3f}, {y + origin_y:.3f}) "
                                     f"lies on no {net} pin of {name}")

            for y0, y1, x0, x1 in straps[net]:
                centre = round((y0 + y1) / 2, 4)
                xs = sorted({round(x, 4) for x, y in local if y0 - 1e-6 <= y <= y1 + 1e-6 and x0 - 1e-6 <= x <= x1 + 1e-6})
                if not xs:
                    raise Unreadable(f"{def_path}: the {net} pin of {name} at y = {centre:.3f} um has no via from M7")

                # Segments between feeds are fed at both ends, the
                # stubs at the pin's ends from one
                load = density * band[centre]
                ohms = sheet / (y1 - y0)
                gaps = [(b - a, 8.0, "between") for a, b in zip(xs, xs[1:])]
                gaps += [(xs[0] - x0, 2.0, "stub"), (x1 - xs[-1], 2.0, "stub")]
                for length, divisor, kind in gaps:
                    drop = load * ohms * length ** 2 / divisor * 1000
                    if drop > worst[net][0]:
                        where = (f"{name} y {centre:.3f} um, {kind} {length:.3f} um, "
                                 f"{len(xs)} feeds, band {band[centre]:.3f} um, pin {y1 - y0:.3f} um")
                        worst[net] = (drop, where)
    return worst


def current_density(level, folder, config):
    """Peak current density, A/um2, and the supply, from the partition's run."""
    path, report, error = read_report(folder)
    if error:
        raise Unreadable(error)
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("ir", {})
    values = {name: figures.get(name) for name in ("power_mw", "macro_power_mw", "macro_area_um2", "cell_area_um2")}
    values["ir_drop_mv"] = ir_figure(check, "ir_drop_mv")
    values["ir_drop_pct"] = ir_figure(check, "ir_drop_pct")
    missing = [name for name, value in values.items() if not number(value)]
    if missing or values["cell_area_um2"] == 0 or values["ir_drop_pct"] == 0:
        raise Unreadable(f"{path}: no usable {', '.join(missing) or 'cell area or drop'}")
    if values["macro_power_mw"] > 0 and values["macro_area_um2"] == 0:
        raise Unreadable(f"{path}: macro power without macro area")

    # The ir check's own supply
    supply = values["ir_drop_mv"] / values["ir_drop_pct"] / 10

    # Macros draw over their own area, the rest over the cells' area,
    # taken as packed without gaps. The larger of the run's power and
    # the power that the slice takes for the partition counts.
    taken = config.get("power", {}).get("macro_mw", {}).get(level, 0.0)
    power = max(values["power_mw"], taken if number(taken) else 0.0)
    macro = values["macro_power_mw"] / values["macro_area_um2"] if values["macro_area_um2"] else 0.0
    logic = (power - values["macro_power_mw"]) / values["cell_area_um2"]
    density = max(macro, logic) / 1000 / supply
    text = (f"{level} {power:.2f} mW at {supply:.3f} V, macros {macro * 1000:.2f} and cells "
            f"{logic * 1000:.2f} uW/um2, peak {density * 1e6:.2f} uA/um2")
    return density, supply, text


def between_levels(level, folder, config, sheet, def_path):
    """Drop along a partition's pins as a share of the supply, or a reason why not."""
    lef_path = next((entry.get("lef") for entry in config.get("macro", []) if entry.get("name") == level), None)
    if not lef_path:
        return None, f"{level}: the slice's configuration names no LEF for it"
    try:
        density, supply, text = current_density(level, folder, config)
        worst = pin_drop(level, lef_path, def_path, sheet, density)
    except Unreadable as error:
        return None, str(error)
    lines = [text]
    for net in NETS:
        drop, where = worst[net]
        lines.append(f"{level} {net} along the pins {drop:.3f} mV, {drop / supply / 10:.3f}% ({where})")
    return max(drop for drop, _ in worst.values()) / supply / 10, "\nir_sum: ".join(lines)


# ================================================================
# Sum
# ================================================================


def main():
    parser = argparse.ArgumentParser(description="Partition, between-level and top drop against the slice's IR budget")
    parser.add_argument("--lane", default="build/signoff/nlc_lane", help="output folder of the lane's run")
    parser.add_argument("--window", default="build/signoff/nlc_window", help="output folder of the window's run")
    parser.add_argument("--slice", default="build/signoff/nlc_slice", help="output folder of the slice's run")
    parser.add_argument("--config", default="signoff/nlc_slice.toml",
                        help="the slice's sign-off configuration, which names the LEFs and the DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="platform folder with the technology LEF, RC settings and extraction rules")
    args = parser.parse_args()

    partitions = {"nlc_lane": args.lane, "nlc_window": args.window}
    drops = {}
    missing = []
    for level, folder in list(partitions.items()) + [("nlc_slice", args.slice)]:
        value, text = read_drop(level, folder)
        print(f"ir_sum: {text}")
        if value is None:
            missing.append(level)
        else:
            drops[level] = value

    # The slice's drop counts only the partition power that its
    # configuration names, which must cover what each partition draws.
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        print(f"ir_sum: {args.config}: not read ({error})")
        config = None
    short = []
    for level, folder in partitions.items():
        if config is None:
            short.append(level)
            continue
        covered, text = check_partition_power(level, folder, config)
        print(f"ir_sum: {text}")
        if not covered:
            short.append(level)

    # Drop along each partition's pins
    between = {}
    if config is not None:
        try:
            sheet, text = sheet_resistance(args.platform)
            print(f"ir_sum: {text}")
        except Unreadable as error:
            sheet = None
            print(f"ir_sum: {error}")
        def_path = config.get("files", {}).get("def")
        for level, folder in partitions.items():
            if sheet is None:
                break
            if not def_path:
                print(f"ir_sum: {args.config}: names no DEF of the slice")
                break
            value, text = between_levels(level, folder, config, sheet, def_path)
            print(f"ir_sum: {text}")
            if value is not None:
                between[level] = value
    unbounded = [level for level in partitions if level not in between]

    if missing:
        print(f"IR SUM FAIL: no figure for {', '.join(missing)}, so the sum is not formed")
        return 1
    if short:
        print(f"IR SUM FAIL: the slice's drop may leave out power of {', '.join(short)}")
        return 1
    if unbounded:
        print(f"IR SUM FAIL: no bound on the drop along the pins of {', '.join(unbounded)}")
        return 1

    # Worst partition with its own pins
    worst = max(partitions, key=lambda level: drops[level] + between[level])
    total = drops[worst] + between[worst] + drops["nlc_slice"]
    print(f"ir_sum: worst partition {worst} {drops[worst]:.3f}% + along its pins {between[worst]:.3f}% "
          f"+ top nlc_slice {drops['nlc_slice']:.3f}% = {total:.3f}% of the supply, limit {LIMIT_PCT:.1f}%")
    if total > LIMIT_PCT:
        print(f"IR SUM FAIL: {total:.3f}% is over {LIMIT_PCT:.1f}%")
        return 1
    print(f"IR SUM PASS: {LIMIT_PCT - total:.3f}% to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
