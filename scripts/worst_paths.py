#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py : the worst setup paths by group and the worst hold ends
# ----------------------------------------------------------------------------

# Reads the reports of scripts/worst_paths.tcl (SS folder for setup, FF
# folder for hold) and prints, for each group, the worst paths with start,
# end, slack, corner, logic depth and the share of wire delay, then the
# worst hold ends. Logic depth counts the cells after the launch: the
# register's clock-to-output arc, or for a port the driver that the
# constraints give it, is not counted. Wire share is the wire delay over
# the path's delay from its start pin to its end pin. The pipeline stage is
# that of a register named stageN_*, else the unit that holds it.
# Every path of a report must parse, or the script fails.

import argparse
import re
import sys

LINE = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\(([^)]*)\))?\s*$")
GROUPS = [("input", ["setup_input.rpt"]), ("output", ["setup_output.rpt"]),
          ("macro", ["setup_macro_from.rpt", "setup_macro_to.rpt"]), ("register", ["setup_register.rpt"])]


def fail(text):
    print("FAIL worst paths: " + text)
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def place_of(name):
    match = re.search(r"stage(\d+)_", name)
    if match:
        return "stage " + match.group(1)
    # The message unit's lane registers carry their stage as a suffix, as
    # kind8 or extra9; the macros are read at stage 4 (target and SRQ
    # contexts) and stage 8 (message contexts), which registers at 9
    match = re.search(r"u_msg\.g_lane\[\d+\]\.[a-z_]+?(\d+)(\[|\$|$)", name)
    if match:
        return "stage " + match.group(1)
    if re.search(r"\.g_(tc|srq)\[\d+\]\.u_(tc|srq)\.u_macro$", name):
        return "stage 4 macro"
    if re.search(r"u_msg\.g_mc\[\d+\]\.u_mc\.u_macro$", name):
        return "stage 8 macro"
    if re.search(r"u_msg\.g_mc\[\d+\]\.syndrome", name):
        return "stage 9"
    if "/" not in name and "." not in name and "$" not in name:
        return "port"
    parts = re.sub(r"[./]?[^./]*\$.*$", "", name).split(".")
    return ".".join(parts[:3]) if parts and parts[0] else name


def parse(path, corner):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end_match or not slack_match:
            fail("%s: a path without endpoint or slack after %s" % (path, start))
        end = end_match.group(1)
        arrival_part = block.split("data arrival time")[0]
        lines = [LINE.search(line) for line in arrival_part.splitlines()]
        lines = [match.groups() for match in lines if match]
        first = next((index for index, line in enumerate(lines)
                      if line[3] == start or line[3].startswith(start + "/")), None)
        if first is None:
            fail("%s: start pin of %s not found" % (path, start))
        data = lines[first:]
        if len(data) < 2:
            fail("%s: path %s to %s has no data arcs" % (path, start, end))
        start_cell = data[0][4] or ""
        depth, wire = 0, 0.0
        for previous, line in zip(data[1:], data[2:]):
            delay = float(line[0])
            if instance(line[3]) == instance(previous[3]) and line[4] not in ("in", "out"):
                depth += 1
            else:
                wire += delay
        total = float(data[-1][1]) - float(data[0][1])
        cells = {line[4] for line in data}
        found.append({
            "start": start, "end": end, "slack": float(slack_match.group(1)), "corner": corner,
            "depth": depth, "wire": wire, "total": total,
            "share": 100.0 * wire / total if total > 0 else 0.0,
            "macro": any(cell and cell.startswith("fakeram") for cell in cells),
            "port": start_cell == "in" or (data[-1][4] or "") == "out",
        })
    return found


def unique(paths):
    seen, kept = set(), []
    for path in sorted(paths, key=lambda path: path["slack"]):
        if path["end"] in seen:
            continue
        seen.add(path["end"])
        kept.append(path)
    return kept


def table(title, rows, columns):
    print(title)
    print()
    widths = [max(len(header), *(len(row[index]) for row in rows)) if rows else len(header)
              for index, header in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(columns, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("setup_dir", help="folder of the SS reports")
    parser.add_argument("hold_dir", help="folder of the FF reports, or - for none, as at placement")
    parser.add_argument("--count", type=int, default=10, help="paths for each group")
    parser.add_argument("--holds", type=int, default=5, help="hold ends")
    arguments = parser.parse_args()

    columns = ["Start", "Stage", "End", "Stage", "Slack ps", "Corner", "Depth", "Wire %"]
    for group, files in GROUPS:
        paths = [path for name in files for path in parse("%s/%s" % (arguments.setup_dir, name), "SS")]
        if group == "register":
            paths = [path for path in paths if not path["macro"] and not path["port"]]
        paths = unique(paths)[:arguments.count]
        if not paths:
            fail("no %s paths in %s" % (group, arguments.setup_dir))
        rows = [[path["start"], place_of(path["start"]), path["end"], place_of(path["end"]),
                 "%+.1f" % path["slack"], path["corner"], str(path["depth"]), "%.0f" % path["share"]]
                for path in paths]
        table("Worst setup paths, %s group" % group, rows, columns)

    if arguments.hold_dir == "-":
        return
    holds = unique(parse("%s/hold.rpt" % arguments.hold_dir, "FF"))[:arguments.holds]
    if not holds:
        fail("no hold paths in %s" % arguments.hold_dir)
    rows = [[path["end"], place_of(path["end"]), path["start"], "%+.1f" % path["slack"], path["corner"]]
            for path in holds]
    table("Worst hold ends", rows, ["End", "Stage", "Start", "Slack ps", "Corner"])


if __name__ == "__main__":
    main()
