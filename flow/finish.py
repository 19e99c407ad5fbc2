# ============================================================================
# finish.py
# GDS stream with seal ring and density fill
# ============================================================================

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
BUILD = os.environ["BUILD"]
TOP = "pallene_chip"
MACROS = [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
]

LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_io.lef"),
    os.path.join(PLATFORM, "lef", "bondpad_70x70.lef"),
] + [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in MACROS]

GDS_FILES = [
    os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
    os.path.join(PLATFORM, "gds", "sg13g2_io.gds"),
    os.path.join(PLATFORM, "gds", "bondpad_70x70.gds"),
] + [os.path.join(KIT, "sg13g2_sram", "gds", name + ".gds") for name in MACROS]

# The SRAM views hold empty placeholder cells that the macros never place
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# Fill per metal layer: drawn layer, the tile patterns in the order placed
# (tile width and height, pitch in x and y, um), and the distance to any
# drawn shape of that layer (um). Each later pattern goes where the earlier
# ones left room.
#
# Metal fill keeps 0.45 um from drawn metal (rule: 0.42 um) in tiles of 1
# to 5 um (rules: 1 to 5 um) at least 0.45 um apart (rule: 0.42 um): large
# tiles in the open, then strips of 1 um along the layer's direction and 1
# um squares between the wires of the routed rows, as the kit's own metal
# fill puts 1 um squares 0.42 um from metal. Pallene-5's stream kept 1.5 to
# 2 um from metal with one pattern of half coverage: Metal2 reached 28.6% of
# the die against the global minimum of 35%, and 27 windows of 800 um held
# under 25% of Activ or of Metal1 to Metal5. Metal2, whose routed rows hold
# the least metal, takes its large tiles at 75% coverage, and Metal3 to
# Metal5 at 50%, which keeps them under the global maximum of 60%.
FILL_DATATYPE = 22
# Metal2 takes more tile shapes, from the widest down, each placed again
# with its origin moved to every part that is left (fill_region_multi).
# Its free space lies in narrow upright strips between the routed wires,
# which one origin for a whole region part misses: on run pallene-11 the
# 800 um window centred at (1600, 1600) um, over parts of u_tbank1 and
# u_twiddle, held 24.88% Metal2 against 25% (M2Fil.h), with 29% of the room
# that takes a 1 um tile filled. These shapes and the moved origins gave
# 27.71% in that window on the same layout.
METAL2_TILES = [(2.0, 5.0, 2.45, 5.45), (1.5, 5.0, 1.95, 5.45), (1.0, 5.0, 1.45, 5.45),
                (1.5, 3.0, 1.95, 3.45), (1.0, 3.0, 1.45, 3.45), (1.0, 2.0, 1.45, 2.45),
                (1.0, 1.0, 1.45, 1.45)]
MULTI_ORIGIN = ("Metal2",)
STRIPS_H = [(5.0, 1.0, 5.45, 1.45), (1.0, 1.0, 1.45, 1.45)]
STRIPS_V = [(1.0, 5.0, 1.45, 5.45), (1.0, 1.0, 1.45, 1.45)]
FILL = {
    "Metal1":    ((8, 0),   [(5.0, 2.0, 5.6, 2.6)] + STRIPS_H,            0.45),
    "Metal2":    ((10, 0),  METAL2_TILES,                                0.45),
    "Metal3":    ((30, 0),  [(5.0, 2.0, 6.2, 3.2)] + STRIPS_H,            0.45),
    "Metal4":    ((50, 0),  [(2.0, 5.0, 3.2, 6.2)] + STRIPS_V,            0.45),
    "Metal5":    ((67, 0),  [(5.0, 2.0, 6.2, 3.2)] + STRIPS_H,            0.45),
    "TopMetal1": ((126, 0), [(5.0, 10.0, 8.0, 13.0)],                     3.0),
    "TopMetal2": ((134, 0), [(10.0, 5.0, 13.0, 8.0)],                     3.0),
}

# Activ and GatPoly fill are placed together, one tile pattern for both.
# Each Activ tile is crossed by GatPoly strips that span the tile's whole
# pitch in x, so that the strips of tiles side by side join into one strip
# along the row, and every strip ends 0.3 um beyond the last Activ tile
# of its row: GatPoly:filler must reach at least 0.18 um past any edge of
# Activ:filler that it covers (GFil.j), and a strip that ended on or near
# an Activ tile would break that. Within a pattern the tiles keep 0.6 um
# of Activ space (AFil.b: 0.42 um) and 0.9 um of GatPoly space (GFil.c:
# 0.8 um); a later pattern keeps DEVICE_MARGIN from the tiles placed
# before it. GatPoly fill covers 61% of the large tile's pitch and 38%
# of the small one's; there is no GatPoly fill apart from Activ fill.
# Each entry: pitch in x and y, the Activ box and the GatPoly boxes
# within the pitch (um).
DEVICE_LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0)}
DEVICE_TILES = [
    ((4.6, 4.6), (0.3, 0.3, 4.3, 4.3), [(0.0, 0.45, 4.6, 1.85), (0.0, 2.75, 4.6, 4.15)]),
    ((2.1, 2.1), (0.3, 0.3, 1.8, 1.8), [(0.0, 0.65, 2.1, 1.45)]),
]
DEVICE_MARGIN = (0.9, 0.3)
DEVICE_CLEARANCE = 1.1
SEAL_MARGIN = 5.0

