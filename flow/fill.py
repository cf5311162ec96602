"""Activ, GatPoly and metal fill of the chip GDS, to the kit's density and fill rules."""

import fnmatch
import sys
import time

import pya

source = globals()["input"]
output = globals()["output"]

started = time.time()
layout = pya.Layout(True)
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def log(text):
    print(f"[{time.time() - started:4.0f} s] {text}")
    sys.stdout.flush()


# GDS layers of the kit's layer map
ACTIV = 1
GATPOLY = 5
TRANS = 26
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = 39
FILLER = 22
NOFILL = 23
SLIT = 24

# Masters whose outline no fill enters
# The SRAMs and the pad ring are the kit's own layouts, and each SRAM meets the local
# minimum of every metal by itself (Metal2 38%, Metal5 29% with its straps).
KEPT_CLEAR = ["RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"]

# Fill left by an earlier step would not line up with the GatPoly fill over it
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    if layout.get_info(index).datatype == FILLER and shapes.size():
        log(f"removed {shapes.size()} earlier fill shapes on {layout.get_info(index)}")
        shapes.clear()

# Cell outlines
seal_ring = None
cells = pya.Region()
kept_clear = pya.Region()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("VIA_"):
        continue
    if name == "sealring":
        seal_ring = inst
        continue
    cells.insert(inst.bbox())
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in KEPT_CLEAR):
        kept_clear.insert(inst.bbox())
cells.merge()
kept_clear.merge()
if seal_ring is None:
    print("no seal ring in the top cell")
    sys.exit(1)

# Fill area: inside the seal ring, 4.9 um from its inner edge (Seal.b, as for Activ)
seal = pya.Region(layout.cell(seal_ring.cell_index).begin_shapes_rec(layout.layer(EDGE_SEAL, 0)))
seal.transform(seal_ring.cplx_trans)
seal.merge()
seal_outline = seal.bbox()
inside_seal = pya.Region(seal_outline) - seal
inside_seal = pya.Region([polygon for polygon in inside_seal.each() if not polygon.bbox().contains(seal_outline.p1)])
fill_area = inside_seal.sized(-um(4.9))

# Keep-out: a nofill shape on any metal keeps every metal fill out
keep_out = pya.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == NOFILL:
        keep_out.insert(top.begin_shapes_rec(index))
keep_out.merge()


def flat(number, datatype=None, inside_kept_clear=False):
    """A layer's shapes in top-cell coordinates: one datatype, or all but fill, nofill and slits."""
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        if datatype is None and info.datatype in (FILLER, NOFILL, SLIT):
            continue
        if datatype is not None and info.datatype != datatype:
            continue
        shapes = top.begin_shapes_rec(index)
        if not inside_kept_clear:
            for pattern in KEPT_CLEAR:
                shapes.unselect_cells(pattern)
        region.insert(shapes)
    region.merge()
    return region


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box))
    return cell


# Tile sizes by layer, for the check at the end
tile_sizes = {}


def fill(region, name, boxes, size, pitch, margin):
    """Tiles of one fill cell, repeated with new origins until none fits.

    Returns the number of tiles and what is left of the region at the margin from them."""
    cell = fill_cell(name, boxes)
    for (number, datatype), box in boxes:
        shape = pya.DBox(*box).to_itype(dbu)
        tile_sizes.setdefault(number, set()).add((shape.width(), shape.height()))
    left = pya.Region()
    top.fill_region_multi(region, cell.cell_index(), pya.DBox(0, 0, size, size).to_itype(dbu),
                          pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)),
                          pya.Vector(um(margin), um(margin)), left, pya.Box())
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return count, left


trans = flat(TRANS, 0, inside_kept_clear=True)
log(f"read {source}: top cell {top.name}")

