"""Global Activ and GatPoly density of a filled block GDS over its boundary
shape (189/0), as the kit's density deck divides them. A measurement beside
sign-off, for trials that sign-off does not run.

    $PYTHON_EXE scripts/density_global.py FILLED.gds
"""
import sys

import klayout.db as db

LAYERS = [("Activ", [(1, 0), (1, 20), (1, 22)]), ("GatPoly", [(5, 0), (5, 22)])]


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cells()[0]
    boundary_index = layout.find_layer(189, 0)
    if boundary_index is None:
        print("FAIL density_global: no boundary shape (189/0)")
        return 1
    boundary = db.Region(top.shapes(boundary_index))
    if boundary.is_empty():
        print("FAIL density_global: empty boundary shape (189/0)")
        return 1
    for name, pairs in LAYERS:
        shapes = db.Region()
        for pair in pairs:
            index = layout.find_layer(*pair)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        inside = shapes.merged() & boundary
        print(f"{name} {100 * inside.area() / boundary.area():.2f}% of the boundary "
              f"({inside.area() * layout.dbu ** 2:.0f} um2)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
