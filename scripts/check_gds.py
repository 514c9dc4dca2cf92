"""Top metal layers and the keep-out in each level's filled GDS (run with $PYTHON_EXE)."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

TILE = "prach_tile"
BLOCK = "grazer_prach"
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
GDS = "13_fill.gds"

# The boundary layer marks the outline, which reaches round the keep-out
BOUNDARY_LAYER = 189

# Drawn metal for the spacing rule: shapes, pins and fill, not labels or boundaries
METAL_PURPOSES = ("drawing", "pin", "filler")

# TopMetal2 lines wider than this, side by side over the run length, need the spacing
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


class CannotRun(Exception):
    pass


def kit_layers(lyp_path):
    """Layer name -> {purpose: (layer, datatype)} from the kit's layer properties."""
    layers = {}
    for entry in lyp_path.read_text().split("<properties>")[1:]:
        name = re.search(r"<name>(\w+)\.(\w+)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)", entry)
        if name and source:
            layers.setdefault(name.group(1), {})[name.group(2)] = (int(source.group(1)), int(source.group(2)))
    for name in ROUTING + CUTS:
        if name not in layers or "drawing" not in layers[name]:
            raise CannotRun(f"{lyp_path} has no {name}.drawing")
    return layers


def tcl_setting(path, name):
    match = re.search(rf"^set {name} ([-0-9.]+)\s*$", path.read_text(), re.M)
    if not match:
        raise CannotRun(f"{path} sets no {name}")
    return float(match.group(1))


def keep_out(settings_path, tile_lef):
    """The keep-out box in um, by the block's outline rule from the tile's size."""
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", tile_lef.read_text(), re.M)
    if not match:
        raise CannotRun(f"{tile_lef} gives no SIZE")
    tile_width = float(match.group(1))
    channel = tcl_setting(settings_path, "channel")
    east_margin = tcl_setting(settings_path, "east_margin")
    tile_pitch = math.floor((tile_width + channel) / 0.48 + 1e-9) * 0.48
    keep_out_x = 2 * tile_pitch + tile_width + east_margin
    die_width = round(4 * keep_out_x / 3 / 0.48) * 0.48
    die_height = round(3 * die_width / 4 / 3.78) * 3.78
    keep_out_y = die_height - die_width / 4
    return (keep_out_x, keep_out_y, die_width, die_height)


def def_die(def_path):
    """The die box in um from the level's DEF, which the LEF's outline is written from."""
    if not def_path.is_file():
        raise CannotRun(f"{def_path} is missing")
    with def_path.open() as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                return tuple(int(value) / units for value in match.groups())
    raise CannotRun(f"{def_path} gives no DIEAREA")


def within_die(layout, cell, die_um, names, figures, failures, level):
    """Every shape of every layer, through the hierarchy, within the die."""
    die = db.DBox(*die_um).to_itype(layout.dbu)
    extent = cell.bbox()
    if extent.empty():
        raise CannotRun(f"{level}: the layout is empty")
    outside = []
    for index in layout.layer_indexes():
        box = cell.dbbox_per_layer(index) if hasattr(cell, "dbbox_per_layer") else cell.bbox(index).to_dtype(layout.dbu)
        if box.empty():
            continue
        reach = {"west": die_um[0] - box.left, "south": die_um[1] - box.bottom,
                 "east": box.right - die_um[2], "north": box.top - die_um[3]}
        past = {edge: value for edge, value in reach.items() if value > 1e-6}
        if past:
            info = layout.get_info(index)
            name = names.get((info.layer, info.datatype), str(info))
            outside.append(f"{name} " + ", ".join(f"{value:.3f} um {edge}" for edge, value in past.items()))
    figures.append((f"{level}_layers_past_die", len(outside)))
    print(f"{level}: layout {extent.to_dtype(layout.dbu)}, die {die.to_dtype(layout.dbu)}, "
          f"{len(outside)} layers reach past the die")
    for line in outside:
        print(f"{level}: past the die: {line}")
    if outside:
        failures.append(f"{level}: {len(outside)} layers reach past the die, e.g. {outside[0]}")


