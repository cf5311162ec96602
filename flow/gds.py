"""GDS of the final DEF with the cells', pads' and SRAMs' layouts and the kit's seal ring.

Run as: klayout -n sg13g2 -zz -r flow/gds.py -rd definition=DEF -rd output=GDS
  -rd tech=LYT -rd map=MAP -rd lefs="LEF ..." -rd layouts="GDS ..."
"""

import re
import sys

import pya

# KLayout passes the -rd values as globals
definition = globals()["definition"]
output = globals()["output"]
lef_files = globals()["lefs"].split()
cell_layouts = globals()["layouts"].split()
technology = globals()["tech"]
layer_map = globals()["map"]

# Cell layouts by name
libraries = []
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# The platform's LEF/DEF mapping, with every path given in full
# A technology file's LEF paths count from the DEF's folder, which loses the vias here.
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 0
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Every placed master has its own layout, not the LEF abstract
names = {cell.name for library in libraries for cell in library.each_cell()}
# (the reader makes a cell of each via of the DEF, named VIA_...)
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
missing = sorted(name for name in placed - names if not name.startswith("VIA_"))
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

# Seal ring around the die, from the kit's cell library, as the kit's sealring.py places it
with open(definition) as text:
    header = text.read(20000)
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", header).groups()]
die = pya.DBox(*corners)
sealring_library = pya.Library.library_by_name("SG13_dev")
if sealring_library is None:
    print("the kit's SG13_dev cell library is not loaded (run klayout -n sg13g2 with KLAYOUT_PATH set)")
    sys.exit(1)
declaration = sealring_library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() - 2.0 * edge
height = die.height() - 2.0 * edge
sealring = layout.add_pcell_variant(sealring_library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(pya.DCellInstArray(sealring, pya.DTrans(die.left, die.bottom)))

# Keep-out: routing blockages of the DEF on Metal1 to Metal5, kept free of fill too
# (the fill leaves a layer's nofill shapes, datatype 23, empty)
metal_layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
with open(definition) as text:
    blockages = re.findall(r"-\s+LAYER\s+(Metal[1-5])\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text.read())
for name, *corners in blockages:
    box = pya.DBox(*[float(value) / units for value in corners])
    top.shapes(layout.layer(metal_layers[name], 23)).insert(box)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"wrote {output}: top cell {top.name}, die {die.width():.1f} x {die.height():.1f} um, seal ring {width:.1f} x {height:.1f} um")
