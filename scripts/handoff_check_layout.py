"""Loads a hand-off folder's GDS and LEF in KLayout and holds them to each other."""

import argparse
import collections
import os
import sys

import pya

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def layer_numbers(map_file):
    numbers = {}
    with open(map_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] in METALS and words[1].startswith("NET"):
                numbers[words[0]] = int(words[2])
    missing = [metal for metal in METALS if metal not in numbers]
    if missing:
        raise SystemExit(f"FAIL {map_file}: no layer number for {' '.join(missing)}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("top")
    args = parser.parse_args()
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    numbers = layer_numbers(map_file)
    gds_file = os.path.join(args.folder, f"{args.top}.gds")
    lef_file = os.path.join(args.folder, f"{args.top}.lef")
    failures = []

    # GDS
    gds = pya.Layout()
    gds.read(gds_file)
    tops = [cell.name for cell in gds.top_cells()]
    print(f"gds {gds_file}: {gds.cells()} cells, top cells {' '.join(tops)}, dbu {gds.dbu} um")
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected [{args.top}]")
    top = gds.cell(args.top)
    if top is None:
        raise SystemExit(f"FAIL no cell {args.top} in {gds_file}")
    layers = sorted((gds.get_info(index).layer, gds.get_info(index).datatype) for index in gds.layer_indexes())
    print(f"gds layers ({len(layers)}): {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
    print(f"gds box (um): {top.dbbox()}")

    # Pin labels of the top cell, by metal
    labels = collections.defaultdict(dict)
    for metal, number in numbers.items():
        index = gds.find_layer(number, 25)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels[metal][shape.text_string] = shape.text_dtrans.disp

    # LEF, with each pin shape named
    lef = pya.Layout()
    options = pya.LoadLayoutOptions()
    options.lefdef_config.map_file = map_file
    options.lefdef_config.produce_pin_names = True
    options.lefdef_config.pin_property_name = 1
    lef.read(lef_file, options)
    macro = lef.cell(args.top)
    if macro is None:
        raise SystemExit(f"FAIL no macro {args.top} in {lef_file}")
    pins = collections.defaultdict(lambda: collections.defaultdict(pya.Region))
    obstructions = {}
    for metal, number in numbers.items():
        index = lef.find_layer(number, 2)
        if index is not None:
            for shape in macro.shapes(index).each():
                name = shape.property(1)
                if name is not None:
                    pins[metal][name].insert(shape.polygon)
        index = lef.find_layer(number, 4)
        obstructions[metal] = pya.Region(macro.shapes(index)) if index is not None else pya.Region()
    outline = lef.find_layer(189, 4)
    die = pya.Region(macro.shapes(outline)) if outline is not None else pya.Region()
    print(f"lef {lef_file}: macro {args.top}, size {die.bbox()}, "
          f"{sum(len(names) for names in pins.values())} pin shapes by metal, "
          f"obstructions on {' '.join(metal for metal in METALS if not obstructions[metal].is_empty())}")
    if die.is_empty():
        failures.append("the LEF has no outline")
    elif abs(die.bbox().width() * lef.dbu - top.dbbox().width()) > 1 or \
            abs(die.bbox().height() * lef.dbu - top.dbbox().height()) > 1:
        failures.append(f"LEF size {die.bbox()} against GDS {top.dbbox()}")

    # Every LEF pin has a label of its name on its metal, inside one of its
    # shapes, and every label of the top cell is a LEF pin
    scale = lef.dbu / gds.dbu
    for metal in METALS:
        lef_names = set(pins[metal])
        gds_names = set(labels[metal])
        for name in sorted(lef_names - gds_names):
            failures.append(f"{metal}: LEF pin {name} has no label in the GDS")
        for name in sorted(gds_names - lef_names):
            failures.append(f"{metal}: GDS label {name} is no LEF pin")
        for name in sorted(lef_names & gds_names):
            point = labels[metal][name]
            spot = pya.Region(pya.Box(round(point.x / lef.dbu) - 1, round(point.y / lef.dbu) - 1,
                                      round(point.x / lef.dbu) + 1, round(point.y / lef.dbu) + 1))
            if (spot & pins[metal][name]).is_empty():
                failures.append(f"{metal}: label {name} at {point} lies outside its LEF pin")
        if lef_names or gds_names:
            print(f"{metal}: {len(lef_names)} LEF pins, {len(gds_names)} GDS labels, {len(lef_names & gds_names)} matched")

    # Where the LEF leaves a metal free, the GDS must be empty on it
    for metal, number in numbers.items():
        taken = obstructions[metal].dup()
        for shapes in pins[metal].values():
            taken += shapes
        free = (die - taken).merged()
        if free.is_empty():
            continue
        found = 0
        for datatype in (0, 2, 22):
            index = gds.find_layer(number, datatype)
            if index is None:
                continue
            for polygon in free.each():
                box = polygon.bbox().transformed(pya.ICplxTrans(scale))
                shapes = pya.Region(top.begin_shapes_rec_overlapping(index, box))
                found += (shapes & free.transformed(pya.ICplxTrans(scale))).count()
        area = free.area() * lef.dbu * lef.dbu
        print(f"{metal}: {area:.0f} um2 left free by the LEF, {found} GDS shapes there")
        if found:
            failures.append(f"{metal}: {found} GDS shapes where the LEF has no obstruction or pin")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"pass {args.top}: GDS and LEF agree")


if __name__ == "__main__":
    main()