def load(gds_path, top):
    if not gds_path.is_file():
        raise CannotRun(f"{gds_path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise CannotRun(f"{gds_path} cannot be read: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CannotRun(f"{gds_path} has no cell {top}")
    return layout, cell


def layer_indices(layout, number, datatypes=None):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (datatypes is None or info.datatype in datatypes):
            found.append(index)
    return found


def shapes_in(layout, cell, indices, box=None):
    """Shapes (texts included) on the layers, within the box's interior if given."""
    count = 0
    where = []
    for index in indices:
        if box is None:
            iterator = db.RecursiveShapeIterator(layout, cell, index)
        else:
            iterator = db.RecursiveShapeIterator(layout, cell, index, box, True)
        while not iterator.at_end():
            shape_box = iterator.shape().bbox().transformed(iterator.trans())
            inside = box is None or (shape_box.left < box.right and shape_box.right > box.left
                                     and shape_box.bottom < box.top and shape_box.top > box.bottom)
            if inside:
                count += 1
                if len(where) < 3:
                    where.append(f"{layout.get_info(index)} at {shape_box.to_dtype(layout.dbu)}")
            iterator.next()
    return count, where


def empty_layer(layout, cell, layers, name, figures, failures, level):
    number = layers[name]["drawing"][0]
    indices = layer_indices(layout, number)
    count, where = shapes_in(layout, cell, indices)
    datatypes = sorted(layout.get_info(index).datatype for index in indices)
    figures.append((f"{level}_{name}_shapes", count))
    print(f"{level}: {count} shapes on {name} (layer {number}, datatypes in the file: {datatypes or 'none'})")
    if count:
        failures.append(f"{level}: {count} shapes on {name}, e.g. {'; '.join(where)}")


def wide_spacing(layout, cell, layers, figures, failures, level):
    number = layers["TopMetal2"]["drawing"][0]
    datatypes = [layers["TopMetal2"][purpose][1] for purpose in METAL_PURPOSES if purpose in layers["TopMetal2"]]
    region = db.Region()
    for index in layer_indices(layout, number, datatypes):
        region += db.Region(db.RecursiveShapeIterator(layout, cell, index))
    region.merge()
    if region.is_empty():
        print(f"{level}: TopMetal2 wide-line spacing passes trivially, the GDS has no TopMetal2")
        figures.append((f"{level}_TopMetal2_spacing_violations", 0))
        return
    half = int(round(WIDE_UM / 2 / layout.dbu)) + 1
    wide = region.sized(-half).sized(half) & region
    pairs = wide.space_check(int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection, None,
                             int(round(RUN_UM / layout.dbu)), None)
    figures.append((f"{level}_TopMetal2_spacing_violations", pairs.count()))
    print(f"{level}: {wide.count()} TopMetal2 shapes wider than {WIDE_UM} um, {pairs.count()} pairs closer than "
          f"{SPACE_UM} um over {RUN_UM} um")
    if pairs.count():
        failures.append(f"{level}: {pairs.count()} TopMetal2 wide-line spacing violations, "
                        f"e.g. {list(pairs.each())[0].to_dtype(layout.dbu)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--root", default=".", help="project root, for the block's floorplan settings")
    args = parser.parse_args()
    build = Path(args.build)
    root = Path(args.root)
    figures = []
    failures = []
    try:
        if "PDK_ROOT" not in os.environ:
            raise CannotRun("PDK_ROOT is not set")
        layers = kit_layers(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        names = {source: f"{name}.{purpose}" for name, purposes in layers.items() for purpose, source in purposes.items()}

        layout, cell = load(build / TILE / GDS, TILE)
        within_die(layout, cell, def_die(build / TILE / "12_final.def"), names, figures, failures, TILE)
        empty_layer(layout, cell, layers, "TopMetal2", figures, failures, TILE)
        empty_layer(layout, cell, layers, "TopMetal1", figures, failures, TILE)
        wide_spacing(layout, cell, layers, figures, failures, TILE)

        box_um = keep_out(root / "flow" / BLOCK / "settings.tcl", build / TILE / f"{TILE}.lef")
        layout, cell = load(build / BLOCK / GDS, BLOCK)
        block_die = def_die(build / BLOCK / "12_final.def")
        if block_die != (0.0, 0.0, box_um[2], box_um[3]):
            raise CannotRun(f"{BLOCK}: the DEF's die {block_die} is not the outline {box_um[2]} x {box_um[3]} "
                            "that the settings give")
        within_die(layout, cell, block_die, names, figures, failures, BLOCK)
        empty_layer(layout, cell, layers, "TopMetal2", figures, failures, BLOCK)
        wide_spacing(layout, cell, layers, figures, failures, BLOCK)

        extent = cell.bbox()
        box = db.DBox(*box_um).to_itype(layout.dbu)
        print(f"{BLOCK}: keep-out x >= {box_um[0]:.2f} um, y >= {box_um[1]:.2f} um "
              f"(die {box_um[2]:.2f} x {box_um[3]:.2f} um, layout {extent.to_dtype(layout.dbu)})")
        total = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == BOUNDARY_LAYER:
                continue
            count, where = shapes_in(layout, cell, [index], box)
            total += count
            if count:
                name = names.get((info.layer, info.datatype), str(info))
                failures.append(f"{BLOCK}: {count} shapes on {name} in the keep-out, e.g. {'; '.join(where)}")
        figures.append((f"{BLOCK}_keep_out_shapes", total))
        print(f"{BLOCK}: {total} shapes on any layer but the boundary in the keep-out")
    except CannotRun as error:
        print(f"FAIL gds: cannot run, {error}")
        return 1

    for name, value in figures:
        print(f"gds {name} {value}")
    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        return 1
    print("pass gds: both layouts within their dies, no TopMetal2 at either level, no TopMetal1 in the tile, keep-out empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