# ----------------------------------------------------------------------------
# DEF with the platform's technology
# ----------------------------------------------------------------------------

# The .lyt names its LEF files relative to the DEF's folder. They are given
# here with full paths, so that no via or pin is lost wherever the DEF lies.
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = LEF_FILES
options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")

layout = pya.Layout()
layout.read(os.path.join(BUILD, "6_final.def"), options)
top = layout.cell(TOP)

# Cells other than vias are cleared and read again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in GDS_FILES:
    layout.read(path)

# Blockages, outlines and regions from the DEF are no mask data
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0 or info.datatype in (3, 4):
        layout.clear_layer(index)

# ----------------------------------------------------------------------------
# Checks on the merged cells
# ----------------------------------------------------------------------------

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(TOP)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout in the kit's GDS")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# Die and keep-out square as the floorplan left them
with open(os.path.join(BUILD, "6_final.frame")) as handle:
    frame = {line.split()[0]: [float(value) for value in line.split()[1:]] for line in handle}
die = pya.DBox(*frame["die"])
print(f"die {die.width():.2f} x {die.height():.2f} um")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("ERROR: the kit's SG13_dev library is not loaded (klayout -n sg13g2)")
    sys.exit(1)
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
# The cell's l runs along x and its w along y
seal = final.add_pcell_variant(
    library,
    declaration.id(),
    {"l": f"{die.width() - 2 * edge}u", "w": f"{die.height() - 2 * edge}u"},
)
final_top.insert(pya.DCellInstArray(seal, pya.DTrans(die.left, die.bottom)))

# ----------------------------------------------------------------------------
# Fill regions
# ----------------------------------------------------------------------------


# Macros and pads are left out of the shapes read back, since no fill
# comes near them
MACRO_CELLS = ("RM_IHPSG13*",)
PAD_CELLS = ("sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad*")
BLOCK_CELLS = MACRO_CELLS + PAD_CELLS

# The SRAMs draw nothing above Metal4, and their LEF obstructs only Metal1
# to Metal4, so Metal5 takes fill over them as over the rest of the core.
# Without it, windows of 800 um over the SRAM rows held under 25% Metal5
# (M5Fil.h, trial p16).
OVER_MACROS = ("Metal5",)


def layer_region(number, datatypes, skipped=BLOCK_CELLS):
    region = pya.Region()
    for datatype in datatypes:
        index = final.find_layer(number, datatype)
        if index is not None:
            shapes = final_top.begin_shapes_rec(index)
            for pattern in skipped:
                shapes.unselect_cells(pattern)
            region.insert(shapes)
    region.merge()
    return region


def um(value):
    return int(round(value / final.dbu))


# Fill stays inside the seal ring
seal_region = layer_region(39, [0])
inside = seal_region.holes().sized(-um(SEAL_MARGIN))
if inside.is_empty():
    print("ERROR: no opening inside the seal ring")
    sys.exit(1)

# Nothing in the process monitor's square, on any layer
keepout = pya.Region(pya.DBox(*frame["keepout"]).to_itype(final.dbu))

# Macros and pads keep their own density and get no fill over them. Device
# layers keep off every cell, since no device layer may lie over a cell.
# The seal ring spans the whole die and is left out here.
hard_blocks = pya.Region()
pad_blocks = pya.Region()
all_cells = pya.Region()
for instance in final_top.each_inst():
    if instance.cell_index == seal:
        continue
    box = instance.bbox()
    cell = final.cell(instance.cell_index)
    all_cells.insert(box)
    if any(pya.GlobPattern(pattern).match(cell.name) is not None for pattern in BLOCK_CELLS):
        hard_blocks.insert(box)
    if any(pya.GlobPattern(pattern).match(cell.name) is not None for pattern in PAD_CELLS):
        pad_blocks.insert(box)
all_cells.merge()
hard_blocks.merge()
pad_blocks.merge()

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

drawn_device = layer_region(1, [0, 2]) + layer_region(5, [0, 2]) + layer_region(6, [0])
drawn_device.merge()

report = []
chip_area = die.width() * die.height()

