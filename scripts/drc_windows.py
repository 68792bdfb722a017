# ----------------------------------------------------------------------------
# drc_windows.py : distinct DRC windows over sign-off runs
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/drc_windows.py OUT/drc [OUT/drc ...]
# A window is known by the extent of its clip's M1 shapes (layer 2/0), to
# half a micron.

import glob
import sys

import klayout.db as db


def windows(folder):
    found = set()
    clips = sorted(glob.glob(folder + "/window*.gds"))
    if not clips:
        sys.exit("FAIL drc_windows: no window clips in %s" % folder)
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        layer = layout.find_layer(2, 0)
        shapes = db.Region(layout.top_cell().begin_shapes_rec(layer)) if layer is not None else db.Region()
        if shapes.is_empty():
            sys.exit("FAIL drc_windows: no M1 shapes in %s" % clip)
        box = shapes.bbox().to_dtype(layout.dbu)
        found.add(tuple(round(2 * edge) for edge in (box.left, box.bottom, box.right, box.top)))
    return found


def main():
    union = set()
    for folder in sys.argv[1:]:
        drawn = windows(folder)
        union |= drawn
        print("%-50s %4d windows, %4d in all so far" % (folder, len(drawn), len(union)))
    print("windows judged: %d" % len(union))


if __name__ == "__main__":
    main()
