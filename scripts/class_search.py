# ----------------------------------------------------------------
# class_search.py
# Exhaustive search of the lane's class-sum value ranges
# ----------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys

PACKAGE = "rtl/common/nlc_pkg.sv"
CLASS_SUM = "rtl/lane/nlc_lane_class_sum.sv"
SPEC = "doc/spec.rst"

COMPONENTS = ("x_I", "x_Q", "y_I", "y_Q")

# Bits named by the surviving mutants: bit 4 of the class-3 negative
# clamp constant, and bit 12 of a class-3 energy row
CLAMP_BIT = 4
ROW_BIT = 12


class Unreadable(Exception):
    pass


def read_text(root, path):
    try:
        with open(os.path.join(root, path)) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: not read ({error})")


# ----------------------------------------------------------------
# Parameters from the RTL
# ----------------------------------------------------------------

def unsigned_bits(bound):
    width = 1
    while (1 << width) <= bound:
        width += 1
    return width


def signed_bits(bound):
    return unsigned_bits(bound) + 1


class Parameters:
    """Integer localparams of one SystemVerilog file, evaluated on demand."""

    def __init__(self, text, path, known=None, functions=None):
        self.path = path
        self.values = dict(known or {})
        self.functions = dict(functions or {})
        self.expressions = {}
        self.repeated = set()
        for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            if name in self.expressions:
                self.repeated.add(name)
            self.expressions[name] = expression.strip()

    def __getitem__(self, name):
        if name in self.values:
            return self.values[name]
        if name not in self.expressions:
            raise Unreadable(f"{self.path}: no localparam {name}")
        if name in self.repeated:
            raise Unreadable(f"{self.path}: localparam {name} is defined more than once")
        self.values[name] = self.evaluate(name, self.expressions[name])
        return self.values[name]

    def evaluate(self, name, expression):
        if not re.fullmatch(r"[\w\s+\-*/()<>]+", expression):
            raise Unreadable(f"{self.path}: {name} = {expression} is not an integer expression")
        python = expression.replace("/", "//")
        scope = dict(self.functions)
        for word in set(re.findall(r"[A-Za-z_]\w*", expression)):
            if word not in scope:
                scope[word] = self[word]
        try:
            value = eval(python, {"__builtins__": {}}, scope)
        except Exception as error:
            raise Unreadable(f"{self.path}: {name} = {expression} not evaluated ({error})")
        if not isinstance(value, int) or isinstance(value, bool):
            raise Unreadable(f"{self.path}: {name} = {expression} is not an integer")
        return value


# ----------------------------------------------------------------
# Pair set and classes
# ----------------------------------------------------------------

class PairRule:

    def __init__(self, reach, product_limit, classes):
        self.reach = reach
        self.product_limit = product_limit
        self.classes = classes

    def in_pair_set(self, m, n):
        return not (m == 0 and n == 0) and abs(m) * abs(n) <= self.product_limit

    def pair_class(self, m, n):
        span = abs(m) + abs(n)
        return min(self.classes - 1, span.bit_length() - 1)

    def pairs(self, cls):
        offsets = range(-self.reach, self.reach + 1)
        return [(m, n) for m in offsets for n in offsets
                if self.in_pair_set(m, n) and self.pair_class(m, n) == cls]

    # RTL functions that the width localparams call, for one class
    def functions(self, cls):
        pairs = self.pairs(cls)
        return {
            "unsigned_bits": unsigned_bits,
            "signed_bits": signed_bits,
            "class_pairs": lambda: len(pairs),
            "cross_pairs": lambda: sum(1 for m, n in pairs if m == 0),
            "axis_base": lambda: sum(4 for m, n in pairs if n == 0) + sum(2 for m, n in pairs if m == 0),
        }


# ----------------------------------------------------------------
# Specification tables
# ----------------------------------------------------------------

def spec_table(text, title):
    lines = text.splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == f".. table:: {title}"), None)
    if start is None:
        raise Unreadable(f"{SPEC}: no table '{title}'")
    rules = [i for i in range(start, min(start + 40, len(lines))) if re.fullmatch(r"\s*=[= ]*", lines[i])]
    if len(rules) < 3:
        raise Unreadable(f"{SPEC}: table '{title}' has no header and body rules")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    cells = lambda line: [line[a:b].strip() if a < len(line) else "" for a, b in spans]
    header = cells(lines[rules[0] + 1])
    rows = [cells(lines[i]) for i in range(rules[1] + 1, rules[2]) if lines[i].strip()]
    return header, rows