# Activ and GatPoly, in one region: 1.1 um from every cell, from drawn
# Activ, GatPoly and Cont, and from macros and pads (AFil.c, GFil.d)
device_region = inside - keepout - hard_blocks.sized(um(DEVICE_CLEARANCE)) \
    - all_cells.sized(um(DEVICE_CLEARANCE)) - drawn_device.sized(um(DEVICE_CLEARANCE))
device_layers = {name: final.layer(number, FILL_DATATYPE) for name, (number, _) in DEVICE_LAYERS.items()}
for order, ((step_x, step_y), activ_box, poly_boxes) in enumerate(DEVICE_TILES):
    if device_region.is_empty():
        break
    fill_cell = final.create_cell(f"{TOP}_fill_device_{order}")
    fill_cell.shapes(device_layers["Activ"]).insert(pya.DBox(*activ_box).to_itype(final.dbu))
    for box in poly_boxes:
        fill_cell.shapes(device_layers["GatPoly"]).insert(pya.DBox(*box).to_itype(final.dbu))
    remaining = pya.Region()
    final_top.fill_region(
        device_region,
        fill_cell.cell_index(),
        pya.Box(0, 0, um(step_x), um(step_y)),
        None,
        remaining,
        pya.Vector(um(DEVICE_MARGIN[0]), um(DEVICE_MARGIN[1])),
        None,
    )
    device_region = remaining
for name, (number, datatype) in DEVICE_LAYERS.items():
    drawn = layer_region(number, [datatype, 2])
    filled = layer_region(number, [FILL_DATATYPE])
    total = (drawn + filled).merged().area() * final.dbu ** 2
    report.append((name, 100.0 * total / chip_area, filled.area() * final.dbu ** 2))

for name, (layer, patterns, distance) in FILL.items():
    number, datatype = layer
    if name in OVER_MACROS:
        drawn = layer_region(number, [datatype, 2], PAD_CELLS)
        blocked = drawn.sized(um(distance)) + keepout + pad_blocks.sized(um(distance))
    else:
        drawn = layer_region(number, [datatype, 2])
        blocked = drawn.sized(um(distance)) + keepout + hard_blocks.sized(um(distance))
    region = inside - blocked

    # Each pattern is placed on its own origin for each part of the region,
    # so that narrow channels take whole tiles, and each later pattern goes
    # where the earlier ones left room, one tile space away from them
    fill_layer = final.layer(number, FILL_DATATYPE)
    for order, (width, height, step_x, step_y) in enumerate(patterns):
        if region.is_empty():
            break
        fill_cell = final.create_cell(f"{TOP}_fill_{name}_{order}")
        fill_cell.shapes(fill_layer).insert(pya.Box(0, 0, um(width), um(height)))
        remaining = pya.Region()
        if name in MULTI_ORIGIN:
            final_top.fill_region_multi(
                region,
                fill_cell.cell_index(),
                pya.Box(0, 0, um(step_x), um(step_y)),
                pya.Vector(um(step_x), 0),
                pya.Vector(0, um(step_y)),
                pya.Vector(um(step_x - width), um(step_y - height)),
                remaining,
                pya.Box(),
            )
        else:
            final_top.fill_region(
                region,
                fill_cell.cell_index(),
                pya.Box(0, 0, um(step_x), um(step_y)),
                None,
                remaining,
                pya.Vector(um(step_x - width), um(step_y - height)),
                None,
            )
        region = remaining

    filled = layer_region(number, [FILL_DATATYPE])
    total = (drawn + filled).merged().area() * final.dbu ** 2
    report.append((name, 100.0 * total / chip_area, filled.area() * final.dbu ** 2))

# ----------------------------------------------------------------------------
# Checks, report and stream
# ----------------------------------------------------------------------------

# No shape of any layer may remain in the keep-out square. The seal ring's
# boundary marker covers the whole die and is no shape in the square.
die_box = die.to_itype(final.dbu)
intruding = 0
for index in final.layer_indexes():
    shapes = pya.Region(final_top.begin_shapes_rec_touching(index, keepout.bbox()))
    shapes = shapes.select_not_covering(pya.Region(die_box.enlarged(-1, -1)))
    count = (shapes & keepout).count()
    if count:
        print(f"ERROR: {count} shapes on {final.get_info(index)} lie in the keep-out square")
        intruding += count
if intruding:
    sys.exit(1)

with open(os.path.join(BUILD, "6_final_density.rpt"), "w") as handle:
    handle.write(f"{'layer':<12} {'density %':>10} {'fill um2':>14}\n")
    for name, density, fill_area in report:
        line = f"{name:<12} {density:>10.1f} {fill_area:>14.0f}"
        print(line)
        handle.write(line + "\n")

save = pya.SaveLayoutOptions()
save.write_context_info = False
final.write(os.path.join(BUILD, "6_final.gds"), save)
