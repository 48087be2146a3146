# ------------------------------------------------------------------------------
# ldpc_schedule.py : decoder ROM order chosen against layer stalls
# ------------------------------------------------------------------------------
"""Order of row groups and block columns in the decoder's ROM.

The row groups of one layer touch disjoint rows and LLR words, and a row's
edges combine by order-free operations, so both orders are free. Adding a
constant k to every shift of a block row relabels its rows by k, and the
decoder then runs the row groups from k mod W on. The block columns of a row
are stored in the order in which the next layer needs the words that this
layer's last row group writes.

    python3 model/ldpc_schedule.py --write    search, then write the ROM and the table
    python3 model/ldpc_schedule.py --check    the committed table against a new search
    python3 model/ldpc_schedule.py --rst      the committed order as a table
    python3 model/ldpc_schedule.py            cycles of the base and the ROM order
"""

import argparse
import importlib
import os
import sys

import ldpc_codes

HERE = os.path.dirname(os.path.abspath(__file__))
ROM_PATH = os.path.normpath(os.path.join(HERE, "..", "rtl", "ldpc", "ldpc_base_rom.sv"))
TABLE_PATH = os.path.join(HERE, "ldpc_rom_order.py")

COLUMNS = ldpc_codes.COLUMNS
W_MAX = 10
SHIFT_LIMIT = 127

# Start rules of the decoder (specification, section 3.9). An edge issued in
# cycle u of a row group of degree d has its write presented in u + d + 9,
# and the stopping check of an iteration lets the next one start 2 d + 8
# cycles after the start of its last row group.
WRITE_DELAY = 9
RESTART = 8


def base_layers(rate):
    """Per layer, (column, shift) in increasing column order."""
    matrix = ldpc_codes.base_matrix(rate)
    return [[(c, row[c]) for c in range(COLUMNS) if row[c] >= 0] for row in matrix]


def rom_layers(rate, order):
    """Per layer, (column, shift + offset) in the ROM's order."""
    matrix = ldpc_codes.base_matrix(rate)
    layers = []
    for row, (offset, columns) in zip(matrix, order):
        layers.append([(c, row[c] + offset) for c in columns])
    return layers


def schedule(layers, w, iterations=3):
    """Start cycle of each row group over a few iterations."""
    pending = [[-1] * w for _c in range(COLUMNS)]
    starts = []
    previous_start = None
    previous_degree = 0
    restart = None
    for _iteration in range(iterations):
        first = True
        for layer in layers:
            degree = len(layer)
            slots = [(c, s % w) for c, s in layer]
            for group in range(w):
                start = 0
                if previous_start is not None:
                    start = previous_start + max(previous_degree, 2 * previous_degree - degree)
                if first and restart is not None:
                    start = max(start, restart)
                for c, b in slots:
                    start = max(start, pending[c][(group + b) % w])
                for e, (c, b) in enumerate(slots):
                    pending[c][(group + b) % w] = start + e + degree + WRITE_DELAY
                starts.append(start)
                previous_start = start
                previous_degree = degree
                first = False
        restart = previous_start + 2 * previous_degree + RESTART
    return starts


def iteration_cycles(layers, w):
    """Cycles from one iteration's first row group start to the next."""
    starts = schedule(layers, w)
    per_iteration = len(starts) // 3
    return starts[2 * per_iteration] - starts[per_iteration]


def column_order(rate, offsets, w=W_MAX):
    """Block columns of each row, those that the next layer reads first ahead."""
    matrix = ldpc_codes.base_matrix(rate)
    rows = len(matrix)
    order = []
    for layer in range(rows):
        row = matrix[layer]
        after = matrix[(layer + 1) % rows]
        following = (layer + 1) % rows

        def need(c):
            if after[c] < 0:
                return (w + 1, c)
            # row group of the next layer that reads this layer's last word of c
            group = (w - 1 + row[c] + offsets[layer] - after[c] - offsets[following]) % w
            return (group, c)

        order.append(sorted((c for c in range(COLUMNS) if row[c] >= 0), key=need))
    return order


def cost(rate, offsets):
    """W = 10 first, then the sum over W = 1 to 9."""
    order = list(zip(offsets, column_order(rate, offsets)))
    layers = rom_layers(rate, order)
    return (iteration_cycles(layers, W_MAX),
            sum(iteration_cycles(layers, w) for w in range(1, W_MAX)))


