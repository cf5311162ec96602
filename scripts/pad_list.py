#!/usr/bin/env python3
"""Pad list and bonding table against the placed pad ring of a DEF"""

import argparse
import csv
import os
import re
import sys

# 84-pin QFN, 21 pins a side, pin 1 at the top of the west side, counter-clockwise from above
PACKAGE_PINS = 84
PINS_PER_SIDE = 21
RING = ["west", "south", "east", "north"]

SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "power", "core"),
    "sg13g2_IOPadVss": ("VSS", "ground", "core"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power", "I/O"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground", "I/O"),
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
NOT_CONNECTED = "not connected"


class InputError(Exception):
    pass


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise InputError("FLOW_HOME is not set, so the pad LEFs cannot be found (give --lef)")
    lef_dir = os.path.join(home, "platforms", "ihp-sg13g2", "lef")
    return [os.path.join(lef_dir, "sg13g2_io.lef"), os.path.join(lef_dir, "bondpad_70x70.lef")]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, I/O row instances, pins and the nets that reach a pad or a bond pad."""
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
            elif statement:
                statement = statement + words
            else:
                continue
            if section == "COMPONENTS":
                if ";" in statement:
                    component(design, statement)
                    statement = []
            elif section == "PINS":
                if ";" in statement:
                    pin(design, statement)
                    statement = []
            else:
                # A net's connections end where its first option begins
                ends = [i for i, word in enumerate(statement) if word.startswith("+") or word == ";"]
                if ends:
                    connections(design, statement[:ends[0]])
                    statement = []
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


def component(design, words):
    name, master = unescape(words[1]), words[2]
    if not (master.startswith("sg13g2_") or master.startswith("bondpad_")):
        return
    if "+" not in words or "(" not in words:
        return
    at = words.index("(")
    x, y = float(words[at + 1]), float(words[at + 2])
    orientation = words[at + 4]
    design["components"][name] = {"master": master, "x": x, "y": y, "orientation": orientation}


def pin(design, words):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    design["pins"][name] = {"direction": direction, "use": use}


def connections(design, words):
    net = words[1]
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
    port = [terminal for owner, terminal in pairs if owner == "PIN"]
    for owner, terminal in pairs:
        if owner not in ("PIN", "*"):
            design["nets"][(unescape(owner), terminal)] = (net, port[0] if port else None)


def box(design, name, sizes):
    entry = design["components"][name]
    if entry["master"] not in sizes:
        raise InputError(f"no LEF size for {entry['master']}")
    width, height = sizes[entry["master"]]
    if entry["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["units"]
    x0, y0 = entry["x"] / scale, entry["y"] / scale
    return x0, y0, x0 + width, y0 + height


def side_of(die, bounds):
    centre_x, centre_y = (bounds[0] + bounds[2]) / 2.0, (bounds[1] + bounds[3]) / 2.0
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


# Position along the ring, counter-clockwise seen from above: west from north to
# south, south from west to east, east from south to north, north from east to west
def ring_key(side, centre):
    x, y = centre
    return {"west": -y, "south": x, "east": y, "north": -x}[side]


def placed_pads(path, sizes):
    """The pads of the DEF by side in ring order, and the faults of the ring itself."""
    design = read_def(path)
    scale = design["units"]
    die = [value / scale for value in design["die"]]
    faults = []
    sides = {side: [] for side in RING}
    for name, entry in design["components"].items():
        master = entry["master"]
        if not master.startswith("sg13g2_IOPad"):
            continue
        bounds = box(design, name, sizes)
        side = side_of(die, bounds)
        bond = "IO_BOND_" + name
        if bond not in design["components"]:
            faults.append(f"{name}: no bond pad {bond}")
            continue
        bond_bounds = box(design, bond, sizes)
        centre = ((bond_bounds[0] + bond_bounds[2]) / 2.0, (bond_bounds[1] + bond_bounds[3]) / 2.0)
        pad_centre = ((bounds[0] + bounds[2]) / 2.0, (bounds[1] + bounds[3]) / 2.0)
        along = 1 if side in ("west", "east") else 0
        if abs(centre[along] - pad_centre[along]) > 0.001 or side_of(die, bond_bounds) != side:
            faults.append(f"{name}: bond pad not centred on the pad's outer edge")
        net = design["nets"].get((bond, "pad"))
        if net is None or net[1] is None:
            faults.append(f"{name}: its bond pad reaches no port")
            continue
        signal = net[1]
        if master in SUPPLY_CELLS:
            expected, direction, domain = SUPPLY_CELLS[master]
            if signal != expected:
                faults.append(f"{name}: {master} bonded to {signal}")
        else:
            domain = "I/O"
            if design["nets"].get((name, "pad"), (None,))[0] != net[0]:
                faults.append(f"{name}: pad pin and bond pad are on different nets")
            direction = DIRECTIONS.get(design["pins"].get(signal, {}).get("direction"), "?")
        sides[side].append({"instance": name, "signal": signal, "direction": direction, "cell": master,
                            "domain": domain, "x": centre[0], "y": centre[1],
                            "key": ring_key(side, centre), "bounds": bounds})
    for side in RING:
        sides[side].sort(key=lambda pad: pad["key"])
    faults += ring_gaps(design, die, sizes)
    return sides, faults


def ring_gaps(design, die, sizes):
    """Pads and fillers abut from corner to corner, so the four supply rails run unbroken."""
    faults = []
    spans = {side: [] for side in RING}
    corners = []
    for name, entry in design["components"].items():
        master = entry["master"]
        if master == "sg13g2_Corner":
            corners.append(box(design, name, sizes))
        elif master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_Filler"):
            bounds = box(design, name, sizes)
            side = side_of(die, bounds)
            if side in ("west", "east"):
                spans[side].append((bounds[1], bounds[3]))
            else:
                spans[side].append((bounds[0], bounds[2]))
    if len(corners) != 4:
        return [f"{len(corners)} corner cells, expected 4"]
    corner_size = corners[0][2] - corners[0][0]
    inset = min(corner[0] for corner in corners) - die[0]
    for side in RING:
        start = inset + corner_size
        end = (die[3] if side in ("west", "east") else die[2]) - inset - corner_size
        for low, high in sorted(spans[side]):
            if abs(low - start) > 0.001:
                faults.append(f"{side}: ring {'gap' if low > start else 'overlap'} at {start:.3f} um")
            start = max(start, high)
        if abs(start - end) > 0.001:
            faults.append(f"{side}: ring ends at {start:.3f} um, the corner at {end:.3f} um")
    return faults


def pin_side(number):
    return RING[(number - 1) // PINS_PER_SIDE]


def number_pins(sides):
    """Pins for the pads in ring order, with the north pads centred on the north pins."""
    pads = sum(len(sides[side]) for side in RING)
    spare = PACKAGE_PINS - pads
    if spare != 2:
        raise InputError(f"{pads} pads for {PACKAGE_PINS} pins: the numbering rule needs two spare pins")
    north = sides["north"]
    centre_pin = 3 * PINS_PER_SIDE + PINS_PER_SIDE // 2 + 1
    first = centre_pin - len(north) // 2
    # One spare pin at each end of the north group, the other sides' pads in ring order after it
    rows = {first - 1: None, first + len(north): None}
    ring = north + sides["west"] + sides["south"] + sides["east"]
    number = first
    for pad in ring:
        while number in rows:
            number = number % PACKAGE_PINS + 1
        rows[number] = pad
        number = number % PACKAGE_PINS + 1
    return rows


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_rows(rows, sides):
    out = csv.writer(sys.stdout, lineterminator="\n")
    for pin_number in sorted(rows):
        pad = rows[pin_number]
        if pad is None:
            out.writerow([pin_number, pin_side(pin_number), "", "", "", "", NOT_CONNECTED, "", "", ""])
            continue
        side = next(side for side in RING if pad in sides[side])
        out.writerow([pin_number, pin_side(pin_number), side, f"``{pad['instance']}``", number(pad["x"]),
                      number(pad["y"]), f"``{pad['signal']}``", pad["direction"], f"``{pad['cell']}``",
                      pad["domain"]])


FIELDS = ["pin", "pin side", "pad side", "pad instance", "x", "y", "signal", "direction", "cell", "domain"]


def read_table(path):
    """The csv-table of the document whose header starts with "pin"."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith(".. csv-table::"):
            body = []
            header = None
            for row in lines[index + 1:]:
                if row.strip() and not row.startswith(" "):
                    break
                text = row.strip()
                if text.startswith(":header:"):
                    header = next(csv.reader([text[len(":header:"):]], skipinitialspace=True))
                elif text and not text.startswith(":"):
                    body.append(text)
            if header and header[0].strip() == "pin":
                if len(header) != len(FIELDS):
                    raise InputError(f"{path}: the pin table has {len(header)} columns, expected {len(FIELDS)}")
                table = []
                for row in csv.reader(body, skipinitialspace=True):
                    if len(row) != len(FIELDS):
                        raise InputError(f"{path}: row {row[:1]} has {len(row)} fields")
                    table.append(dict(zip(FIELDS, [field.strip().strip("`") for field in row])))
                return table
    raise InputError(f"{path}: no csv-table with a pin column")


