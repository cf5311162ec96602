# Read-back of the GDS: one top cell whose extent holds the LEF's outline
# (klayout -b -r flow/views_check_gds.py -rd gds_path=GDS -rd lef_path=LEF)

import re
import sys

import pya

with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read(), re.MULTILINE)
if size is None:
    print(f"VIEWS gds read-back FAIL: no SIZE in {lef_path}")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"VIEWS gds read-back FAIL: {error}")
    sys.exit(1)

tops = layout.top_cells()
if len(tops) != 1:
    print(f"VIEWS gds read-back FAIL: {len(tops)} top cells")
    sys.exit(1)
extent = tops[0].dbbox()
summary = (f"VIEWS gds {gds_path.split('/')[-1]} top cell {tops[0].name}, {extent.width():.3f} x {extent.height():.3f} um, "
           f"{layout.cells()} cells, against the LEF outline {width:.3f} x {height:.3f} um")
if extent.width() < width - 0.001 or extent.height() < height - 0.001 or extent.left > 0.001 or extent.bottom > 0.001:
    print(f"{summary}: read-back FAIL")
    sys.exit(1)
print(f"{summary}: read-back PASS")
