#!/usr/bin/env python3
# deliberate test bug: one scan link of a routed netlist is skipped
# ----------------------------------------------------------------
# scan_shift_broken_link.py
# Skips one scan link in a copy of a routed netlist
# ----------------------------------------------------------------

"""Usage: scan_shift_broken_link.py NETLIST [N]

Finds the Nth scan flop (100 by default, in the netlist's order) whose
SI is driven straight from another scan flop's QN, and connects its SI
to that flop's own SI net instead, as a stitch that skips the link out
of its predecessor would. The predecessor's output then feeds no chain,
the net before it feeds two scan inputs, and the scan shift check of
that level must fail. The netlist is replaced in place by a rename, so
run this only on a copy of a build.
"""

import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    wanted = int(sys.argv[2]) if len(sys.argv) == 3 else 100
    with open(path) as handle:
        text = handle.read()

    flops = []
    for found in INSTANCE.finditer(text):
        pins = dict((name, net.strip()) for name, net in PIN.findall(found.group(3)))
        if "SI" in pins and "QN" in pins:
            flops.append((found.group(2), pins, found.start(3), found.end(3)))
    by_output = {pins["QN"]: name for name, pins, _, _ in flops}
    by_name = {name: pins for name, pins, _, _ in flops}

    linked = [flop for flop in flops if flop[1]["SI"] in by_output]
    if len(linked) < wanted:
        print(f"FAULT NOT PLANTED: {len(linked)} scan flops are fed straight from a flop, "
              f"fewer than {wanted}")
        return 2
    name, pins, start, end = linked[wanted - 1]
    before = by_output[pins["SI"]]
    skipped_to = by_name[before]["SI"]
    body = text[start:end]
    old = f".SI({pins['SI']})"
    if body.count(old) != 1:
        print(f"FAULT NOT PLANTED: {name} has no single {old}")
        return 2
    text = text[:start] + body.replace(old, f".SI({skipped_to})") + text[end:]

    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)
    print(f"planted: {name}/SI moved from {pins['SI']} ({before}/QN) to {skipped_to}, "
          f"the net that feeds {before}/SI")
    return 0


if __name__ == "__main__":
    sys.exit(main())
