"""Activ, GatPoly and metal fill of the chip GDS, to the kit's density and fill rules."""

import fnmatch
import sys
import time

import pya

source = globals()["input"]
output = globals()["output"]
keepout_file = globals()["keepout"]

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

    Size and pitch are a number for squares or an (x, y) pair. Returns the number of tiles
    and what is left of the region at the margin from them."""
    size_x, size_y = size if isinstance(size, tuple) else (size, size)
    pitch_x, pitch_y = pitch if isinstance(pitch, tuple) else (pitch, pitch)
    cell = fill_cell(name, boxes)
    for (number, datatype), box in boxes:
        shape = pya.DBox(*box).to_itype(dbu)
        tile_sizes.setdefault(number, set()).add((shape.width(), shape.height()))
    left = pya.Region()
    top.fill_region_multi(region, cell.cell_index(), pya.DBox(0, 0, size_x, size_y).to_itype(dbu),
                          pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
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
# Tiles keep 0.45 um from the layer's own shapes and from one another (MFil.c and MFil.b
# 0.42) and 1.0 um from TRANS (MFil.d), and are 1.0 um (MFil.a1) to 4.2 um wide (MFil.a2
# 5). Squares of 4.2 um on a 5 um pitch fill open ground at 71% (3.5 um on Metal1, which
# carries no routing: 49%), under the local maximum of 75% (MFil.k). Smaller squares, and
# bars of 1.0 by 4.2 um along the layer's routing direction, then go between the wires.
# With the kept wires below, the tighter packing is what holds Metal2 over its global
# minimum (Mn.j 35%) and Metal3's emptiest 800 um window over 25% (MFil.h).
# Extraction reads the routed database, which has no fill, so fill beside a wire adds
# capacitance that timing does not see: by the kit's extraction rules a wire between
# neighbours 0.525 um away takes 0.028 to 0.030 fF/um more on Metal3 to Metal5 than
# between neighbours 2.52 um away (run S3's extraction). The clock nets and the nets on
# late paths are kept clear of it (below); the other nets have slack for it.
metal_spacing = 0.45
metals = [("Metal1", 8, 3.5, "x"), ("Metal2", 10, 4.2, "y"), ("Metal3", 30, 4.2, "x"),
          ("Metal4", 50, 4.2, "y"), ("Metal5", 67, 4.2, "x")]

# Clock nets and late nets (flow/fill_keepout.tcl) keep the fill further away
# With every fill square in the extraction as grounded metal, run R11 lost up to 0.354 ns
# of setup slack and 33 ps of clock skew (design record Metal fill in the extraction,
# run R11). Fill beside a kept wire stays 2.52 um from it, where the extraction rules'
# fringe tables stop changing, so the wire takes no more capacitance from it than from
# empty space. Fill on the next layer up or down stays 0.3 um clear of the wire's edges,
# and fill two layers away does not overlap it: in the extraction a 3.5 um square on the
# next layer adds 0.155 fF to a Metal3 wire that it crosses and nothing at a gap of 0 to
# 1.5 um, and one two layers up adds 0.025 fF crossing and nothing beside (same record).
KEPT_BESIDE_DEFAULT = 2.52
# Metal2 carries the least routing (16% drawn) and needs the most fill for its global
# minimum (Mn.j 35%): its kept wires keep 1.05 um, where a square adds a third of what it
# adds at 0.5 um (0.0413 against 0.1225 fF for 3.5 um, design record of the fill).
KEPT_BESIDE = {10: 1.05}
KEPT_ADJACENT = 0.3
KEPT_TWO_LAYERS = 0.0
# Only runs this long are kept clear: a via landing or a short stub beside a square takes
# under 0.2 fF (0.035 fF/um at 0.5 um), against 12 fF on the average net, while keeping
# the fill 2.52 um from every pin of a kept net would empty Metal2 over the cells.
KEPT_RUN = 5.0
stack = [8, 10, 30, 50, 67, 126, 134]
layer_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
kept_wires = {number: pya.Region() for number in stack}
kept_count = 0
with open(keepout_file) as lines:
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in layer_numbers:
            print(f"unreadable line in {keepout_file}: {line.strip()}")
            sys.exit(1)
        kept_wires[layer_numbers[fields[0]]].insert(pya.DBox(*[float(value) for value in fields[1:]]).to_itype(dbu))
        kept_count += 1
if not kept_count:
    print(f"no kept wire in {keepout_file}")
    sys.exit(1)
for number in stack:
    kept_wires[number].merge()
    kept_wires[number] = kept_wires[number].with_bbox_max(um(KEPT_RUN), None, False)
log(f"read {kept_count} kept wire shapes from {keepout_file}")


def kept_clear_of(number):
    """The region that fill on one layer leaves to the kept wires of it and its neighbours."""
    index = stack.index(number)
    region = kept_wires[number].sized(um(KEPT_BESIDE.get(number, KEPT_BESIDE_DEFAULT)))
    for distance, clearance in [(1, KEPT_ADJACENT), (2, KEPT_TWO_LAYERS)]:
        for other in (index - distance, index + distance):
            if 0 <= other < len(stack):
                region += kept_wires[stack[other]].sized(um(clearance))
    region.merge()
    return region


metal_free = fill_area - kept_clear.sized(um(0.5)) - keep_out - trans.sized(um(1.0))
metal_free -= flat(*NO_METAL_FILL, inside_kept_clear=True)
for name, number, open_size, direction in metals:
    spacing = metal_spacing
    free = metal_free - flat(number).sized(um(metal_spacing)) - kept_clear_of(number)
    free.merge()
    bar = (1.0, 4.2) if direction == "y" else (4.2, 1.0)
    counts = []
    for size, pitch in [(open_size, 5.0), (2.0, 2.0 + spacing), (bar, (bar[0] + spacing, bar[1] + spacing)),
                        (1.0, 1.0 + spacing)]:
        size_x, size_y = size if isinstance(size, tuple) else (size, size)
        boxes = [((number, FILLER), (0, 0, size_x, size_y))]
        count, free = fill(free, f"fill_{name.lower()}_{size_x:g}x{size_y:g}u", boxes, size, pitch, spacing)
        counts.append(count)
    log(f"{name}: {' + '.join(str(count) for count in counts)} tiles")

# TopMetal1 and TopMetal2
# 7 um squares (TMxFil.a 5, TMxFil.a1 10), 3.2 um from the layer's shapes (TMxFil.c 3.0)
# and from one another (TMxFil.b 3.0), 4.9 um from TRANS (TMxFil.d)
top_clearance = 3.2
top_metal_free = fill_area - kept_clear.sized(um(top_clearance)) - keep_out - trans.sized(um(4.9))
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    free = top_metal_free - flat(number).sized(um(top_clearance)) - kept_clear_of(number)
    free.merge()
    boxes = [((number, FILLER), (0, 0, 7.0, 7.0))]
    count, free = fill(free, f"fill_{name.lower()}_7u", boxes, 7.0, 10.2, top_clearance)
    log(f"{name}: {count} tiles")

# Tiles too close to one another
# fill_region_multi now and then puts two arrays of one pass closer than its margin (seen
# on Metal2 and Metal3, a few in 300,000), so every tile that overlaps another or comes
# closer than the spacing it was laid out with is taken out again.
tile_spacing = {ACTIV: 1.6, GATPOLY: 0.9, 126: 3.2, 134: 3.2}
tile_spacing.update({number: metal_spacing for name, number, open_size, direction in metals})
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