def compare(table, sides, faults):
    differences = list(faults)
    numbers = []
    for row in table:
        if not row["pin"].isdigit():
            differences.append(f"pin {row['pin']!r} is not a number")
            continue
        numbers.append(int(row["pin"]))
        if int(row["pin"]) <= PACKAGE_PINS and row["pin side"] != pin_side(int(row["pin"])):
            differences.append(f"pin {row['pin']}: side {row['pin side']}, the package's is {pin_side(int(row['pin']))}")
    if sorted(numbers) != list(range(1, PACKAGE_PINS + 1)):
        differences.append(f"the pins are not 1 to {PACKAGE_PINS}, each once")
    by_pin = sorted((row for row in table if row["pin"].isdigit()), key=lambda row: int(row["pin"]))
    bonded = [row for row in by_pin if row["signal"] != NOT_CONNECTED]
    spare = [row["pin"] for row in by_pin if row["signal"] == NOT_CONNECTED]
    pads = sum(len(sides[side]) for side in RING)
    print(f"PAD_LIST pins {len(by_pin)} bonded {len(bonded)} not_connected {' '.join(spare) or 'none'} pads_in_def {pads}")
    if len(spare) != PACKAGE_PINS - pads:
        differences.append(f"{len(spare)} pins not connected, the DEF leaves {PACKAGE_PINS - pads}")

    # The pins in order run once round the ring, so each side is one run of pins
    start = next((i for i, row in enumerate(bonded) if row["pad side"] == "west"
                  and bonded[i - 1]["pad side"] != "west"), 0)
    runs = []
    for row in bonded[start:] + bonded[:start]:
        if runs and runs[-1][0] == row["pad side"]:
            runs[-1][1].append(row)
        else:
            runs.append((row["pad side"], [row]))
    if [side for side, _ in runs] != RING:
        differences.append("the pins do not run round the ring once, counter-clockwise from the west side: "
                           + " ".join(side for side, _ in runs))
    for side, rows in runs:
        if side not in sides:
            differences.append(f"pad side {side!r} is not a side")
            continue
        placed = sides[side]
        if [row["pad instance"] for row in rows] != [pad["instance"] for pad in placed]:
            for position, (row, pad) in enumerate(zip(rows, placed), start=1):
                if row["pad instance"] != pad["instance"]:
                    differences.append(f"{side} order, pad {position}: table {row['pad instance']} "
                                       f"(pin {row['pin']}), DEF {pad['instance']}")
            if len(rows) != len(placed):
                differences.append(f"{side}: {len(rows)} pads in the table, {len(placed)} in the DEF")
        placed_by_name = {pad["instance"]: pad for pad in placed}
        for row in rows:
            pad = placed_by_name.get(row["pad instance"])
            if pad is None:
                continue
            for field in ("signal", "direction", "cell", "domain"):
                if row[field] != pad[field]:
                    differences.append(f"{row['pad instance']}: {field} {row[field]} in the table, "
                                       f"{pad[field]} in the DEF")
            try:
                position = (float(row["x"]), float(row["y"]))
            except ValueError:
                position = None
            if position is None or abs(position[0] - pad["x"]) > 0.0005 or abs(position[1] - pad["y"]) > 0.0005:
                differences.append(f"{row['pad instance']}: at ({row['x']}, {row['y']}) in the table, "
                                   f"({number(pad['x'])}, {number(pad['y'])}) in the DEF")
    for side in RING:
        table_count = sum(len(rows) for run_side, rows in runs if run_side == side)
        print(f"PAD_LIST side {side} def {len(sides[side])} table {table_count}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Pad list against the placed pad ring")
    parser.add_argument("definition", nargs="?", default="build/flow/final.def")
    parser.add_argument("--table", default="doc/pads.rst")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--write", action="store_true", help="print the table's rows from the DEF and stop")
    arguments = parser.parse_args()
    try:
        sizes = read_lef_sizes(arguments.lef or default_lefs())
        sides, faults = placed_pads(arguments.definition, sizes)
        if arguments.write:
            write_rows(number_pins(sides), sides)
            return 0
        table = read_table(arguments.table)
        print(f"PAD_LIST table {arguments.table} def {arguments.definition}")
        differences = compare(table, sides, faults)
    except (OSError, InputError) as error:
        print(f"PAD_LIST ERROR {error}")
        return 2
    for difference in differences:
        print(f"PAD_LIST DIFFERENCE {difference}")
    print(f"PAD_LIST differences {len(differences)} limit 0 {'FAIL' if differences else 'PASS'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
