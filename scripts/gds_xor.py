"""XOR of two GDS files of one level on every layer but the fill and the
boundary, cell by cell: each cell's own shapes layer by layer, and its
placements of child cells as a set. Equal cells and placements give an equal
layout through the whole hierarchy. Fails on any difference.

    $PYTHON_EXE scripts/gds_xor.py OLD.gds NEW.gds TOP
"""
import sys

import klayout.db as db

FILL_DATATYPE = 22
BOUNDARY = (189, 0)


def skipped(info):
    return info.datatype == FILL_DATATYPE or (info.layer, info.datatype) == BOUNDARY


def placements(layout, cell):
    return sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans), inst.is_regular_array())
                  for inst in cell.each_inst())


def main():
    if len(sys.argv) != 4:
        print("usage: gds_xor.py OLD.gds NEW.gds TOP")
        return 2
    old_path, new_path, top = sys.argv[1:4]
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(top):
            print(f"FAIL gds_xor: {path} has no cell {top}")
            return 1
        layouts.append(layout)
    old, new = layouts

    old_cells = {old.cell(index).name for index in old.cell(top).called_cells()} | {top}
    new_cells = {new.cell(index).name for index in new.cell(top).called_cells()} | {top}
    failures = []
    if old_cells != new_cells:
        failures.append(f"cells differ: {len(old_cells - new_cells)} gone, {len(new_cells - old_cells)} new")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not skipped(info):
                keys.add((info.layer, info.datatype))

    compared = 0
    for name in sorted(old_cells & new_cells):
        old_cell = old.cell(name)
        new_cell = new.cell(name)
        if placements(old, old_cell) != placements(new, new_cell):
            failures.append(f"{name}: placements differ")
        for key in sorted(keys):
            regions = []
            for layout, cell in ((old, old_cell), (new, new_cell)):
                index = layout.find_layer(db.LayerInfo(*key))
                regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                area = difference.area() * old.dbu * old.dbu
                failures.append(f"{name}: {key[0]}/{key[1]} XOR {area:.3f} um2 at {difference.bbox().to_dtype(old.dbu)}")
        compared += 1

    print(f"gds_xor: {compared} cells, {len(keys)} layers compared (fill datatype {FILL_DATATYPE} "
          f"and boundary {BOUNDARY[0]}/{BOUNDARY[1]} left out)")
    for failure in failures[:20]:
        print(f"FAIL gds_xor: {failure}")
    if failures:
        print(f"FAIL gds_xor: {len(failures)} differences")
        return 1
    print("pass gds_xor: every cell and placement the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
