# Gwadar-CXP GDS: merge, seal ring and fill

import json
import os
import re
import subprocess
import sys
import time

import pya


def fail(message):
    print(f"[ERROR] gds: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name.lower(), os.environ.get(name, default))
    if value is None:
        fail(f"setting {name} is missing")
    return value


start = time.time()
errors = 0

# Read the settings
flow_home = setting("FLOW_HOME")
pdk_root = setting("PDK_ROOT")
platform_dir = setting("PLATFORM_DIR", f"{flow_home}/platforms/ihp-sg13g2")
kit_ref = f"{pdk_root}/ihp-sg13g2/libs.ref"
kit_klayout = f"{pdk_root}/ihp-sg13g2/libs.tech/klayout"
top_name = setting("TOP", "gwadar_chip")
def_file = os.path.abspath(setting("DEF_FILE", "build/gwadar/final.def"))
out_file = os.path.abspath(setting("OUTPUT", "build/gwadar/final.gds"))
work_dir = os.path.dirname(out_file)
phy_master = setting("PHY_MASTER", "cxp_rx_phy")
phy_instance = setting("PHY_INSTANCE", "u_phy")
phy_keepout = float(setting("PHY_KEEPOUT_UM", "40"))
die_size = float(setting("DIE_SIZE_UM", "3150"))
threads = int(setting("NUM_THREADS", "2"))
lef_files = [os.path.abspath(path) for path in
             (setting("TECH_LEF") + " " + setting("CELL_LEFS") + " " + setting("MACRO_LEFS")).split()]
sram_masters = [setting("LINK_BUFFER_MASTER"), setting("BANK_MASTER")]
gds_files = setting("GDS_FILES", " ".join(
    [f"{kit_ref}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
     f"{kit_ref}/sg13g2_io/gds/sg13g2_io.gds",
     f"{platform_dir}/gds/bondpad_70x70.gds"]
    + [f"{kit_ref}/sg13g2_sram/gds/{master}.gds" for master in sram_masters])).split()
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Read the DEF with absolute LEF paths
print(f"[INFO] gds: reading {def_file}")
technology = pya.Technology()
technology.load(f"{platform_dir}/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = f"{platform_dir}/sg13g2.map"
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
# Make LEF geometry for every macro, because the PHY keeps its pins from it.
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# Check that every via the DEF routes with came out as a cell
# The reader drops a via it has no definition for with only a warning.
used_vias = set()
with open(def_file) as lines:
    routing = False
    previous = ""
    for line in lines:
        if line.startswith(("NETS", "SPECIALNETS")):
            routing = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            routing = False
        elif routing:
            for word in line.split():
                if previous == ")" and word not in ("(", ";", "+", "NEW", "MASK", "RECT", "VIRTUAL"):
                    used_vias.add(word)
                previous = word
missing_vias = sorted(name for name in used_vias
                      if not layout.has_cell(f"VIA_{name}") or layout.cell(f"VIA_{name}").is_empty())
via_instances = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
if missing_vias or via_instances == 0:
    print(f"[ERROR] gds: {len(missing_vias)} vias missing: {' '.join(missing_vias[:10])}")
    errors += 1
print(f"[INFO] gds: {len(used_vias)} vias in use, {via_instances} placed")

# Find the PHY and its keep-out
phy_box = None
for inst in top.each_inst():
    if inst.cell.name == phy_master and inst.property(1) == phy_instance:
        phy_box = inst.bbox()
if phy_box is None:
    fail(f"instance {phy_instance} ({phy_master}) not found")
keepout = int(round(phy_keepout / layout.dbu))
phy_block = pya.Box(phy_box.left, phy_box.bottom, phy_box.right + keepout, phy_box.top + keepout)
print(f"[INFO] gds: {phy_instance} at {phy_box.to_dtype(layout.dbu)}, "
      f"fill keep-out {phy_block.to_dtype(layout.dbu)}")

# Clear the abstracts
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    abstracts.add(cell.name)
    if cell.name != phy_master:
        cell.clear()

# Reduce the PHY to its pins
# The PHY has no GDS. Its LEF pins stay as drawn metal with pin shapes and
# labels, so that the routes end on metal and LVS sees its ports. The outline
# stays on prBoundary.boundary like the kit's cells. The obstructions go,
# because they are no mask data.
phy_cell = layout.cell(phy_master)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype not in (0, 2) and (info.layer, info.datatype) != (189, 4):
        phy_cell.shapes(index).clear()
label_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
phy_lef = next(path for path in lef_files
               if re.search(rf"^MACRO\s+{phy_master}\s*$", open(path).read(), re.M))
pin = layer = None
labels = 0
for line in open(phy_lef):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "PIN":
        pin = words[1]
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif words[0] == "LAYER" and pin:
        layer = words[1]
    elif words[0] == "RECT" and pin and layer in label_layers:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        text = pya.DText(pin, pya.DTrans(pya.DVector((x1 + x2) / 2, (y1 + y2) / 2)))
        phy_cell.shapes(layout.layer(label_layers[layer], 25)).insert(text)
        labels += 1
print(f"[INFO] gds: {phy_master} is a black box of {labels} labelled pin shapes")

# Load the kit's cells
for path in gds_files:
    print(f"[INFO] gds: merging {path}")
    layout.read(path)

# Copy the top level only
chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None

# Check for empty and orphan cells
kit_empty = []
for cell in chip.each_cell():
    if not cell.is_empty():
        continue
    if cell.name in abstracts:
        print(f"[ERROR] gds: LEF cell {cell.name} has no GDS and is empty")
        errors += 1
    else:
        kit_empty.append(cell.name)
if kit_empty:
    print(f"[WARNING] gds: {len(kit_empty)} cells are empty in the kit's GDS: {' '.join(kit_empty)}")
for cell in chip.each_cell():
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"[ERROR] gds: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} errors in the merge")

# Take the die from the DEF
die_layer = chip.find_layer(189, 4)
die = pya.Box()
for shape in top.shapes(die_layer).each():
    die += shape.bbox()
if abs(die.width() * chip.dbu - die_size) > 0.001 or abs(die.height() * chip.dbu - die_size) > 0.001:
    fail(f"die {die.to_dtype(chip.dbu)} is not {die_size} um square")

# Make the seal ring with the kit's script
seal_file = f"{work_dir}/sealring.gds"
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
seal_run = subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", f"{kit_klayout}/tech/scripts/sealring.py",
                           "-rd", f"width={die.width() * chip.dbu}", "-rd", f"height={die.height() * chip.dbu}",
                           "-rd", f"output={seal_file}"],
                          env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if seal_run.returncode != 0 or not os.path.isfile(seal_file):
    print(seal_run.stdout)
    fail("the kit's seal ring script failed")