# Activ and GatPoly
# Each tile has an Activ square under a GatPoly bar that crosses it in x (0.35 um end cap,
# GFil.j 0.18) and ends 0.4 um inside it in y, so no GatPoly edge runs near an Activ edge.
# Shapes keep half their spacing from the tile's edge, so abutting tiles of any origin meet
# AFil.b (1.6 um here) and GFil.c (0.9 um). Cell outlines are kept 1.1 um clear, which covers
# AFil.c, AFil.d and AFil.e and GFil.d, GFil.e and GFil.f.
front_end_free = fill_area - cells.sized(um(1.1))
front_end_free -= flat(*PWELL_BLOCK, inside_kept_clear=True).sized(um(1.5))
front_end_free -= trans.sized(um(1.1))
front_end_free -= flat(ACTIV, NOFILL, inside_kept_clear=True)
front_end_free -= flat(GATPOLY, NOFILL, inside_kept_clear=True)
front_end_free.merge()
front_end_tiles = [
    ("fill_activ_gatpoly_5u", 5.0, [((ACTIV, FILLER), (0.8, 0.8, 4.2, 4.2)), ((GATPOLY, FILLER), (0.45, 1.2, 4.55, 3.8))]),
    ("fill_activ_gatpoly_3u", 3.0, [((ACTIV, FILLER), (0.8, 0.8, 2.2, 2.2)), ((GATPOLY, FILLER), (0.45, 1.0, 2.55, 2.0))]),
]
for name, size, boxes in front_end_tiles:
    count, front_end_free = fill(front_end_free, name, boxes, size, size, 0.0)
    log(f"{name}: {count} tiles")

# Metal1 to Metal5
# Tiles keep 0.5 um from the layer's own shapes (MFil.c 0.42), 0.6 um from one another
# (MFil.b 0.42) and 1.0 um from TRANS (MFil.d), and are 1.0 um (MFil.a1) to 4.2 um wide
# (MFil.a2 5). Squares on a 5 um pitch fill open ground at 49%, or at 71% on Metal2, which
# carries the least routing (16% drawn against 30% or more on the others); both stay under
# the local maximum of 75% (MFil.k). Smaller squares then go between the wires.
# Extraction reads the routed database, which has no fill, so fill beside a wire adds
# capacitance that timing does not see. By the kit's extraction rules a wire between
# neighbours 0.525 um away takes 0.028 to 0.030 fF/um more on Metal3 to Metal5 than
# between neighbours 2.52 um away, and 0.010 to 0.014 fF/um more at 1.05 um on Metal4
# and Metal5, against 0.18 fF/um on the average wire (run S3's extraction). Metal4 and
# Metal5 keep their fill 1.05 um from their own shapes: on run R3's layout their
# emptiest 800 um windows then hold 32.6% and 29.7% (MFil.h: at least 25%), and their
# global densities 49.8% and 53.9% (Mn.j: at least 35%). Metal3 keeps 0.5 um: at
# 1.05 um its emptiest window fell from 29.8% to 24.4%. Metal2 keeps 0.5 um: its
# global density is 37.2% with that clearance (Mn.j). Metal1 carries no routing.
metal_clearance = 0.5
signal_clearance = 1.05
metal_spacing = 0.6
metals = [("Metal1", 8, 3.5, metal_clearance), ("Metal2", 10, 4.2, metal_clearance),
          ("Metal3", 30, 3.5, metal_clearance), ("Metal4", 50, 3.5, signal_clearance),
          ("Metal5", 67, 3.5, signal_clearance)]
metal_free = fill_area - kept_clear.sized(um(metal_clearance)) - keep_out - trans.sized(um(1.0))
metal_free -= flat(*NO_METAL_FILL, inside_kept_clear=True)
for name, number, open_size, clearance in metals:
    free = metal_free - flat(number).sized(um(clearance))
    free.merge()
    counts = []
    for size, pitch in [(open_size, 5.0), (2.0, 2.6), (1.0, 1.6)]:
        boxes = [((number, FILLER), (0, 0, size, size))]
        count, free = fill(free, f"fill_{name.lower()}_{size:g}u", boxes, size, pitch, metal_spacing)
        counts.append(count)
    log(f"{name}: {' + '.join(str(count) for count in counts)} tiles")

