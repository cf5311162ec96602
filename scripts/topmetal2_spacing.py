"""TopMetal2 spacing to the kit's rule TM2.bR, on a GDS or on a DEF with its LEFs."""

import os
import re
import sys

import klayout.db as kdb

# Rule TM2.bR (kit layout rules): 5 um between TopMetal2 lines where one is wider
# than 5 um and they run side by side for more than 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SHOWN = 10


def fail(text):
    print(f"MEASURE tm2_bR ERROR {text}")
    sys.exit(2)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"input missing: {path}")
    return path


def gds_layer(lyp):
    """Layer and datatype of TopMetal2.drawing in the kit's layer properties."""
    with open(need_file(lyp)) as stream:
        text = stream.read()
    found = re.search(r"<name>TopMetal2\.drawing</name>", text)
    if not found:
        fail(f"{lyp} names no TopMetal2.drawing")
    # The entry runs from its <properties> to the next </properties>; <source> follows <name>
    block = text[text.rfind("<properties>", 0, found.start()):text.find("</properties>", found.end())]
    source = re.search(r"<source>(\d+)/(\d+)", block)
    if not source:
        fail(f"{lyp} gives TopMetal2.drawing no layer")
    return int(source.group(1)), int(source.group(2))


def def_layer(layer_map):
    """Layer and datatype that the platform's map gives TopMetal2 wires in a DEF."""
    with open(need_file(layer_map)) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and "SPNET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    fail(f"{layer_map} maps no TopMetal2 special wires")


def load(path):
    pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
    layout = kdb.Layout()
    if path.endswith(".def") or path.endswith(".def.gz"):
        layer = def_layer(platform + "/sg13g2.map")
        options = kdb.LoadLayoutOptions()
        config = options.lefdef_config
        config.map_file = platform + "/sg13g2.map"
        lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
                platform + "/lef/sg13g2_io.lef", platform + "/lef/bondpad_70x70.lef"]
        lefs += [f"{pdk}/libs.ref/sg13g2_sram/lef/{name}.lef" for name in
                 ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                  "RM_IHPSG13_1P_256x48_c2_bm_bist")]
        config.lef_files = [need_file(lef) for lef in lefs]
        config.read_lef_with_def = False
        layout.read(need_file(path), options)
    else:
        layer = gds_layer(pdk + "/libs.tech/klayout/tech/sg13g2.lyp")
        layout.read(need_file(path))
    return layout, layer


def main():
    if len(sys.argv) != 2:
        fail("usage: topmetal2_spacing.py LAYOUT.gds|LAYOUT.def")
    path = sys.argv[1]
    layout, (number, datatype) = load(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    index = layout.find_layer(number, datatype)
    if index is None:
        fail(f"{path} has no TopMetal2 layer {number}/{datatype}")
    metal = kdb.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{path} has no TopMetal2 shapes")
    dbu = layout.dbu

    # Wide parts: what survives shrinking by half the width and growing back.
    # A line exactly 5 um wide shrinks to nothing, so only wider lines stay.
    half = round(WIDE_UM / 2.0 / dbu)
    wide = metal.sized(-half).sized(half)

    # Space from every line to a wide part, counted only where the two edges
    # face each other over more than 50 um
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    faults = metal.separation_check(wide, space, False, kdb.Region.Euclidian, None, run, None)

    print(f"MEASURE tm2_layer {number}/{datatype} from {path}")
    print(f"MEASURE tm2_polygons {metal.count()} wide_parts {wide.count()}")
    for pair in list(faults.each())[:SHOWN]:
        box = pair.bbox()
        print(f"MEASURE tm2_bR_fault at {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
              f"{box.top * dbu:.3f} space_um {pair.distance() * dbu:.3f}")
    count = faults.count()
    verdict = "PASS" if count == 0 else "FAIL"
    print(f"MEASURE tm2_bR_faults {count} limit 0 {verdict}")
    sys.exit(0 if count == 0 else 1)


if __name__ == "__main__":
    main()