# Place it as a child of the top cell
chip_tops = set(cell.cell_index() for cell in chip.top_cells())
chip.read(seal_file)
seal_cells = [cell for cell in chip.top_cells() if cell.cell_index() not in chip_tops]
if not seal_cells:
    fail(f"no seal ring in {seal_file}")
for cell in seal_cells:
    print(f"[INFO] gds: seal ring {cell.name} {cell.dbbox()} as child of {top_name}")
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(die.p1 - pya.Point())))

# Count density as the kit's density deck does
density_layers = {
    "Activ": (1, [0, 20, 22]), "GatPoly": (5, [0, 22]),
    "Metal1": (8, [0, 22]), "Metal2": (10, [0, 22]), "Metal3": (30, [0, 22]),
    "Metal4": (50, [0, 22]), "Metal5": (67, [0, 22]),
    "TopMetal1": (126, [0, 22]), "TopMetal2": (134, [0, 22]),
}


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area += obj


# Measure the density before fill
before = {}
for name, (layer, datatypes) in density_layers.items():
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = chip.dbu
    processor.tile_size(525, 525)
    processor.tile_origin(die.left * chip.dbu, die.bottom * chip.dbu)
    inputs = []
    for datatype in datatypes:
        index = chip.find_layer(layer, datatype)
        if index is not None:
            processor.input(f"l{datatype}", chip, top.cell_index(), index)
            inputs.append(f"l{datatype}")
    expression = "(" + " + ".join(inputs) + ")" if inputs else "Region.new"
    slit = chip.find_layer(layer, 24)
    if slit is not None:
        processor.input("slit", chip, top.cell_index(), slit)
        expression += " - slit"
    total = AreaSum()
    processor.output("area", total)
    processor.queue(f"_output(area, (({expression}) & _tile).area)")
    processor.execute(f"density {name}")
    before[name] = total.area / die.area()
print(f"[INFO] gds: density measured, {time.time() - start:.0f} s")