def spec_pair_counts(text, classes):
    header, rows = spec_table(text, "Pairs per class")
    column = f"K = {classes}"
    if column not in header:
        raise Unreadable(f"{SPEC}: 'Pairs per class' has no column {column}")
    counts = {}
    for row in rows:
        if row[header.index(column)]:
            counts[int(row[0])] = int(row[header.index(column)])
    match = re.search(r"uses the (\d+) ordered index pairs", text)
    if not match:
        raise Unreadable(f"{SPEC}: the number of index pairs is not stated")
    return counts, int(match.group(1))


# ----------------------------------------------------------------
# Decisions and triplets
# ----------------------------------------------------------------

# Every hard decision byte: component c holds its magnitude bit in bit
# 2c and its sign bit in bit 2c+1, and a level is +-1 or +-3
def decision_levels():
    symbols = []
    for byte in range(256):
        levels = []
        for c in range(4):
            magnitude = (byte >> (2 * c)) & 1
            sign = (byte >> (2 * c + 1)) & 1
            levels.append((-1 if sign else 1) * (3 if magnitude else 1))
        symbols.append(tuple(levels))
    return symbols


def link(a, b):
    """D = x(a) conj(x(b)) + y(a) conj(y(b))"""
    real = a[0] * b[0] + a[1] * b[1] + a[2] * b[2] + a[3] * b[3]
    imag = a[1] * b[0] - a[0] * b[1] + a[3] * b[2] - a[2] * b[3]
    return real, imag


def triplet(t, d):
    """(x(t) D, y(t) D) as x_I, x_Q, y_I, y_Q"""
    return (t[0] * d[0] - t[1] * d[1], t[0] * d[1] + t[1] * d[0],
            t[2] * d[0] - t[3] * d[1], t[2] * d[1] + t[3] * d[0])


def pair_positions(center, m, n):
    return center + m, center + m + n, center + n


# Every value of one pair's triplet over all decisions at its positions.
# A t apart from a and b multiplies each reachable D independently.
def pair_terms(symbols, center, m, n):
    a, b, t = pair_positions(center, m, n)
    if t not in (a, b):
        links = {link(sa, sb) for sa in symbols for sb in symbols}
        return {triplet(st, d) for st in symbols for d in links}, len(symbols) ** 3
    places = sorted({a, b, t})
    terms = set()
    for chosen in itertools.product(symbols, repeat=len(places)):
        at = dict(zip(places, chosen))
        terms.add(triplet(at[t], link(at[a], at[b])))
    return terms, len(symbols) ** len(places)


def rounded(value):
    return (value + 16) >> 5


# ----------------------------------------------------------------
# Class searches
# ----------------------------------------------------------------

# Sound bounds of each component, as the sum of every pair's own range
def term_bounds(symbols, center, pairs):
    low = [0] * 4
    high = [0] * 4
    combinations = 0
    residues = set()
    for m, n in pairs:
        terms, count = pair_terms(symbols, center, m, n)
        combinations += count
        for k in range(4):
            low[k] += min(term[k] for term in terms)
            high[k] += max(term[k] for term in terms)
        residues |= {value % 4 for term in terms for value in term}
    return low, high, combinations, residues


