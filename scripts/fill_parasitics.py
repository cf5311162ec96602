"""Metal fill squares of the chip GDS as a list of boxes for the database, by layer.

Run as: $PYTHON_EXE scripts/fill_parasitics.py LAYOUT BOXES
"""

import sys
import time

import klayout.db as db

# GDS layers of the kit's layer map, and the fill datatype that flow/fill.py draws
FILLER = 22
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]


def measure_line(*words):
    print("MEASURE " + " ".join(str(word) for word in words))
    sys.stdout.flush()


def main(source, output):
    started = time.time()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    measure_line("fill_layout", source, "top", top.name)

    # Fill arrays flattened into the top cell's coordinates, in database units
    counts = {}
    with open(output, "w") as boxes:
        boxes.write(f"units {round(1 / layout.dbu)}\n")
        for name, number in METALS:
            index = layout.find_layer(number, FILLER)
            counts[name] = 0
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if not shapes.shape().is_box():
                    raise RuntimeError(f"fill shape on {name} is not a box: {shapes.shape()}")
                boxes.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1
                shapes.next()
    for name, number in METALS:
        measure_line("fill_shapes", name, counts[name])
    measure_line("fill_shapes_total", sum(counts.values()), f"{time.time() - started:.0f} s")

    # A layer without fill means a layout from before the fill step, or a broken one
    empty = [name for name, number in METALS if counts[name] == 0]
    if empty:
        measure_line("fill_shapes", "ERROR", "no fill shapes on", " ".join(empty))
        return 2
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: fill_parasitics.py LAYOUT BOXES")
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except Exception as error:
        measure_line("fill_shapes", "ERROR", str(error).splitlines()[0])
        sys.exit(2)
