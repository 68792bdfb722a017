#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_by_kind.py : cell area of one or two layouts by kind and by unit
# ----------------------------------------------------------------------------

# Reads the COMPONENTS of each final DEF and the cell sizes of the LEF
# files, and prints one table of cells, area and SLVT cells for every kind
# of cell, then one of the registers and named cells by unit. Fillers, tap
# and edge cells are left out, as in the layout's cell area; macros are
# counted apart. Kinds follow the names that the flow gives its cells:
#   clock tree   clkbuf*                  hold cells    hold*
#   port buffers input*, output*          repair        rebuffer*, split*,
#   spares       spare_*                                max_length*, load_slew*,
#   logic        the rest: synthesized                  remap*, wire*
#                cells (_N_) and cells that keep their RTL name
# Synthesis is flat, so a synthesized cell's name holds no unit: the unit
# table counts the cells that keep a hierarchical name (registers, clock
# gates, lane cells) and lists the rest as one row.
# A component whose master has no size in the LEF files fails the script.

import argparse
import re
import sys
from collections import defaultdict

LEFT_OUT = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
KINDS = [("clock tree", re.compile(r"^clkbuf")),
         ("hold cells", re.compile(r"^hold\d")),
         ("port buffers", re.compile(r"^(input|output)\d")),
         ("repair", re.compile(r"^(rebuffer|split|max_length|load_slew|remap|wire)\d")),
         ("spares", re.compile(r"^spare_")),
         ("logic", re.compile(r""))]


def fail(text):
    print("FAIL area by kind: " + text)
    sys.exit(1)


def sizes(lefs):
    found = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    found[name] = float(words[1]) * float(words[3].rstrip(";"))
    return found


def components(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    cells.append((words[1], words[2]))
    fail(f"no COMPONENTS section in {path}")


def unit(name):
    # g_pipe[1].u_pipe.x -> pipe 1; u_msg.g_mc[0].x -> u_msg
    name = name.replace("\\", "")
    match = re.match(r"g_pipe\[(\d+)\]", name)
    if match:
        return "pipe " + match.group(1)
    if re.match(r"u_[a-z]+", name):
        return name.split(".")[0].split("/")[0]
    return "synthesized, no unit in the name"


def tally(path, size_of, macros):
    kinds = defaultdict(lambda: [0, 0.0, 0])
    units = defaultdict(lambda: [0, 0.0, 0])
    for name, master in components(path):
        if LEFT_OUT.match(name):
            continue
        if master not in size_of:
            fail(f"{master} of {name} has no size in the LEF files")
        area = size_of[master]
        slvt = 1 if master.endswith("_SL") else 0
        if master in macros:
            kind = "macros"
        else:
            kind = next(label for label, pattern in KINDS if pattern.match(name))
        for table, key in ((kinds, kind), (units, unit(name) if kind == "logic" else None)):
            if key is None:
                continue
            table[key][0] += 1
            table[key][1] += area
            table[key][2] += slvt
    return kinds, units


def print_table(title, names, tables, labels):
    width = max(len(name) for name in names + ["total, macros apart"])
    print(title)
    print()
    rule = "=" * width + "".join("  ========  ==========  ======" for _ in tables)
    print(rule)
    print(f"{'':<{width}}" + "".join(f"  {label:<34}"[:32] for label in labels))
    print(f"{'Kind or unit':<{width}}" + "".join("  Cells     Area (um2)  SLVT  " for _ in tables))
    print(rule)
    for name in names:
        row = f"{name:<{width}}"
        for table in tables:
            cells, area, slvt = table.get(name, [0, 0.0, 0])
            row += f"  {cells:>8}  {area:>10.1f}  {slvt:>6}"
        print(row)
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="final DEF files, each as LABEL=PATH")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    size_of = sizes(args.lef)
    labels, kind_tables, unit_tables = [], [], []
    for item in args.defs:
        if "=" not in item:
            fail(f"{item} is not LABEL=PATH")
        label, path = item.split("=", 1)
        kinds, units = tally(path, size_of, set(args.macros))
        total = [sum(v[i] for k, v in kinds.items() if k != "macros") for i in range(3)]
        kinds["total, macros apart"] = total
        labels.append(label)
        kind_tables.append(kinds)
        unit_tables.append(units)

    kind_names = [label for label, _ in KINDS] + ["total, macros apart", "macros"]
    print_table("Cell area by kind", kind_names, kind_tables, labels)
    unit_names = sorted({name for table in unit_tables for name in table},
                        key=lambda name: (name.startswith("synthesized"), name))
    print_table("Cells of kind logic by unit", unit_names, unit_tables, labels)


if __name__ == "__main__":
    main()
