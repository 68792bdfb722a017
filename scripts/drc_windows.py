# ----------------------------------------------------------------------------
# drc_windows.py : distinct DRC windows over sign-off runs
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/drc_windows.py [--grid COLUMNS ROWS WIDTH HEIGHT [--macros DEF LEF ...]] OUT/drc [OUT/drc ...]
# A window is known by the extent of its clip's M1 shapes (layer 2/0), to
# half a micron. With --grid it is placed on the die's grid of windows by
# the centre of its clip's M5 straps in x (layer 50/0) and M6 straps in y
# (layer 60/0), which the grid runs over every window, macros included.
# With --macros, the SRAMs' places in the DEF and their sizes in the LEF
# files class each window by the share of its area over a macro (half or
# more, under half, none), and the judged windows are counted by class. No
# window fits wholly inside a macro, which is 16.72 um wide. A macro of the DEF
# whose size no LEF gives fails the script.

import glob
import re
import sys

import klayout.db as db


def extent(layout, layer, datatype, clip):
    index = layout.find_layer(layer, datatype)
    shapes = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
    if shapes.is_empty():
        sys.exit("FAIL drc_windows: no shapes on layer %d/%d in %s" % (layer, datatype, clip))
    return shapes.bbox().to_dtype(layout.dbu)


def windows(folder, grid):
    found = set()
    clips = sorted(glob.glob(folder + "/window*.gds"))
    if not clips:
        sys.exit("FAIL drc_windows: no window clips in %s" % folder)
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        if grid is None:
            box = extent(layout, 2, 0, clip)
            found.add(tuple(round(2 * edge) for edge in (box.left, box.bottom, box.right, box.top)))
            continue
        columns, rows, width, height = grid
        straps_x = extent(layout, 50, 0, clip)
        straps_y = extent(layout, 60, 0, clip)
        column = int((straps_x.left + straps_x.right) / 2 / (width / columns))
        row = int((straps_y.bottom + straps_y.top) / 2 / (height / rows))
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit("FAIL drc_windows: %s lies off the %d x %d grid" % (clip, columns, rows))
        found.add((column, row))
    return found


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S*) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        if master not in sizes:
            sys.exit("FAIL drc_windows: %s of %s has no size in the LEF files" % (master, name))
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes.append((int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h))
    if not boxes:
        sys.exit("FAIL drc_windows: no macro in %s" % def_path)
    return boxes


def window_class(column, row, grid, boxes):
    columns, rows, width, height = grid
    x0, y0 = column * width / columns, row * height / rows
    x1, y1 = x0 + width / columns, y0 + height / rows
    covered = 0.0
    for bx0, by0, bx1, by1 in boxes:
        dx = min(x1, bx1) - max(x0, bx0)
        dy = min(y1, by1) - max(y0, by0)
        if dx > 0 and dy > 0:
            covered += dx * dy
    share = covered / ((x1 - x0) * (y1 - y0))
    return "half or more" if share >= 0.5 else "under half" if share > 0 else "clear of macros"


def main():
    arguments = sys.argv[1:]
    grid = None
    boxes = None
    if arguments[:1] == ["--grid"]:
        columns, rows, width, height = arguments[1:5]
        grid = (int(columns), int(rows), float(width), float(height))
        arguments = arguments[5:]
        if arguments[:1] == ["--macros"]:
            def_path = arguments[1]
            lefs = []
            arguments = arguments[2:]
            while arguments and arguments[0].endswith(".lef"):
                lefs.append(arguments.pop(0))
            boxes = macro_boxes(def_path, lefs)
    if not arguments:
        sys.exit("FAIL drc_windows: no sign-off drc folder given")
    union = set()
    for folder in arguments:
        drawn = windows(folder, grid)
        union |= drawn
        print("%-50s %4d windows, %4d in all so far" % (folder, len(drawn), len(union)))
    print("windows judged: %d" % len(union))
    if grid is None:
        return

    columns, rows, width, height = grid
    if boxes is not None:
        for kind in ("half or more", "under half", "clear of macros"):
            every = [(c, r) for c in range(columns) for r in range(rows)
                     if window_class(c, r, grid, boxes) == kind]
            judged = [cell for cell in every if cell in union]
            label = kind if kind == "clear of macros" else "with %s of their area over a macro" % kind
            print("windows %-45s %3d of %3d judged" % (label + ":", len(judged), len(every)))
    print("windows not judged: %d of %d" % (columns * rows - len(union), columns * rows))
    for row in range(rows):
        missing = [column for column in range(columns) if (column, row) not in union]
        if missing:
            print("row %2d (y from %5.1f um): %2d, columns %s" % (row, row * height / rows, len(missing), ranges(missing)))


if __name__ == "__main__":
    main()
