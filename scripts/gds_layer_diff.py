"""Layers of a level's GDS that differ from its base: the top cell's own shapes
compared layer by layer (XOR), and its placements of child cells compared as
a set. Prints one line per layer and fails if a layer outside ALLOWED changed
or a placement differs.

    $PYTHON_EXE scripts/gds_layer_diff.py BASE.gds NEW.gds TOP [ALLOWED ...]
"""
import sys

import klayout.db as db

LAYERS = {(8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
          (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1",
          (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2"}


def is_via(name):
    return name.startswith("VIA_")


def routing_shapes(layout, top, index):
    """The top cell's own shapes and those of its vias, without the cells'."""
    cell = layout.cell(top)
    shapes = cell.begin_shapes_rec(index)
    others = [child for child in cell.each_child_cell() if not is_via(layout.cell(child).name)]
    shapes.unselect_cells(others)
    return shapes


def main():
    if len(sys.argv) < 4:
        print("usage: gds_layer_diff.py BASE.gds NEW.gds TOP [ALLOWED_LAYER ...]")
        return 2
    base_path, new_path, top = sys.argv[1:4]
    allowed = set(sys.argv[4:])
    layouts = []
    for path in (base_path, new_path):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(top):
            print(f"FAIL gds_layer_diff: {path} has no cell {top}")
            return 1
        layouts.append(layout)
    base, new = layouts

    # The stream has no layer names: routing layers by the kit's numbers
    names = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            names[(info.layer, info.datatype)] = LAYERS.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    failed = []
    changed = []
    for key in sorted(names):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            region = db.Region()
            if index is not None:
                region = db.Region(routing_shapes(layout, top, index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        label = names[key]
        if difference.is_empty():
            print(f"same     {label:>8}  {regions[1].count():>9} shapes")
            continue
        changed.append(label)
        print(f"changed  {label:>8}  {regions[0].count():>9} -> {regions[1].count():>9} shapes, "
              f"XOR {area:.3f} um2")
        if label not in allowed:
            failed.append(label)

    def placements(layout):
        cell = layout.cell(top)
        return sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans))
                      for inst in cell.each_inst() if not is_via(layout.cell(inst.cell_index).name))

    base_placements = placements(base)
    new_placements = placements(new)
    if base_placements != new_placements:
        gone = set(base_placements) - set(new_placements)
        added = set(new_placements) - set(base_placements)
        print(f"FAIL gds_layer_diff: placements differ, {len(gone)} gone, {len(added)} new, "
              f"e.g. {sorted(gone)[:2]} {sorted(added)[:2]}")
        return 1
    print(f"placements: {len(new_placements)} the same")
    if failed:
        print(f"FAIL gds_layer_diff: layers outside the allowed ones changed: {' '.join(failed)}")
        return 1
    print(f"pass gds_layer_diff: changed {' '.join(changed) if changed else 'nothing'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
