# ----------------------------------------------------------------
# ir_sum.py
# Partition plus top static IR drop against the budget
# ----------------------------------------------------------------

import argparse
import json
import math
import os
import sys
import tomllib

# A cell inside a partition sees the drop across the partition's own
# grid on top of the drop across the slice's grid to the partition's
# pins, and each level's sign-off run judges only its own part. The
# budget for both together is a share of the supply.
LIMIT_PCT = 2.5


def number(value):
    return not isinstance(value, bool) and isinstance(value, (int, float)) and math.isfinite(value) and value >= 0


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            return path, json.load(handle), None
    except (OSError, ValueError) as error:
        return path, None, f"{path}: not read ({error})"


def read_drop(level, folder):
    """The ir_drop_pct figure of a level's run, or a reason why not."""
    path, report, error = read_report(folder)
    if error:
        return None, error

    if report.get("name") != level:
        return None, f"{path}: run of {report.get('name')!r}, not of {level}"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return None, f"{path}: the ir check did not run"
    figure = check.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else None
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


def main():
    parser = argparse.ArgumentParser(description="Worst partition drop plus top drop against the slice's IR budget")
    parser.add_argument("--lane", default="build/signoff/nlc_lane", help="output folder of the lane's run")
    parser.add_argument("--window", default="build/signoff/nlc_window", help="output folder of the window's run")
    parser.add_argument("--slice", default="build/signoff/nlc_slice", help="output folder of the slice's run")
    parser.add_argument("--config", default="signoff/nlc_slice.toml", help="the slice's sign-off configuration")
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

    if missing:
        print(f"IR SUM FAIL: no figure for {', '.join(missing)}, so the sum is not formed")
        return 1
    if short:
        print(f"IR SUM FAIL: the slice's drop may leave out power of {', '.join(short)}")
        return 1

    worst = max(partitions, key=lambda level: drops[level])
    total = drops[worst] + drops["nlc_slice"]
    print(f"ir_sum: worst partition {worst} {drops[worst]:.3f}% + top nlc_slice {drops['nlc_slice']:.3f}% "
          f"= {total:.3f}% of the supply, limit {LIMIT_PCT:.1f}%")
    if total > LIMIT_PCT:
        print(f"IR SUM FAIL: {total:.3f}% is over {LIMIT_PCT:.1f}%")
        return 1
    print(f"IR SUM PASS: {LIMIT_PCT - total:.3f}% to spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
