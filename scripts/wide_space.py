"""Spacing beside wide metal lines (the kit's rules M1.e, M1.f and Mn.e, Mn.f).

The kit's deck measures these rules from the metal to its own wide part, and
a separation check between two layers skips every shape that both layers
hold. A space between two wide shapes, or between a wide line and a notch of
its own polygon, is then never measured. Here each edge of a wide part is
held against every facing metal edge, in the merged layer.

    python3 scripts/wide_space.py LAYOUT.gds [LAYOUT.gds ...]
    python3 scripts/wide_space.py --self-test

Exits 1 on any marker, and 2 when a layout can't be read or holds no metal.
"""

import argparse
import sys

import klayout.db as db

# Layer, datatype, then (rule, line width over which, space, run over which) in um
RULES = {
    "Metal1": ((8, 0), [("M1.e", 0.30, 0.22, 1.0), ("M1.f", 10.0, 0.60, 10.0)]),
    "Metal2": ((10, 0), [("M2.e", 0.39, 0.24, 1.0), ("M2.f", 10.0, 0.60, 10.0)]),
    "Metal3": ((30, 0), [("M3.e", 0.39, 0.24, 1.0), ("M3.f", 10.0, 0.60, 10.0)]),
    "Metal4": ((50, 0), [("M4.e", 0.39, 0.24, 1.0), ("M4.f", 10.0, 0.60, 10.0)]),
    "Metal5": ((67, 0), [("M5.e", 0.39, 0.24, 1.0), ("M5.f", 10.0, 0.60, 10.0)]),
}


def markers(metal, dbu, width, space, run):
    """Edge pairs closer than space, one edge on a line wider than width."""
    half = int(round(width / dbu / 2))
    wide = metal.sized(-half).sized(half)
    if wide.is_empty():
        return []
    edges = metal.edges()
    wide_edges = edges & wide.edges()
    pairs = wide_edges.separation_check(
        edges, int(round(space / dbu)), False, db.Edges.Projection, None,
        int(round(run / dbu)) + 1, None)
    # Two wide edges facing each other are found from both sides
    seen = {}
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        seen.setdefault(key, pair)
    return list(seen.values())


def check(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {path}: {len(tops)} top cells")
        return 2
    top = tops[0]
    store = db.DeepShapeStore()
    store.threads = 4
    failed = 0
    metal_found = False
    for name, ((number, datatype), rules) in RULES.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            print(f"{top.name} {name}: no shapes")
            continue
        metal = db.Region(top.begin_shapes_rec(index), store)
        metal.merge()
        if metal.is_empty():
            print(f"{top.name} {name}: no shapes")
            continue
        metal_found = True
        for rule, width, space, run in rules:
            found = sorted(markers(metal, layout.dbu, width, space, run),
                           key=lambda pair: (pair.bbox().center().y, pair.bbox().center().x))
            places = ", ".join(
                f"({pair.bbox().center().x * layout.dbu:.2f}, {pair.bbox().center().y * layout.dbu:.2f})"
                for pair in found[:5])
            if found:
                failed = 1
                more = f" and {len(found) - 5} more" if len(found) > 5 else ""
                print(f"FAIL {top.name} ({path}) {rule}: {len(found)} spaces under {space} um beside a line "
                      f"wider than {width} um over a run of more than {run} um at {places}{more}")
            else:
                print(f"pass {top.name} ({path}) {rule}: no space under {space} um beside a line wider "
                      f"than {width} um")
    if not metal_found:
        print(f"FAIL {path}: no metal on Metal1 to Metal5")
        return 2
    return failed


def self_test():
    """A stripe and its neighbours: two within the rule, three beside it."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_case")
    metal5 = layout.layer(67, 0)
    shapes = top.shapes(metal5)
    # Pad of a via stack 0.23 um above a 1.6 um strap, both wide: a marker
    shapes.insert(db.Box(0, 0, 20000, 1600))
    shapes.insert(db.Box(5000, 1830, 6930, 2450))
    # Narrow line 0.24 um beside a strap: clean
    shapes.insert(db.Box(30000, 0, 50000, 1600))
    shapes.insert(db.Box(30000, 1840, 50000, 2040))
    # Two narrow lines 0.21 um apart: clean
    shapes.insert(db.Box(60000, 0, 80000, 200))
    shapes.insert(db.Box(60000, 410, 80000, 610))
    # Narrow line 0.23 um beside a strap: a marker
    shapes.insert(db.Box(90000, 0, 110000, 1600))
    shapes.insert(db.Box(90000, 1830, 110000, 2030))
    # Notch of one polygon, 0.23 um over a strap: a marker
    shapes.insert(db.Box(120000, 0, 140000, 1600))
    shapes.insert(db.Box(120000, 1600, 120200, 3000))
    shapes.insert(db.Box(120200, 2800, 140000, 3000))
    shapes.insert(db.Box(120400, 1830, 140000, 2000))
    metal = db.Region(top.begin_shapes_rec(metal5))
    metal.merge()
    found = markers(metal, layout.dbu, 0.39, 0.24, 1.0)
    places = sorted((pair.bbox().left, pair.bbox().bottom) for pair in found)
    expected = [(5000, 1600), (90000, 1600), (120400, 1600)]
    if places != expected:
        print(f"FAIL self-test: markers at {places}, expected {expected}")
        return 1
    print(f"pass self-test: markers at {places}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    result = self_test() if arguments.self_test else 0
    if not arguments.layouts and not arguments.self_test:
        parser.error("give a layout or --self-test")
    for path in arguments.layouts:
        try:
            result = max(result, check(path))
        except (RuntimeError, OSError) as error:
            print(f"FAIL {path}: {error}")
            result = 2
    return result


if __name__ == "__main__":
    sys.exit(main())
