# Fill of a level's streamed GDS: floating squares on the fill datatype of
# each layer that the level owns, drawn straight into its top cell.
# klayout -b -r flow/gds_fill.py -rd level=LEVEL -rd gds=IN.gds -rd def_file=IN.def
#   -rd out=OUT.gds -rd report=OUT.txt [-rd tile_gds=FILLED_TILE.gds] [-rd lef=LEVEL.lef]
import time
import pya

DBU = 0.001


def um(value):
    return int(round(value / DBU))


# Layers by name: drawing (layer, datatype), fill datatype 22
DRAWN = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21),
    "pSD": (14, 0), "TRANS": (26, 0), "SalBlock": (28, 0), "NWell": (31, 0),
    "nBuLay": (32, 0), "PWell_block": (46, 21), "NoMetFiller": (160, 0),
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
    "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0),
    "Activ_fill": (1, 22),
}
FILL_DATATYPE = 22
PIN_DATATYPE = 2
NOFILL_DATATYPE = 23
BOUNDARY = (189, 0)

# Fill patterns, um. The free area of a layer is cut by a mesh of lines
# (pitch, cut) from the die's origin, and what is narrower than the
# minimum width is dropped, so that each fill shape is at most pitch - cut
# wide and the shapes stand cut apart. fill_space is the spacing between
# fill shapes. space_wire is the distance to every
# drawn shape and pin of the same layer (physical design document, section
# Fill).
PATTERNS = {
    "Activ": {"mesh": (5.0, 0.6), "min_width": 1.0, "fill_space": 0.42, "space_wire": 0.42},
    "GatPoly": {"mesh": (3.6, 1.6), "min_width": 0.7, "fill_space": 0.8, "space_wire": 1.1},
    "Metal1": {"mesh": (3.0, 0.6), "min_width": 1.0, "fill_space": 0.42, "space_wire": 0.6},
    "Metal2": {"mesh": (3.0, 0.6), "min_width": 1.0, "fill_space": 0.42, "space_wire": 0.42},
    "Metal3": {"mesh": (3.0, 0.6), "min_width": 1.0, "fill_space": 0.42, "space_wire": 0.42},
    "Metal4": {"mesh": (3.0, 0.6), "min_width": 1.0, "fill_space": 0.42, "space_wire": 0.6},
    "Metal5": {"mesh": (3.0, 0.6), "min_width": 1.0, "fill_space": 0.42, "space_wire": 0.6},
    "TopMetal1": {"mesh": (9.0, 3.0), "min_width": 5.0, "fill_space": 3.0, "space_wire": 3.0},
}

# Front-end fill keeps off every cell and macro, and off the wells and
# devices that the kit's fill rules name. GatPoly fill stays off the Activ
# fill, so that no fill square forms a gate.
FRONT_END_KEEP = {
    "Activ": [("Activ", 0.42), ("Cont", 1.1), ("GatPoly", 1.1), ("NWell", 1.0),
              ("nBuLay", 1.0), ("TRANS", 1.0), ("PWell_block", 1.5)],
    "GatPoly": [("Activ", 1.1), ("GatPoly", 1.1), ("Cont", 1.1), ("pSD", 1.1),
                ("nSD_block", 1.1), ("SalBlock", 1.1), ("NWell", 1.1),
                ("nBuLay", 1.1), ("TRANS", 1.1), ("PWell_block", 1.5),
                ("Activ_fill", 0.5)],
}
CELL_MARGIN = 0.0
TRANS_SPACE = {"TopMetal1": 4.9}
EDGE_MARGIN = 1.0

# Which level fills which layer where: the tile inside its own outline on
# the layers that its abstract obstructs, the block elsewhere, over the
# SRAMs on Metal5 and over everything on TopMetal1
TILE_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BLOCK_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MACRO_OWNS = {
    "prach_tile": TILE_LAYERS,
    "RM_IHPSG13_": ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"],
}

lef = globals().get("lef", "")
started = time.time()
layout = pya.Layout()
layout.read(gds)
if abs(layout.dbu - DBU) > 1e-9:
    raise RuntimeError(f"{gds}: database unit {layout.dbu}, expected {DBU}")
top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != level:
    raise RuntimeError(f"{gds}: top cell is not {level}")
top = top_cells[0]


def layer_index(pair):
    return layout.layer(pair[0], pair[1])


def shapes_of(pair):
    return pya.Region(top.begin_shapes_rec(layer_index(pair)))


def grown(region, space):
    region.merged_semantics = False
    return region.sized(um(space))


# The tile's fill goes into its cell here, so that the block is built with
# the filled tile and fills around what the tile drew
if level != "prach_tile":
    tile_layout = pya.Layout()
    tile_layout.read(tile_gds)
    tile_top = tile_layout.top_cells()[0]
    tile_cell = layout.cell("prach_tile")
    if tile_top.name != "prach_tile" or tile_cell is None:
        raise RuntimeError(f"{tile_gds}: no prach_tile to place")
    copied = 0
    for name in TILE_LAYERS:
        source = tile_layout.find_layer(DRAWN[name][0], FILL_DATATYPE)
        if source is None:
            continue
        target = layout.layer(DRAWN[name][0], FILL_DATATYPE)
        for shape in tile_top.shapes(source).each():
            tile_cell.shapes(target).insert(shape)
            copied += 1
    print(f"tile fill copied into prach_tile: {copied} shapes")

