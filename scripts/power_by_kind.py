#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_by_kind.py : cell power of one or two sign-off runs by kind and unit
# ----------------------------------------------------------------------------

# Reads the per-instance power table that the sign-off command's power check
# writes (power/instances.tsv: instance, cell, internal, switching, leakage
# and total power in W, on the workload at TT) and prints the power in mW by
# the kinds and units of area_by_kind.py. The macros' rows are what their
# Liberty gives; sign-off's total adds its own figures for them, so the
# macro row here is not sign-off's macro power.
# A missing file, a missing column, a short or unparsed line, or a table
# without rows fails the script.

import argparse
import sys
from collections import defaultdict

from area_by_kind import KINDS, LEFT_OUT, unit

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    print("FAIL power by kind: " + text)
    sys.exit(1)


def tally(path, macros):
    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        rows = 0
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(COLUMNS):
                fail(f"{path}:{number}: {len(words)} fields, not {len(COLUMNS)}")
            name, master = words[0], words[1]
            try:
                watts = [float(word) * 1e3 for word in words[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures")
            rows += 1
            if LEFT_OUT.match(name):
                continue
            if master in macros:
                kind = "macros"
            else:
                kind = next(label for label, pattern in KINDS if pattern.match(name))
            for table, key in ((kinds, kind), (units, unit(name) if kind == "logic" else None)):
                if key is None:
                    continue
                table[key][0] += 1
                for i in range(4):
                    table[key][1 + i] += watts[i]
    if rows == 0:
        fail(f"{path}: no rows")
    return kinds, units


def print_table(title, names, tables, labels):
    width = max(len(name) for name in names + ["total, macros apart"])
    print(title)
    print()
    rule = "=" * width + "".join("  ========  ========  =========  =======  =======" for _ in tables)
    print(rule)
    print(f"{'':<{width}}" + "".join(f"  {label:<47}"[:49] for label in labels))
    print(f"{'Kind or unit':<{width}}" + "".join("  Cells     Internal  Switching  Leakage  Total  " for _ in tables))
    print(rule)
    for name in names:
        row = f"{name:<{width}}"
        for table in tables:
            cells, internal, switching, leakage, total = table.get(name, [0, 0.0, 0.0, 0.0, 0.0])
            row += f"  {cells:>8}  {internal:>8.2f}  {switching:>9.2f}  {leakage:>7.2f}  {total:>7.2f}"
        print(row)
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of a sign-off run, as LABEL=PATH")
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    labels, kind_tables, unit_tables = [], [], []
    for item in args.tables:
        if "=" not in item:
            fail(f"{item} is not LABEL=PATH")
        label, path = item.split("=", 1)
        kinds, units = tally(path, set(args.macros))
        kinds["total, macros apart"] = [sum(v[i] for k, v in kinds.items() if k != "macros")
                                        for i in range(5)]
        labels.append(label)
        kind_tables.append(kinds)
        unit_tables.append(units)

    kind_names = [label for label, _ in KINDS] + ["total, macros apart", "macros"]
    print_table("Cell power in mW by kind, workload at TT", kind_names, kind_tables, labels)
    unit_names = sorted({name for table in unit_tables for name in table},
                        key=lambda name: (name.startswith("synthesized"), name))
    print_table("Power in mW of kind logic by unit", unit_names, unit_tables, labels)


if __name__ == "__main__":
    main()
