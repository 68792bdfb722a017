#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_ends.py : sign-off hold ends under a margin
# ----------------------------------------------------------------------------

# python3 scripts/hold_ends.py SIGNOFF_DIR [MARGIN_PS]

# The tables give no clock for a macro's clock pin, so a macro end takes its
# capturing clock from the corner's hold report, which holds only the worst
# paths. Elsewhere it is shown as '-' and counted.

import glob
import os
import re
import sys

CLASSES = ["scan input", "D pin", "macro pin", "port", "other"]


class Unreadable(Exception):
    pass


def pin_class(pin, macro_pins, ports):
    if pin in ports:
        return "port"
    if pin in macro_pins:
        return "macro pin"
    if pin.endswith("/SI"):
        return "scan input"
    if pin.endswith("/D"):
        return "D pin"
    return "other"


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# One sign-off timing table
def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: no closing 'end' row, the table is cut short")

    table = {"ends": [], "macro_pins": set(), "ports": set(), "sinks": {},
             "input_clocks": {}, "worst_min": None}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack" and fields[1] == "min":
                if len(fields) != 7:
                    raise ValueError
                table["ends"].append((float(fields[4]) * 1000.0, fields[5], fields[6]))
            elif kind == "macro_pin":
                table["macro_pins"].add(fields[1])
            elif kind == "port":
                table["ports"].add(fields[1])
            elif kind == "sink":
                table["sinks"][instance(fields[2])] = fields[1]
            elif kind == "worst" and fields[1] == "min":
                table["worst_min"] = float(fields[2]) * 1000.0
            elif kind == "sdc" and fields[1] == "set_input_delay" and "-min" in fields:
                clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
                table["input_clocks"][fields[-1].removeprefix("ports:")] = clock
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: unparsed {kind} row")

    if not table["ends"] or table["worst_min"] is None:
        raise Unreadable(f"{path}: no hold slack rows")
    worst = min(slack for slack, _, _ in table["ends"])
    if abs(worst - table["worst_min"]) > 0.01:
        raise Unreadable(f"{path}: worst hold row {table['worst_min']:.3f} ps against {worst:.3f} ps in its slack rows")
    return table


# Clocks named in the hold report's path headers, for macro ends
def report_clocks(path):
    clocks = {}
    if not os.path.isfile(path):
        return clocks
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"Endpoint: (\S+)\s*\n\s*\([^)]*clocked by (\S+)\)", text):
        clocks[match.group(1)] = match.group(2)
    return clocks


def clock_of(pin, table, reported, launching):
    if pin in table["ports"]:
        return table["input_clocks"].get(pin, "-") if launching else "-"
    owner = instance(pin)
    if owner in table["sinks"]:
        return table["sinks"][owner]
    return reported.get(owner, "-")


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: hold_ends.py SIGNOFF_DIR [MARGIN_PS]", file=sys.stderr)
        return 1
    folder = sys.argv[1]
    try:
        margin = float(sys.argv[2]) if len(sys.argv) == 3 else 2.0
    except ValueError:
        print(f"FAIL hold_ends: margin '{sys.argv[2]}' is not a number")
        return 1

    paths = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    if not paths:
        print(f"FAIL hold_ends: no timing/MODE/CORNER/sta.tsv under {folder}")
        return 1

    rows = []
    counts = []
    try:
        for path in paths:
            corner_dir = os.path.dirname(path)
            mode, corner = corner_dir.split(os.sep)[-2:]
            table = read_table(path)
            reported = report_clocks(os.path.join(corner_dir, "hold.rpt"))
            under = [end for end in table["ends"] if end[0] < margin]
            counts.append((mode, corner, len(table["ends"]), len(under), table["worst_min"]))
            for slack, end, start in sorted(under):
                rows.append((mode, corner, slack, pin_class(end, table["macro_pins"], table["ports"]),
                             clock_of(start, table, reported, True),
                             clock_of(end, table, reported, False), end, start))
    except Unreadable as error:
        print(f"FAIL hold_ends: {error}")
        return 1

    # Tables read
    print(f"{'Mode':<6} {'Corner':<6} {'Ends':>7} {'Under':>6} {'Worst (ps)':>10}")
    for mode, corner, ends, under, worst in counts:
        print(f"{mode:<6} {corner:<6} {ends:>7} {under:>6} {worst:>+10.3f}")
    print()

    # Ends under the margin
    print(f"{'Mode':<6} {'Corner':<6} {'Hold (ps)':>9}  {'Class':<10} {'Launch':<9} {'Capture':<9} End / start")
    for mode, corner, slack, kind, launch, capture, end, start in rows:
        print(f"{mode:<6} {corner:<6} {slack:>+9.3f}  {kind:<10} {launch:<9} {capture:<9} {end}")
        print(f"{'':<45}from {start}")
    distinct = {row[6] for row in rows}
    by_class = {name: len({row[6] for row in rows if row[3] == name}) for name in CLASSES}
    summary = ", ".join(f"{count} {name}" for name, count in by_class.items() if count)
    print(f"\n{len(distinct)} ends under {margin:g} ps in {len(paths)} tables" + (f" ({summary})" if summary else ""))
    unnamed = {row[6] for row in rows if row[5] == "-" and row[3] != "port"}
    if unnamed:
        print(f"{len(unnamed)} of them with a capturing clock that no table names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
