#!/usr/bin/env python3
# ----------------------------------------------------------------
# cell_share.py
# SLVT share of the cells in a routed netlist
# ----------------------------------------------------------------

"""Usage: cell_share.py LEVEL NETLIST [LIMIT_PCT]

Counts the standard cells of one level's netlist by threshold voltage
and fails if SLVT cells are more than LIMIT_PCT (35) of them.
"""

import re
import sys

# Physical-only cells carry no function, so they are left out of the
# share. Fill takes whichever library the filler step finds first.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|SL|R))\s+(\S+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\S+)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    level, netlist = sys.argv[1], sys.argv[2]
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 35.0

    counts = {"L": 0, "SL": 0, "R": 0}
    physical = 0
    modules = []
    try:
        with open(netlist) as handle:
            for line in handle:
                found = MODULE.match(line)
                if found:
                    modules.append(found.group(1))
                    continue
                found = CELL.match(line)
                if not found:
                    continue
                if PHYSICAL.match(found.group(1)):
                    physical += 1
                else:
                    counts[found.group(2)] += 1
    except OSError as error:
        print(f"FAIL {level}: {error}")
        return 1

    # A netlist of this level holds exactly its own module
    if modules != [level]:
        print(f"FAIL {level}: {netlist} defines modules {modules}, expected [{level}]")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL {level}: no standard cells read from {netlist}")
        return 1

    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} {level}: SLVT {counts['SL']} of {cells} cells, {share:.1f}% "
          f"(limit {limit:.0f}%); LVT {counts['L']}, RVT {counts['R']}, "
          f"physical-only cells left out {physical}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
