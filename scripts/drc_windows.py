# ----------------------------------------------------------------------------
# drc_windows.py : distinct DRC windows over sign-off runs
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/drc_windows.py [--grid COLUMNS ROWS WIDTH HEIGHT] OUT/drc [OUT/drc ...]
# A window is known by the extent of its clip's M1 shapes (layer 2/0), to
# half a micron. With --grid it is placed on the die's grid of windows by
# the centre of its clip's M5 straps in x (layer 50/0) and M6 straps in y
# (layer 60/0), which the grid runs over every window, macros included.

import glob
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


def main():
    arguments = sys.argv[1:]
    grid = None
    if arguments[:1] == ["--grid"]:
        columns, rows, width, height = arguments[1:5]
        grid = (int(columns), int(rows), float(width), float(height))
        arguments = arguments[5:]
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
    print("windows not judged: %d of %d" % (columns * rows - len(union), columns * rows))
    for row in range(rows):
        missing = [column for column in range(columns) if (column, row) not in union]
        if missing:
            print("row %2d (y from %5.1f um): %2d, columns %s" % (row, row * height / rows, len(missing), ranges(missing)))


if __name__ == "__main__":
    main()