# Exact ranges for a class whose pairs all hold the centre symbol: with
# the centre fixed, every other position adds its own part independently
def axis_search(symbols, center, pairs):
    if any(m != 0 and n != 0 for m, n in pairs):
        return None
    groups = {}
    for m, n in pairs:
        groups.setdefault(center + m + n, []).append((m, n))

    # Parts of one position for every centre and decision, by group shape
    shapes = {}
    for place, members in groups.items():
        shape = tuple(sorted((m == 0, n == 0) for m, n in members))
        if shape in shapes:
            continue
        table = {}
        for ci, centre_symbol in enumerate(symbols):
            for si, other in enumerate(symbols):
                at = {center: centre_symbol, place: other}
                parts = [0] * 4
                energy = [0, 0]
                cross = [0, 0]
                for m, n in members:
                    a, b, t = pair_positions(center, m, n)
                    term = triplet(at[t], link(at[a], at[b]))
                    parts = [p + q for p, q in zip(parts, term)]
                    power_x = other[0] ** 2 + other[1] ** 2
                    power_y = other[2] ** 2 + other[3] ** 2
                    if n == 0:
                        energy[0] += power_x + power_y
                        energy[1] += power_x + power_y
                    else:
                        energy[0] += power_x
                        energy[1] += power_y
                        cross[0] += other[0] * other[2] + other[1] * other[3]
                        cross[1] += other[1] * other[2] - other[0] * other[3]
                table[ci, si] = (tuple(parts), tuple(energy), tuple(cross))
        shapes[shape] = table
    group_shapes = [tuple(sorted((m == 0, n == 0) for m, n in members)) for members in groups.values()]

    # The sum must equal x(0) energy_x + y(0) cross on the x side, and
    # x(0) conj(cross) + y(0) energy_y on the y side
    split_misses = 0
    for table in shapes.values():
        for (ci, si), (parts, energy, cross) in table.items():
            x0 = symbols[ci]
            expected = (x0[0] * energy[0] + x0[2] * cross[0] - x0[3] * cross[1],
                        x0[1] * energy[0] + x0[2] * cross[1] + x0[3] * cross[0],
                        x0[0] * cross[0] + x0[1] * cross[1] + x0[2] * energy[1],
                        x0[1] * cross[0] - x0[0] * cross[1] + x0[3] * energy[1])
            if expected != parts:
                split_misses += 1

    # Per centre, each position takes its own extreme
    extremes = {}
    for shape, table in shapes.items():
        for ci in range(len(symbols)):
            parts = [table[ci, si][0] for si in range(len(symbols))]
            extremes[shape, ci] = ([min(part[k] for part in parts) for k in range(4)],
                                   [max(part[k] for part in parts) for k in range(4)])
    low = [None] * 4
    high = [None] * 4
    for ci in range(len(symbols)):
        for k in range(4):
            total_low = sum(extremes[shape, ci][0][k] for shape in group_shapes)
            total_high = sum(extremes[shape, ci][1][k] for shape in group_shapes)
            low[k] = total_low if low[k] is None else min(low[k], total_low)
            high[k] = total_high if high[k] is None else max(high[k], total_high)

    # Energies do not depend on the centre
    energy_low = [0, 0]
    energy_high = [0, 0]
    for shape in group_shapes:
        for side in range(2):
            values = [shapes[shape][0, si][1][side] for si in range(len(symbols))]
            energy_low[side] += min(values)
            energy_high[side] += max(values)

    return {
        "low": low,
        "high": high,
        "positions": len(groups),
        "combinations": len(symbols) ** (len(groups) + 1),
        "split_misses": split_misses,
        "split_cases": sum(len(table) for table in shapes.values()),
        "energy_low": energy_low,
        "energy_high": energy_high,
    }