# TopMetal1 and TopMetal2
# 7 um squares (TMxFil.a 5, TMxFil.a1 10), 3.2 um from the layer's shapes (TMxFil.c 3.0)
# and from one another (TMxFil.b 3.0), 4.9 um from TRANS (TMxFil.d)
top_clearance = 3.2
top_metal_free = fill_area - kept_clear.sized(um(top_clearance)) - keep_out - trans.sized(um(4.9))
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    free = top_metal_free - flat(number).sized(um(top_clearance))
    free.merge()
    boxes = [((number, FILLER), (0, 0, 7.0, 7.0))]
    count, free = fill(free, f"fill_{name.lower()}_7u", boxes, 7.0, 10.2, top_clearance)
    log(f"{name}: {count} tiles")

# Tiles too close to one another
# fill_region_multi now and then puts two arrays of one pass closer than its margin (seen
# on Metal2 and Metal3, a few in 300,000), so every tile that overlaps another or comes
# closer than the spacing it was laid out with is taken out again.
tile_spacing = {ACTIV: 1.6, GATPOLY: 0.9, 126: 3.2, 134: 3.2}
tile_spacing.update({number: metal_spacing for name, number, open_size, clearance in metals})
fill_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("fill_")}
conflicts = pya.Region()
for number, sizes in tile_sizes.items():
    shapes = pya.Region(top.begin_shapes_rec(layout.layer(number, FILLER)))
    shapes.merge()
    rectangles = shapes.rectangles()
    tiles_alone = pya.Region()
    for width, height in sizes:
        tiles_alone += rectangles.with_bbox_width(width, False).with_bbox_height(height, False)
    conflicts += shapes.non_rectangles() + (rectangles - tiles_alone)
    conflicts += shapes.space_check(um(tile_spacing[number]) - 1).polygons()
conflicts.merge()
crowded = {}
for polygon in conflicts.each():
    for inst in top.each_overlapping_inst(polygon.bbox().enlarged(1, 1)):
        if inst.cell_index in fill_cells:
            crowded[(inst.cell_index, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb)] = inst
# Gather first and edit after, so the top cell is not brought up to date after each change
arrays = [(inst, inst.cell_inst, layout.cell(inst.cell_index).bbox()) for inst in crowded.values()]
dropped = 0
layout.start_changes()
for inst, array, cell_box in arrays:
    places = [pya.Trans(array.trans.disp + array.a * i + array.b * j)
              for i in range(max(array.na, 1)) for j in range(max(array.nb, 1))]
    elements = pya.Region()
    elements.merged_semantics = False
    for place in places:
        elements.insert(cell_box.transformed(place))
    taken_out = {polygon.bbox().p1 for polygon in elements.interacting(conflicts).each()}
    inst.delete()
    for place in places:
        if cell_box.transformed(place).p1 in taken_out:
            dropped += 1
        else:
            top.insert(pya.CellInstArray(array.cell_index, place))
layout.end_changes()
log(f"{dropped} tiles too close to others taken out")

# Every tile on the kit's 5 nm drawing grid
# fill_region_multi takes each tile array's origin from the polygon it fills, which is on the
# grid only while every shape of the design is. Rounding moves a tile by 2.5 nm at most,
# well inside the margins above.
grid = um(0.005)
tiles = [inst for inst in top.each_inst() if inst.cell_index in fill_cells]
moved = 0
for inst in tiles:
    displacement = inst.trans.disp
    snapped = pya.Vector(grid * round(displacement.x / grid), grid * round(displacement.y / grid))
    if snapped != displacement:
        inst.transform(pya.Trans(snapped - displacement))
        moved += 1
log(f"{moved} tile arrays moved onto the 5 nm grid")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
log(f"wrote {output}")
