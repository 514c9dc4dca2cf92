"""Worst 800 um window of each density layer in a filled block GDS, on the
window grid of the kit's density deck, both over the whole window (as the
deck judges it) and over the window's part inside the boundary shape
(189/0), and the highest window over its whole area (against the maxima).
A measurement beside sign-off, which reports only failing windows.

    $PYTHON_EXE scripts/density_windows.py FILLED.gds
"""
import sys

import klayout.db as db

LAYERS = [("Activ", [(1, 0), (1, 20), (1, 22)]), ("GatPoly", [(5, 0), (5, 22)]),
          ("Metal1", [(8, 0), (8, 22)]), ("Metal2", [(10, 0), (10, 22)]), ("Metal3", [(30, 0), (30, 22)]),
          ("Metal4", [(50, 0), (50, 22)]), ("Metal5", [(67, 0), (67, 22)]), ("TopMetal1", [(126, 0), (126, 22)])]
WINDOW_UM = 800.0
STEP_UM = 400.0


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cells()[0]
    boundary_index = layout.find_layer(189, 0)
    if boundary_index is None:
        print("FAIL density_windows: no boundary shape (189/0)")
        return 1
    inside = db.Region(top.shapes(boundary_index))
    box = inside.bbox()
    window = int(round(WINDOW_UM / layout.dbu))
    step = int(round(STEP_UM / layout.dbu))

    # The deck's grid from the lower left, with a last column and row that
    # end on the boundary's edges
    xs = list(range(box.left, box.right - window + 1, step)) + [box.right - window]
    ys = list(range(box.bottom, box.top - window + 1, step)) + [box.top - window]
    windows = [db.Box(x, y, x + window, y + window) for x in sorted(set(xs)) for y in sorted(set(ys))]

    for name, pairs in LAYERS:
        shapes = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        shapes.merge()
        worst_whole = worst_inside = highest = None
        for each in windows:
            area = (shapes & db.Region(each)).area()
            part = (inside & db.Region(each)).area()
            if part == 0:
                continue
            whole = (area / each.area(), each)
            within = (area / part, each)
            worst_whole = min(worst_whole or whole, whole, key=lambda item: item[0])
            worst_inside = min(worst_inside or within, within, key=lambda item: item[0])
            highest = max(highest or whole, whole, key=lambda item: item[0])

        def where(item):
            corner = item[1].to_dtype(layout.dbu)
            return f"{item[0] * 100:.2f}% at ({corner.left:.2f}, {corner.bottom:.2f})"
        print(f"{name}: worst window {where(worst_whole)} over the whole window, "
              f"{where(worst_inside)} inside the boundary; highest {where(highest)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