def search(rate):
    """Offsets layer by layer until none improves; layer 0 keeps offset 0."""
    matrix = ldpc_codes.base_matrix(rate)
    limits = [SHIFT_LIMIT - max(s for s in row if s >= 0) for row in matrix]
    offsets = [0] * len(matrix)
    best = cost(rate, offsets)
    improved = True
    while improved:
        improved = False
        for layer in range(1, len(matrix)):
            for k in range(min(limits[layer], ldpc_codes.Z_MAX - 1) + 1):
                trial = offsets[:layer] + [k] + offsets[layer + 1:]
                value = cost(rate, trial)
                if value < best:
                    best = value
                    offsets = trial
                    improved = True
    return list(zip(offsets, column_order(rate, offsets)))


def load_table():
    sys.path.insert(0, HERE)
    module = importlib.import_module("ldpc_rom_order")
    return {rate: [(offset, list(columns)) for offset, columns in rows]
            for rate, rows in module.ORDER.items()}


def check_order(rate, order):
    """Every row keeps its blocks, and every ROM shift fits the field."""
    matrix = ldpc_codes.base_matrix(rate)
    if len(order) != len(matrix):
        raise ValueError(f"rate {rate}: {len(order)} rows in the order, {len(matrix)} in the matrix")
    for r, (row, (offset, columns)) in enumerate(zip(matrix, order)):
        if sorted(columns) != [c for c in range(COLUMNS) if row[c] >= 0]:
            raise ValueError(f"rate {rate} row {r}: columns {columns} are not the row's blocks")
        if not 0 <= offset or max(row[c] for c in columns) + offset > SHIFT_LIMIT:
            raise ValueError(f"rate {rate} row {r}: offset {offset} does not fit the shift field")


def write_table(path, orders):
    lines = [
        "# " + "-" * 78,
        "# ldpc_rom_order.py : row offsets and block column order of the ROM",
        "# " + "-" * 78,
        "# Generated by model/ldpc_schedule.py --write; do not edit by hand.",
        "",
        "# Per rate and block row: (offset added to every shift, block columns in ROM order)",
        "ORDER = {",
    ]
    for rate in sorted(orders):
        lines.append(f"    {rate}: [")
        for offset, columns in orders[rate]:
            lines.append(f"        ({offset:2d}, {list(columns)}),")
        lines.append("    ],")
    lines.append("}")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def report(orders):
    for rate in sorted(orders):
        before = [iteration_cycles(base_layers(rate), w) for w in range(1, W_MAX + 1)]
        after = [iteration_cycles(rom_layers(rate, orders[rate]), w) for w in range(1, W_MAX + 1)]
        name = ldpc_codes.RATES[rate]["name"]
        print(f"rate {name}: W=10 iteration {before[-1]} -> {after[-1]} cycles; "
              f"W=1..9 {before[:-1]} -> {after[:-1]}")


def rst_table(orders):
    rows = []
    for rate in sorted(orders):
        name = ldpc_codes.RATES[rate]["name"]
        for r, (offset, columns) in enumerate(orders[rate]):
            rows.append((name if r == 0 else "", str(r), str(offset), " ".join(str(c) for c in columns)))
    widths = [max(len(row[k]) for row in rows + [("Rate", "Row", "k", "Block columns in ROM order")])
              for k in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(width) for h, width in zip(("Rate", "Row", "k", "Block columns in ROM order"), widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="search, write the ROM and the table")
    parser.add_argument("--check", action="store_true", help="compare the table with a new search")
    parser.add_argument("--rst", action="store_true", help="print the committed order as a table")
    args = parser.parse_args()

    if args.rst:
        print(rst_table(load_table()))
        return 0

    if args.write or args.check:
        found = {rate: search(rate) for rate in ldpc_codes.RATES}
        for rate, order in found.items():
            check_order(rate, order)
        if args.write:
            write_table(TABLE_PATH, found)
            ldpc_codes.write_rom(ROM_PATH, ldpc_codes.all_matrices(), found,
                                 "model/ldpc_schedule.py --write")
            print(f"wrote {os.path.relpath(TABLE_PATH)} and {os.path.relpath(ROM_PATH)}")
        else:
            table = load_table()
            if table != found:
                print("FAIL: the committed ROM order differs from a new search")
                return 1
            print("PASS: the committed ROM order is the search's")
        report(found)
        return 0

    report(load_table())
    return 0


if __name__ == "__main__":
    sys.exit(main())
