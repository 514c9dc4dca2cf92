"""Metal fill of a level's filled GDS as rectangles for extraction, one line
per rectangle with the LEF layer name and the corners in database units.

    $PYTHON_EXE scripts/fill_rects.py FILLED.gds TOP OUT.txt

Only the top cell's own fill is written, which is the fill that the level
draws. Activ and GatPoly fill is left out, since the kit's extraction rules
know no layer below Metal1.
"""
import os
import sys

import klayout.db as db

DBU = 0.001
FILL_DATATYPE = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FRONT_END = {"Activ": 1, "GatPoly": 5}


def fail(message):
    print(f"FAIL fill_rects: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        print("usage: fill_rects.py FILLED.gds TOP OUT.txt")
        return 2
    gds, top_name, out = sys.argv[1:4]

    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    layout = db.Layout()
    layout.read(gds)
    if abs(layout.dbu - DBU) > 1e-9:
        fail(f"{gds}: database unit {layout.dbu} um, expected {DBU}")
    names = [cell.name for cell in layout.top_cells()]
    if names != [top_name]:
        fail(f"{gds}: top cell {' '.join(names) or 'none'}, expected {top_name}")
    top = layout.top_cells()[0]

    def fill_of(number):
        index = layout.find_layer(db.LayerInfo(number, FILL_DATATYPE))
        region = db.Region()
        if index is not None:
            region = db.Region(top.shapes(index))
        region.merged_semantics = False
        return region

    # Squares that wires cut into polygons, as rectangles
    total = 0
    counts = []
    with open(out + ".tmp", "w") as handle:
        for name, number in METALS.items():
            shapes = fill_of(number)
            pieces = shapes.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
            rectangles = 0
            for polygon in pieces.each():
                if not polygon.is_box():
                    fail(f"{name} fill has a shape that is not Manhattan near {polygon.bbox()}")
                box = polygon.bbox()
                handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                rectangles += 1
            total += rectangles
            counts.append(f"{name} {shapes.count()} shapes, {rectangles} rectangles, "
                          f"{shapes.area() * DBU * DBU:.0f} um2")
    for line in counts:
        print(f"fill {line}")
    for name, number in FRONT_END.items():
        print(f"not written: {name} fill, {fill_of(number).count()} shapes")
    if total == 0:
        os.remove(out + ".tmp")
        fail(f"{gds}: no metal fill (datatype {FILL_DATATYPE}) in {top_name}")
    os.replace(out + ".tmp", out)
    print(f"wrote {out}: {total} rectangles from {gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