# Outline and keep-out from the DEF, which holds them as the die area and
# as routing blockages
die = None
keep_out = pya.Region()
with open(def_file) as handle:
    in_blockages = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "BLOCKAGES":
            in_blockages = True
        elif in_blockages and words[0] == "END":
            break
        elif in_blockages and words[:2] == ["-", "LAYER"]:
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            keep_out.insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif words[0] in ("NETS", "SPECIALNETS"):
            break
if die is None:
    raise RuntimeError(f"{def_file}: no DIEAREA")
keep_out.merge()
outline = pya.Region(die) - keep_out
print(f"die {die.to_dtype(DBU)}, keep-out {keep_out.area() * DBU * DBU:.0f} um2")

# Cells and macros placed in the top cell
cells = pya.Region()
macros = {}
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    owner = next((key for key in MACRO_OWNS if name.startswith(key)), None)
    if owner:
        macros.setdefault(owner, pya.Region()).insert(box)
    else:
        cells.insert(box)

# The tile fills its metals only where its abstract obstructs them, so that
# no fill stands where the block may route
obstructed = {}
if lef:
    with open(lef) as handle:
        in_obstruction = False
        layer = None
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["OBS"]:
                in_obstruction = True
            elif in_obstruction and words[:1] == ["END"]:
                break
            elif in_obstruction and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obstruction and words[:1] == ["RECT"]:
                corners = [um(float(word)) for word in words[1:5]]
                obstructed.setdefault(layer, pya.Region()).insert(pya.Box(*corners))
    if not obstructed:
        raise RuntimeError(f"{lef}: no obstruction")

edge = um(EDGE_MARGIN)
region_of_level = outline.sized(-edge)
layers = TILE_LAYERS if level == "prach_tile" else BLOCK_LAYERS

report_lines = [f"level {level}", f"input {gds}",
                f"outline_um2 {outline.area() * DBU * DBU:.3f}"]
def mesh(pitch, cut):
    step = um(pitch)
    width = um(cut)
    lines = pya.Region()
    for x in range(die.left, die.right, step):
        lines.insert(pya.Box(x, die.bottom, x + width, die.top))
    for y in range(die.bottom, die.top, step):
        lines.insert(pya.Box(die.left, y, die.right, y + width))
    return lines


def shapes_near(pair, area):
    iterator = pya.RecursiveShapeIterator(layout, top, layer_index(pair), area, False)
    return pya.Region(iterator)


total_shapes = 0
for name in layers:
    pattern = PATTERNS[name]

    # Where the level may fill this layer: its region without the macros
    # that own the layer and, for the front end, without its cells
    allowed = region_of_level.dup()
    for owner, boxes in macros.items():
        if name in MACRO_OWNS[owner]:
            allowed -= boxes.sized(edge)
    if name in FRONT_END_KEEP:
        allowed -= cells.sized(um(CELL_MARGIN))
    elif lef:
        allowed &= obstructed.get(name, pya.Region()).sized(-edge)
    fill = pya.Region()
    dropped = 0
    if not allowed.is_empty():

        # Shapes that fill may not come near, each grown by its spacing;
        # only those around the allowed area are read
        around = allowed.sized(um(5.0))
        blocked = pya.Region()
        if name in FRONT_END_KEEP:
            keep = FRONT_END_KEEP[name]
        else:
            keep = [(DRAWN[name], pattern["space_wire"]),
                    ((DRAWN[name][0], PIN_DATATYPE), pattern["space_wire"]),
                    ((DRAWN[name][0], NOFILL_DATATYPE), 0.0),
                    (DRAWN["NoMetFiller"], 0.0),
                    (DRAWN["TRANS"], TRANS_SPACE.get(name, 1.0))]
        for pair, space in keep:
            if isinstance(pair, str):
                pair = DRAWN[pair]
            blocked += grown(shapes_near(pair, around), space)

        # Free area cut by the mesh, then opened to the minimum width
        pitch, cut = pattern["mesh"]
        half = um(pattern["min_width"] / 2)
        fill = (allowed - blocked) - mesh(pitch, cut)
        fill = fill.sized(-half).sized(half)
        fill = fill.with_area(um(pattern["min_width"]) ** 2, None, False)

        # Opening can leave a diagonal neck in a piece, or two pieces closer
        # than the fill spacing where one split: such pieces are dropped
        faults = fill.width_check(um(pattern["min_width"]), False, pya.Metrics.Euclidian)
        faults += fill.space_check(um(pattern["fill_space"]), False, pya.Metrics.Euclidian)
        dropped = fill.interacting(faults.edges()).count()
        fill = fill.not_interacting(faults.edges())

    target = layout.layer(DRAWN[name][0], FILL_DATATYPE)
    count = fill.count()
    top.shapes(target).insert(fill)
    total_shapes += count
    fill_area = fill.area() * DBU * DBU
    report_lines.append(f"fill {name} {DRAWN[name][0]}/{FILL_DATATYPE} shapes {count} area_um2 {fill_area:.3f} dropped {dropped}")
    print(f"{name}: {count} shapes, {fill_area:.0f} um2, {dropped} dropped ({time.time() - started:.0f} s)", flush=True)

# The block's outline without the keep-out, as the boundary that the kit's
# density deck measures against
if level != "prach_tile":
    top.shapes(layout.layer(*BOUNDARY)).insert(outline)
    report_lines.append(f"boundary {BOUNDARY[0]}/{BOUNDARY[1]} area_um2 {outline.area() * DBU * DBU:.3f}")

# No time stamps, so that the same input gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
report_lines.append(f"shapes {total_shapes}")
report_lines.append(f"seconds {time.time() - started:.0f}")
with open(report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
print(f"wrote {out}: {total_shapes} fill shapes in {time.time() - started:.0f} s")