# ----------------------------------------------------------------
# Claims
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Exhaustive search of the lane's class-sum value ranges")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    arguments = parser.parse_args()

    results = []

    def claim(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    try:
        package = Parameters(read_text(arguments.root, PACKAGE), PACKAGE)
        classes = package["K"]
        stored_width = package["WS"]
        lane_symbols = package["LANE_SYMS"]
        class_sum_text = read_text(arguments.root, CLASS_SUM)
        common = Parameters(class_sum_text, CLASS_SUM, known={"LANE_SYMS": lane_symbols, "K": classes})
        reach = common["REACH"]
        center = common["CENTER"]
        rule = PairRule(reach, common["PRODUCT_LIMIT"], classes)
        widths = {}
        for cls in (1, 3):
            per_class = Parameters(class_sum_text, CLASS_SUM, known={"LANE_SYMS": lane_symbols, "K": classes,
                                                                     "WS": stored_width, "CLASS": cls},
                                   functions=rule.functions(cls))
            widths[cls] = (per_class["HALF_W"], per_class["SHIFTED_W"], per_class["STORED_MAX"])
        spec_counts, spec_total = spec_pair_counts(read_text(arguments.root, SPEC), classes)
    except Unreadable as error:
        print(f"FAIL inputs: {error}")
        print("CLASS SEARCH FAIL: inputs not read")
        return 1

    print(f"inputs: K = {classes}, Ws = {stored_width}, lane window {lane_symbols} symbols, "
          f"offsets -{reach} to +{reach}, |m n| <= {rule.product_limit}")
    symbols = decision_levels()
    stored_low = -(1 << (stored_width - 1))
    stored_high = (1 << (stored_width - 1)) - 1

    # Pair set against the specification
    counts = {cls: len(rule.pairs(cls)) for cls in range(classes)}
    window_ok = all(0 <= p < lane_symbols for cls in range(classes) for m, n in rule.pairs(cls)
                    for p in pair_positions(center, m, n))
    claim("pair set as the specification's table", counts == spec_counts and sum(counts.values()) == spec_total
          and window_ok,
          f"pairs per class {counts}, the specification {spec_counts}, {sum(counts.values())} of "
          f"{spec_total} in all, every position inside the lane window: {window_ok}")

    # Class 1
    pairs_1 = rule.pairs(1)
    low, high, combinations, residues = term_bounds(symbols, center, pairs_1)
    claim("class 1 sums are multiples of four",
          len(pairs_1) > 0 and residues == {0},
          f"{len(pairs_1)} pairs, {combinations:,} decision combinations at their own positions, "
          f"every triplet component modulo 4 in {sorted(residues)}, so every S/2 + 8 is even")

    half_width, shifted_width, stored_max = widths[1]
    claim("class 1 negative clamp compare is never true",
          shifted_width <= stored_width and stored_max == stored_high,
          f"the shifted sum has {shifted_width} bits (half sum {half_width}), Ws = {stored_width}, so no "
          f"operand of the compare lies below {stored_low}")

    rounded_low = [rounded(value) for value in low]
    rounded_high = [rounded(value) for value in high]
    claim("class 1 rounded sums inside the stored range",
          min(rounded_low) >= stored_low and max(rounded_high) <= stored_high,
          f"bound over every pair's own range: rounded sums in {min(rounded_low)} to {max(rounded_high)}, "
          f"stored range {stored_low} to {stored_high}")

    # Class 3
    pairs_3 = rule.pairs(3) if classes > 3 else []
    search = axis_search(symbols, center, pairs_3) if pairs_3 else None
    if search is None:
        claim("class 3 exact search", False,
              f"{len(pairs_3)} pairs, not all holding the centre symbol, so no exact search")
    else:
        claim("class 3 sums split into energy and cross terms",
              search["split_misses"] == 0,
              f"{len(pairs_3)} pairs on {search['positions']} positions, {search['split_cases']:,} cases, "
              f"{search['split_misses']} differ from x(0) energy_x + y(0) cross")

        clamp = ((1 << (stored_width - 1)) ^ (1 << CLAMP_BIT)) - (1 << stored_width)
        low3 = [rounded(value) for value in search["low"]]
        high3 = [rounded(value) for value in search["high"]]
        ranges = ", ".join(f"{name} {lo} to {hi}" for name, lo, hi in zip(COMPONENTS, low3, high3))
        claim("class 3 rounded sums above the mutated negative clamp",
              min(low3) >= clamp,
              f"{search['combinations']:.3g} decision combinations, exact: {ranges}; "
              f"clamp {stored_low}, mutated {clamp}")

        half_low = [value // 2 for value in search["energy_low"]]
        half_high = [value // 2 for value in search["energy_high"]]
        even = all(value % 2 == 0 for value in search["energy_low"] + search["energy_high"])
        claim(f"class 3 energy rows below {1 << ROW_BIT}",
              even and min(half_low) >= 0 and 3 * max(half_high) < (1 << ROW_BIT),
              f"half-scale energy x {half_low[0]} to {half_high[0]}, y {half_low[1]} to {half_high[1]}, "
              f"triple at most {3 * max(half_high)}, so bit {ROW_BIT} of a row is 0")

    failed = results.count(False)
    if failed:
        print(f"CLASS SEARCH FAIL: {failed} of {len(results)} claims")
        return 1
    print(f"CLASS SEARCH PASS: {len(results)} claims")
    return 0


if __name__ == "__main__":
    sys.exit(main())