# Collect the blocks: SRAMs, pads and the PHY with its keep-out
# A block takes no fill on the layers that it draws, so fill goes under the
# bond pads, which start at Metal2, and over the SRAMs, which end at Metal4.
# The PHY is a black box and its keep-out admits no fill at all.
block_pattern = re.compile(r"(RM_IHPSG13_\w+|sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
block_cells = set()
block_boxes = []
seal_indexes = set(cell.cell_index() for cell in seal_cells)
instance_boxes = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or inst.cell_index in seal_indexes or name == phy_master:
        continue
    if block_pattern.match(name):
        block_cells.add(inst.cell_index)
        block_boxes.append((inst.cell_index, inst.bbox()))
    else:
        instance_boxes.insert(inst.bbox())
instance_boxes.merge()


def blocks_on(drawn_layers):
    indexes = [chip.find_layer(layer, datatype) for layer, datatype in drawn_layers]

    def draws(cell):
        return any(index is not None and not chip.cell(cell).bbox(index).empty() for index in indexes)

    # Pads and their ring cells take no fill on any layer, since fill that
    # touches a pad counts as a metal exit of it (Pad.fR, run r17). The bond
    # pads draw Metal2 and up but no front-end layer and no Metal1, and the
    # fill under them is what brings the 800 um windows over the PHY, which
    # is a black box with its keep-out, to the 25% of Activ and Metal1 that
    # AFil.g2 and M1Fil.h ask (run r17 passed them with this fill; run r20,
    # without it, had 22.4% and 21.4% in the window (400, 0) to (1200, 800)).
    # Metal1 keeps off a band of 0.5 um on either side of a bond pad's edge,
    # so that no fill shape crosses it: Pad.fR counts the part of a metal
    # outside the pad's frame that touches its opening.
    bond_edge = micron(0.5)
    metal1 = chip.find_layer(8, 0) in indexes
    region = pya.Region(phy_block)
    for cell, box in block_boxes:
        name = chip.cell(cell).name
        if name.startswith("RM_IHPSG13_"):
            if draws(cell):
                region.insert(box)
        elif name.startswith("bondpad_") and not draws(cell):
            if metal1:
                region += pya.Region(box.enlarged(bond_edge, bond_edge)) - pya.Region(box.enlarged(-bond_edge, -bond_edge))
        else:
            region.insert(box)
    return region.merged()


# Fill only inside the seal ring
# Seal.b keeps Activ 4.9 um away from the seal ring, and every fill takes
# the same margin.
edge_seal = pya.Region()
for cell in seal_cells:
    edge_seal.insert(cell.begin_shapes_rec(chip.layer(39, 0)))
edge_seal.transform(pya.Trans(die.p1 - pya.Point()))
inner = edge_seal.merged().holes().sized(-int(round(4.9 / chip.dbu)))
print(f"[INFO] gds: fill inside the seal ring, {inner.bbox().to_dtype(chip.dbu)}")

# Find the row grid in the DEF
row_y = None
def_units = 1000
with open(def_file) as lines:
    for line in lines:
        units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if units:
            def_units = int(units.group(1))
        row = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", line)
        if row:
            row_y = int(round(int(row.group(2)) / def_units / chip.dbu))
            break
        if line.startswith("COMPONENTS"):
            break
if row_y is None:
    fail(f"no ROW in {def_file}")


def micron(value):
    return int(round(value / chip.dbu))


# Every fill vertex must lie on the kit's 5 nm drawing grid (*_Offgrid rules)
grid = int(round(0.005 / chip.dbu))


def on_grid(value):
    return int(round(value / chip.dbu / grid)) * grid


class TileRegions(pya.TileOutputReceiver):
    def __init__(self):
        self.regions = []

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.regions.append((tile.dup(), obj.dup()))


def bands(box, pitch, width, axis, shift):
    cuts = pya.Region()
    low = (box.left if axis == "x" else box.bottom) // pitch * pitch - pitch + shift
    high = box.right if axis == "x" else box.top
    for position in range(low, high + pitch, pitch):
        if axis == "x":
            cuts.insert(pya.Box(position, box.bottom, position + width, box.top))
        else:
            cuts.insert(pya.Box(box.left, position, box.right, position + width))
    return cuts


def cut_pieces(region, size, space, smallest, shift):
    # Cut a shape larger than size into a grid of cells space apart, and
    # split each cell along the inner edges of its rectangles.
    opened = region.sized(-smallest // 2).sized(smallest // 2)
    if opened.is_empty():
        return opened
    small = opened.with_bbox_max(0, size, False)
    frame = opened.bbox()
    cut = small + (opened - small - bands(frame, size + space, space, "x", shift)
                   - bands(frame, size + space, space, "y", shift))
    cut = cut.sized(-smallest // 2).sized(smallest // 2)
    shapes = cut.non_rectangles()
    parts = shapes.decompose_convex_to_region()
    parts.merged_semantics = False
    inner_edges = parts.edges()
    inner_edges.merged_semantics = False
    inner_edges = inner_edges.inside_part(shapes)
    inner_edges.merged_semantics = False
    split = (shapes - inner_edges.extents(space // 2 + 1)).sized(-smallest // 2).sized(smallest // 2)
    result = (cut.rectangles() + split.rectangles()).with_bbox_min(smallest, None, False)

    # Drop pieces that came closer than the space where the cut left a neck
    close = result.space_check(space).polygons(1)
    return result.not_interacting(close)


def pieces(region, tile, size, space, smallest):
    # Fill the space left over with rectangles of at most size square, at
    # least smallest wide and space apart, in two rounds on grids shifted by
    # half a cell. Pieces keep the space from the tile's edge, where the next
    # tile's cells may start.
    left = region & pya.Region(tile.enlarged(-space, -space))
    first = cut_pieces(left, size, space, smallest, 0)
    second = cut_pieces(left - first.sized(space), size, space, smallest, (size + space) // 2)
    return first + second


holders = []
fill_area = {}


def fill(name, shapes, pitch, origin, keepout, sources, keepout_blocks, leftover=None):
    fill_cell = chip.create_cell(f"gwadar_fill_{name}")
    fill_box = pya.Box()
    for layer, datatype, box in shapes:
        fill_cell.shapes(chip.layer(layer, datatype)).insert(pya.DBox(*box).to_itype(chip.dbu))
        fill_box += pya.DBox(*box).to_itype(chip.dbu)
    holder = chip.create_cell(f"gwadar_fill_{name}_area")
    holders.append(holder)
    pitch = (on_grid(pitch[0]), on_grid(pitch[1]))
    origin = pya.Point(origin.x - (origin.x - die.left) // pitch[0] * pitch[0] - pitch[0],
                       origin.y - (origin.y - die.bottom) // pitch[1] * pitch[1] - pitch[1])

    # Make each tile a whole number of pitches on the fill grid, so that no
    # fill cell crosses a tile edge.
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = chip.dbu
    processor.tile_size(pitch[0] * max(1, round(200 / (pitch[0] * chip.dbu))) * chip.dbu,
                        pitch[1] * max(1, round(200 / (pitch[1] * chip.dbu))) * chip.dbu)
    processor.tile_origin(origin.x * chip.dbu, origin.y * chip.dbu)
    processor.tile_border(keepout + 1, keepout + 1)

    # Keep every input referenced until the processor has run
    processor.input("inner", inner)
    sized_blocks = keepout_blocks.sized(micron(keepout))
    processor.input("blocks", sized_blocks)
    iterators = []
    expression = "inner & _tile - blocks"
    for number, (layer, datatype) in enumerate(sources):
        index = chip.find_layer(layer, datatype)
        if index is None:
            continue
        shapes_iter = top.begin_shapes_rec(index)
        shapes_iter.unselect_cells(list(block_cells))
        iterators.append(shapes_iter)
        processor.input(f"s{number}", shapes_iter)
        expression += f" - s{number}.sized({micron(keepout)})"
    areas = TileRegions()
    processor.output("fill", areas)
    processor.queue(f"_output(fill, {expression})")
    processor.execute(f"fill {name}")

    # Place the fill cells once the tiles are done, because the tiles read the layout
    remaining = pya.Region()
    untouched = pya.Region()
    piece_count = 0
    margin = pya.Vector(micron(keepout), micron(keepout))
    for tile, region in areas.regions:
        holder.fill_region(region, fill_cell.cell_index(), fill_box, pya.Vector(pitch[0], 0),
                           pya.Vector(0, pitch[1]), origin, remaining, margin, untouched)
        remaining += untouched

        # Fill what the cells leave with rectangles of the first layer
        if leftover:
            extra = pieces(remaining, tile, *(on_grid(value) for value in leftover)).snapped(grid, grid)
            layer, datatype = shapes[0][:2]
            holder.shapes(chip.layer(layer, datatype)).insert(extra)
            fill_area[layer] = fill_area.get(layer, 0) + extra.area()
            piece_count += extra.count()
        remaining.clear()
        untouched.clear()
    count = sum(inst.cell_inst.size() for inst in holder.each_inst())
    for layer, datatype, box in shapes:
        fill_area[layer] = fill_area.get(layer, 0) + count * pya.DBox(*box).to_itype(chip.dbu).area()
    print(f"[INFO] gds: {name} fill, {count} cells on a {pitch[0] * chip.dbu:g} x "
          f"{pitch[1] * chip.dbu:g} um pitch and {piece_count} pieces, {keepout:g} um from other shapes, "
          f"{time.time() - start:.0f} s")


# Fill Activ and GatPoly outside every cell
# Cell outlines plus 1.1 um keep the fill clear of the cells' wells, diffusion
# and poly (AFil.c, AFil.d, GFil.d, GFil.e). The rows are full of the kit's
# filler cells, so only the ring, the channels and the halos take this fill.
# The poly bar never touches the Activ box, because the kit's LVS counts
# filler as Activ and GatPoly and would extract every crossing as a transistor.
# Activ rectangles without poly fill what the cells leave, 0.5 um apart (AFil.b).
front_end = [(1, 0), (5, 0), (6, 0), (31, 0)]
fill("activ", [(1, 22, (0.0, 0.0, 4.58, 3.2)), (5, 22, (0.19, 3.5, 4.39, 4.7))],
     (5.0, 5.0), die.p1, 1.1, [(1, 23), (5, 23), (26, 0)], blocks_on(front_end) + instance_boxes,
     (4.5, 0.5, 1.0))

# Fill Metal1 between the rails
# The Metal1 grid follows the rows, so that 2.3 um strips sit in the 3.34 um
# gap between the supply rails over the kit's filler cells, 0.52 um from each rail.
metal_sources = [(160, 0), (26, 0)]
fill("metal1", [(8, 22, (0.0, 0.0, 4.0, 2.3))], (4.6, 3.78), pya.Point(die.left, row_y + micron(0.74)),
     0.43, [(8, 0), (8, 23)] + metal_sources, blocks_on([(8, 0)]), (4.5, 0.43, 1.0))

# Fill the other metals
# Metal cells run along the layer's routing direction. Between the routes,
# where no cell fits, rectangles of 1 to 4.5 um fill the gaps (MFil.a1,
# MFil.a2). Fill keeps 0.43 um from other metal and from other fill (MFil.c
# and MFil.b ask 0.42), because the windows beside the PHY's keep-out reach
# 25% only with the gaps between routes filled as far as the rules allow.
# The cells stand closer on Metal2 and Metal3, whose routes leave the most
# room, and Metal5 keeps 0.5 um and sparser cells to stay under the global
# 60%. TopMetal fill keeps 3.0 um (TM1Fil.c, TM2Fil.c).
for name, layer, width, height, space, keepout, leftover in [
        ("metal2", 10, 2.0, 5.0, 0.6, 0.43, (4.5, 0.43, 1.0)), ("metal3", 30, 5.0, 2.0, 0.8, 0.43, (4.5, 0.43, 1.0)),
        ("metal4", 50, 2.0, 5.0, 1.2, 0.43, (4.5, 0.43, 1.0)), ("metal5", 67, 5.0, 2.0, 1.2, 0.5, (4.5, 0.5, 1.0)),
        ("topmetal1", 126, 10.0, 5.0, 3.0, 3.0, None), ("topmetal2", 134, 5.0, 10.0, 3.0, 3.0, None)]:
    fill(name, [(layer, 22, (0, 0, width, height))], (width + space, height + space), die.p1, keepout,
         [(layer, 0), (layer, 23)] + metal_sources, blocks_on([(layer, 0)]), leftover)
for holder in holders:
    top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))

# Report the density after fill against the kit's global limits
# Fill never overlaps other shapes on its layer, so its area adds.
rules = json.load(open(f"{kit_klayout}/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))["drc_rules"]
limits = {"Activ": ("AFil_g", "AFil_g1"), "GatPoly": ("GFil_g", None), "Metal1": ("M1_j", "M1_k"),
          "TopMetal1": ("TM1_c", "TM1_d"), "TopMetal2": ("TM2_c", "TM2_d")}
for name, (layer, datatypes) in density_layers.items():
    after = before[name] + fill_area.get(layer, 0) / die.area()
    low, high = (rules[key] if key else 1.0 for key in limits.get(name, ("Mn_j", "Mn_k")))
    level = "INFO" if low <= after <= high else "WARNING"
    print(f"[{level}] gds: {name:9} {before[name]:6.1%} before fill, {after:6.1%} after, "
          f"global limits {low:.0%} to {high:.0%}")

# Write the chip
chip.write(out_file)
print(f"[INFO] gds: wrote {out_file}, {chip.cells()} cells, {time.time() - start:.0f} s")
