"""Report excerpts of one run: clock, timing, power grid, area (make reports)."""

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RECEIVE_CLOCKS = ("link0_rx_clk", "link1_rx_clk", "link2_rx_clk", "link3_rx_clk", "host_rx_clk")
SUPPLIES = ("VDD", "VSS")
SRAM_COUNT = 9
# Receive data is held 1.0 ns after its forwarded clock at the pins (specification, targets)
RECEIVE_HOLD_BUDGET_NS = 1.0
WORST_PATHS = 10
WORST_PORT_PATHS = 5
# Drop map: pixels per panel side
MAP_PIXELS = 240


class Missing(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise Missing(f"input missing: {path}")
    return path


def read_text(path):
    with open(need_file(path)) as stream:
        return stream.read()


def tagged_lines(path, tag):
    """Word lists of the lines that start with TAG (MEASURE or REPORT), tag dropped."""
    lines = [line.split()[1:] for line in read_text(path).splitlines() if line.startswith(tag + " ")]
    for words in lines:
        if "ERROR" in words[:3]:
            raise Missing(f"{path} reports an error: {' '.join(words)}")
    return lines


def find_lines(lines, key, path, count=None, **match):
    """Lines whose first word is KEY (and whose later words match by position), at least one."""
    found = [words for words in lines if words and words[0] == key
             and all(len(words) > int(index[1:]) and words[int(index[1:])] == value for index, value in match.items())]
    if not found or (count is not None and len(found) != count):
        section = " ".join([key] + list(match.values()))
        wanted = f"{count} expected" if count is not None else "one at least expected"
        raise Missing(f"{path} has no section {section} ({len(found)} lines found, {wanted})")
    return found


class Signoff:
    """The sign-off command's report.json: figures and check items."""

    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        try:
            self.data = json.loads(read_text(self.path))
        except json.JSONDecodeError as error:
            raise Missing(f"{self.path} cannot be read: {error}")
        for key in ("verdict", "figures", "checks"):
            if key not in self.data:
                raise Missing(f"{self.path} has no section {key}")

    def figure(self, name):
        if name not in self.data["figures"]:
            raise Missing(f"{self.path} has no figure {name}")
        return self.data["figures"][name]

    def check(self, name):
        if name not in self.data["checks"]:
            raise Missing(f"{self.path} has no check {name}")
        return self.data["checks"][name]

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item["name"] == name:
                return item
        raise Missing(f"{self.path} has no item {check} {name}")

    def items(self, check, pattern):
        found = [item for item in self.check(check)["items"] if re.fullmatch(pattern, item["name"])]
        if not found:
            raise Missing(f"{self.path} has no item {check} {pattern}")
        return found


class Timing:
    """One mode and corner of the sign-off command's timing folder."""

    def __init__(self, signoff_dir, mode, corner):
        self.folder = os.path.join(signoff_dir, "timing", mode, corner)
        self.mode, self.corner = mode, corner
        self.tsv = os.path.join(self.folder, "sta.tsv")
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.sink_clocks = {}
        self.clock_pin_slews = []
        with open(need_file(self.tsv)) as stream:
            for line in stream:
                if line.startswith("register\t"):
                    # Clock pin, four flags, then its rise and fall slew in ns
                    fields = line.rstrip("\n").split("\t")
                    self.clock_pin_slews.append((max(float(fields[6]), float(fields[7])), fields[1]))
                elif line.startswith("slack\t"):
                    _, side, role, is_port, slack, end, start = line.rstrip("\n").split("\t")
                    self.slacks[side].append((float(slack), role, start, end, is_port == "1"))
                elif line.startswith("worst\t"):
                    _, side, slack = line.split("\t")
                    self.worst[side] = float(slack)
                elif line.startswith("sink\t"):
                    _, clock, pin, _arrival = line.rstrip("\n").split("\t")
                    self.sink_clocks.setdefault(instance(pin), set()).add(clock)
        for side in ("max", "min"):
            if not self.slacks[side] or side not in self.worst:
                raise Missing(f"{self.tsv} has no section slack {side} or worst {side}")
            self.slacks[side].sort(key=lambda path: path[0])
        if not self.sink_clocks or not self.clock_pin_slews:
            raise Missing(f"{self.tsv} has no section sink or register")
        self.clock_pin_slews.sort(reverse=True)
        self.port_clocks = {}
        sdc = os.path.join(self.folder, "effective.sdc")
        text = read_text(sdc).replace("\\\n", " ")
        for _direction, clock, ports in re.findall(
                r"^set_(input|output)_delay\s.*?-clock \[get_clocks \{(\S+)\}\].*?\[get_ports \{([^}]+)\}\]", text, re.M):
            for port in ports.split():
                self.port_clocks[port] = clock
        if not self.port_clocks:
            raise Missing(f"{sdc} has no section set_input_delay or set_output_delay")
        self.max_delay_clocks = set(re.findall(
            r"^set_max_delay\b[^\n]*?-from \[get_clocks \{(\S+)\}\][^\n]*?-to \[get_clocks \{(\S+)\}\]", text, re.M))
        self.reported = {}
        for side, name in (("max", "setup.rpt"), ("min", "hold.rpt")):
            self.reported[side] = report_paths(os.path.join(self.folder, name))
        self.check_groups()

    def clock_of(self, point):
        """Clock of a port (its I/O delay's) or of a register instance, or None."""
        if point in self.port_clocks:
            return self.port_clocks[point]
        clocks = self.sink_clocks.get(point, set())
        return next(iter(clocks)) if len(clocks) == 1 else None

    def inferred_group(self, role, start, end):
        """Path group by OpenSTA's rule for these constraints: a path under a set_max_delay
        between two clocks is a path delay; else recovery and removal are asynchronous;
        else the capture clock. sta.tsv lists no clock for an SRAM's clock pin, so a path
        into an SRAM is taken to be captured by its launch clock."""
        start_clock, end_clock = self.clock_of(start), self.clock_of(end)
        if end_clock is None and end not in self.sink_clocks:
            end_clock = start_clock
        if (start_clock, end_clock) in self.max_delay_clocks:
            return "path delay"
        if role in ("recovery", "removal"):
            return "asynchronous"
        return end_clock

    def check_groups(self):
        """The inference must give every reported path its reported group."""
        for side, paths in self.reported.items():
            for (start, end), (group, _slack, role) in paths.items():
                inferred = self.inferred_group(role, start, end)
                if inferred != group:
                    raise Missing(f"{self.folder}: path {start} to {end} is in group {group} of the report, "
                                  f"but its clocks give {inferred}")

    def path_rows(self, side, paths):
        rows = []
        for slack, role, start, end, _is_port in paths:
            key = (instance(start), instance(end))
            if key in self.reported[side]:
                group = self.reported[side][key][0]
            else:
                group = self.inferred_group(role, instance(start), instance(end))
                group = f"{group} *" if group else "unknown *"
            rows.append((f"{slack:8.3f}", start, end, group))
        return rows

    def port_paths(self, side, direction):
        if direction == "output":
            return [path for path in self.slacks[side] if path[4]]
        return [path for path in self.slacks[side] if "/" not in path[2]]


def instance(pin):
    """Instance of a pin, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def report_paths(path):
    """(start, end) -> (group, slack, role) of every path in a report_checks file."""
    text = read_text(path)
    paths = {}
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)\s*\(([^)]*)\)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \(", block, re.M)
        if not (end and group and slack):
            raise Missing(f"{path} has a path from {start} without endpoint, group or slack")
        check = end.group(2)
        role = "recovery" if "recovery" in check else "removal" if "removal" in check else "other"
        paths[(start, end.group(1))] = (group.group(1).strip(), float(slack.group(1)), role)
    if not paths:
        raise Missing(f"{path} has no section of paths")
    return paths


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def parse_item_text(item, path):
    """Value and place of a sign-off item's text: 'FIGURE UNIT (at most L), WHERE'."""
    found = re.match(r"(-?[0-9.eE+-]+) (\S+) \(at (most|least) ([0-9.]+)\)(?:, (.*))?", item["text"])
    if not found:
        raise Missing(f"{path}: item {item['name']} has no figure: {item['text']}")
    return found.group(1), found.group(2), found.group(4), found.group(5) or ""


# Clock excerpt

def clock_excerpt(args, signoff):
    lines = []
    database = os.path.join(args.work, "database.log")
    tree_lines = {}
    for corner in CORNERS:
        path = os.path.join(args.measure, f"clock_tree_{corner}.log")
        measured = tagged_lines(need_file(path), "MEASURE")
        tree_lines[corner] = (path, measured)

    lines.append("clk_core insertion delay and skew over every flop and the nine SRAM clock pins (scripts/clock_tree.tcl,")
    lines.append("late rising arrivals with the SDC's derates, from the clk_core port, on sign-off's parasitics)")
    lines.append("")
    rows = []
    places = []
    sram_rows = {}
    for corner in CORNERS:
        path, measured = tree_lines[corner]
        insertion = find_lines(measured, "clk_core_insertion_ns", path, count=1)[0]
        skew = find_lines(measured, "clk_core_skew_ns", path, count=1)[0]
        latest = find_lines(measured, "clk_core_latest_ns", path, count=1)[0]
        earliest = find_lines(measured, "clk_core_earliest_ns", path, count=1)[0]
        pad = find_lines(measured, "clk_core_pad_delay_ns", path, count=1)[0]
        sinks = find_lines(measured, "clk_core_sinks", path, count=1)[0]
        rows.append((corner, insertion[2], insertion[4], insertion[5], skew[2], skew[4], skew[5], pad[2],
                     f"{sinks[3]} + {sinks[5]}"))
        for words in find_lines(measured, "clk_core_sram_latency_ns", path, count=SRAM_COUNT):
            sram_rows.setdefault(words[3], {})[corner] = words[2]
        places.append((corner, latest[2], latest[3], earliest[2], earliest[3]))
    lines += table(rows, ("corner", "insertion_ns", "limit", "", "skew_ns", "limit", "", "pad_ns", "flops + SRAMs"))
    lines.append("")
    lines += table(places, ("corner", "latest_ns", "latest clock pin", "earliest_ns", "earliest clock pin"))
    lines.append("")
    lines.append("SRAM clock pins (A_CLK), latency in ns")
    lines += table([(pin,) + tuple(sram_rows[pin].get(corner, "-") for corner in CORNERS) for pin in sorted(sram_rows)],
                   ("SRAM",) + CORNERS)
    lines.append("")

    reported = tagged_lines(need_file(database), "REPORT")
    root = find_lines(reported, "clock_tree_root", database, count=1)[0]
    lines.append(f"clk_core tree in the database, walked from {root[3]} (net {root[5]}); level n is the nth cell after")
    lines.append("the pad; the walk ends at SRAMs, flops, latches and the test clock multiplexers (scripts/report_database.tcl)")
    lines.append("")
    levels = {}
    groups = []
    for words in find_lines(reported, "clock_tree_level", database):
        level, group, master, number = int(words[1]), words[2], words[3], int(words[4])
        levels.setdefault(level, {}).setdefault(group, {})
        levels[level][group][master] = levels[level][group].get(master, 0) + number
        if group not in groups:
            groups.append(group)
    groups.sort()
    rows = []
    totals = {group: 0 for group in groups}
    for level in sorted(levels):
        cells = []
        for group in groups:
            count = sum(levels[level].get(group, {}).values())
            totals[group] += count
            cells.append(str(count) if count else "")
        rows.append((str(level),) + tuple(cells))
    rows.append(("all",) + tuple(str(totals[group]) for group in groups))
    lines += table(rows, ("level",) + tuple(groups))
    masters = {}
    for level in levels.values():
        for group in level.values():
            for master, number in group.items():
                masters[master] = masters.get(master, 0) + number
    lines.append("")
    lines.append("cells by master: " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))
    sinks = find_lines(reported, "clock_tree_sinks", database)
    for kind in ("flop", "sram"):
        by_level = [f"level {words[3]}: {words[4]}" for words in sinks if words[1] == kind]
        if not by_level:
            raise Missing(f"{database} has no section clock_tree_sinks {kind}")
        label = "flop and latch clock pins" if kind == "flop" else "SRAM clock pins"
        lines.append(f"{label}: " + ", ".join(by_level))
    diodes = find_lines(reported, "clock_tree_diodes", database, count=1)[0]
    muxes = find_lines(reported, "clock_tree_muxes", database, count=1)[0]
    lines.append(f"antenna diodes on the tree's nets: {diodes[1]}; test clock multiplexer inputs reached: {muxes[1]}")
    lines.append("")

    lines.append("Receive clocks: mean arrival at the capture registers against the 1.0 ns hold budget (sign-off figures")
    lines.append("clock_arrival_CLOCK_func_CORNER_ns, counted from the clock port and so including the input pad), and the")
    lines.append("worst hold slack of the clock's input ports (sign-off sta.tsv). The data pad's own delay is not in the arrival.")
    lines.append("")
    rows = []
    timings = {}
    for corner in CORNERS:
        timing = timings[("func", corner)] = Timing(args.signoff, "func", corner)
        for clock in RECEIVE_CLOCKS:
            arrival = signoff.figure(f"clock_arrival_{clock}_func_{corner}_ns")
            ports = [path for path in timing.slacks["min"]
                     if "/" not in path[2] and timing.port_clocks.get(path[2]) == clock]
            if not ports:
                raise Missing(f"{timing.tsv} has no hold path from an input of {clock}")
            worst = ports[0]
            rows.append((corner, clock, f"{arrival:.3f}", f"{RECEIVE_HOLD_BUDGET_NS:.1f}",
                         f"{arrival - RECEIVE_HOLD_BUDGET_NS:+.3f}", f"{worst[0]:.3f}", worst[2]))
    lines += table(rows, ("corner", "clock", "arrival_ns", "budget_ns", "over_ns", "hold_slack_ns", "worst input"))
    lines.append("")

    lines.append("Transmit clock: skew of the port registers against their mean arrival (sign-off clocks check)")
    lines.append("")
    rows = []
    for item in signoff.items("clocks", r"port_skew/func/[^/]+/clk_tx"):
        figure, unit, limit, place = parse_item_text(item, signoff.path)
        rows.append((item["name"].split("/")[2], f"{float(figure):.3f}", limit, item["status"].upper(), place))
    lines += table(rows, ("corner", "skew_ns", "limit", "", "earliest register and mean"))
    lines.append("")

    lines.append("Clock-pin slew: the sign-off clocks check, judged at the typical corner, and the three worst register")
    lines.append("and SRAM clock pins of each mode and corner (sign-off sta.tsv, the larger of rise and fall)")
    lines.append("")
    rows = []
    checked = {}
    for item in signoff.items("clocks", r"slew/[^/]+/[^/]+"):
        figure, unit, limit, place = parse_item_text(item, signoff.path)
        rows.append((item["name"], f"{figure} {unit}", f"{limit} {unit}", item["status"].upper(), place))
        if unit != "ps":
            raise Missing(f"{signoff.path}: item clocks {item['name']} is not in ps: {item['text']}")
        checked[tuple(item["name"].split("/")[1:3])] = float(figure)
    lines += table(rows, ("item", "worst", "limit", "", "pin"))
    lines.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            timing = timings.get((mode, corner)) or Timing(args.signoff, mode, corner)
            # The sign-off check judges the register clock pins, which have sink lines; SRAMs have none
            judged = [slew for slew, pin in timing.clock_pin_slews if instance(pin) in timing.sink_clocks]
            if (mode, corner) in checked and abs(judged[0] * 1000 - checked[(mode, corner)]) > 0.01:
                raise Missing(f"{timing.tsv}: worst clock-pin slew {judged[0] * 1000:.2f} ps differs from the "
                              f"sign-off item's {checked[(mode, corner)]} ps")
            for slew, pin in timing.clock_pin_slews[:3]:
                rows.append((mode, corner, f"{slew * 1000:.1f}", pin))
    lines += table(rows, ("mode", "corner", "slew_ps", "clock pin"))
    lines.append(f"({len(timing.clock_pin_slews)} clock pins, SRAM clock pins included)")
    lines.append("")
    lines.append("Clock-path slew against the SDC's limit (scripts/clock_slew.tcl)")
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.measure, f"clock_slew_{mode}_{corner}.log")
            for words in find_lines(tagged_lines(path, "MEASURE"), "clock_slew", path):
                lines.append(f"  {mode} {corner}: {' '.join(words[1:])}")
    inputs = [path for path, _ in tree_lines.values()] + [
        os.path.join(args.measure, "clock_slew_MODE_CORNER.log"), f"{args.flow}/final.odb (by {database})",
        signoff.path, os.path.join(args.signoff, "timing/MODE/CORNER/{sta.tsv,setup.rpt,hold.rpt,effective.sdc}")]
    return lines, inputs


# Timing excerpt

def timing_excerpt(args, signoff):
    lines = ["Per mode and corner: the sign-off command's worst slacks (sta.tsv 'worst', equal to report.json), its",
             "total negative setup slack and failing endpoints (slack check items), and the worst paths from sta.tsv,",
             "one line per endpoint and startpoint. Groups are the report's (setup.rpt, hold.rpt: five paths a group);",
             "a group marked * is not among them and is given by the path's clocks, by the rule that gives every",
             "reported path its group. Input and output port paths are timed against the I/O budgets of the SDC.", ""]
    summary = []
    details = []
    for mode in MODES:
        for corner in CORNERS:
            timing = Timing(args.signoff, mode, corner)
            setup_figure = signoff.figure(f"setup_slack_{mode}_{corner}_ns")
            hold_figure = signoff.figure(f"hold_slack_{mode}_{corner}_ns")
            if abs(setup_figure - timing.worst["max"]) > 1e-5 or abs(hold_figure - timing.worst["min"]) > 1e-5:
                raise Missing(f"{timing.tsv} and {signoff.path} differ on the worst slack: another run's files?")
            misses = {}
            for check in ("setup", "hold"):
                item = signoff.item("slack", f"{check}/{mode}/{corner}")
                found = re.search(r"(\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all", item["text"])
                if found:
                    misses[check] = (f"-{found.group(3)}", f"{found.group(1)} of {found.group(2)}")
                elif item["status"] == "pass":
                    misses[check] = ("0", "none")
                else:
                    raise Missing(f"{signoff.path}: item slack {item['name']} fails without a count: {item['text']}")
            summary.append((mode, corner, f"{timing.worst['max']:.3f}", misses["setup"][0], misses["setup"][1],
                            f"{timing.worst['min']:.3f}", misses["hold"][0], misses["hold"][1]))
            header = ("slack_ns", "start", "end", "group")
            for side, check in (("max", "setup"), ("min", "hold")):
                details.append(f"{mode} {corner} {check}: ten worst paths")
                details += table(timing.path_rows(side, timing.slacks[side][:WORST_PATHS]), header)
                details.append("")
                for direction in ("input", "output"):
                    details.append(f"{mode} {corner} {check}: five worst {direction} port paths")
                    details += table(timing.path_rows(side, timing.port_paths(side, direction)[:WORST_PORT_PATHS]),
                                     header)
                    details.append("")
    lines += table(summary, ("mode", "corner", "WNS_ns", "TNS_ns", "setup misses", "worst_hold_ns", "hold_total_ns",
                             "hold misses"))
    lines.append("")
    lines += details
    inputs = [signoff.path, os.path.join(args.signoff, "timing/MODE/CORNER/{sta.tsv,setup.rpt,hold.rpt,effective.sdc}")]
    return lines, inputs


# Power grid excerpt

def drop_colour(fraction):
    """White through yellow and red to dark red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (255, 255, 255)), (0.35, (255, 220, 60)), (0.7, (220, 40, 20)), (1.0, (90, 0, 0))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def grid_excerpt(args, signoff):
    lines = ["Static IR drop (sign-off ir check, at the power of its workload run, typical corner)", ""]
    database = os.path.join(args.work, "database.log")
    pads = find_lines(tagged_lines(need_file(database), "REPORT"), "supply_pad", database)
    rows = []
    drops = {}
    width_um, height_um = signoff.figure("die_width_um"), signoff.figure("die_height_um")
    for net in SUPPLIES:
        item = signoff.item("ir", f"drop/{net}")
        figure, unit, limit, place = parse_item_text(item, signoff.path)
        log = os.path.join(args.signoff, "ir", f"{net}.log")
        text = read_text(log)
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
        average = re.search(r"^Average IR drop\s*:\s*(\S+) V", text, re.M)
        if not (supply and average):
            raise Missing(f"{log} has no section IR report")
        supply = float(supply.group(1))
        feeds = [f"{words[2]} ({words[4]})" for words in pads if words[1] == net]
        if not feeds:
            raise Missing(f"{database} has no section supply_pad {net}")
        rows.append((net, f"{float(figure):.3f} %", f"{limit} %", item["status"].upper(), place,
                     f"{float(average.group(1)) * 1000:.1f} mV", ", ".join(feeds)))
        voltages = os.path.join(args.signoff, "ir", f"{net}.voltage.csv")
        with open(need_file(voltages)) as stream:
            reader = csv.reader(stream)
            heading = next(reader, None)
            if not heading or heading[3:6] != ["X location", "Y location", "Voltage"]:
                raise Missing(f"{voltages} has no section of node voltages")
            drops[net] = [(float(row[3]), float(row[4]), abs(float(row[5]) - supply)) for row in reader]
        if not drops[net]:
            raise Missing(f"{voltages} holds no node")
    lines += table(rows, ("rail", "worst drop", "limit", "", "worst node (sign-off)", "average", "fed from bond pads"))
    lines.append("")
    for note in signoff.check("ir")["notes"]:
        lines.append(f"note: {note}")
    lines.append("")

    # Colour scale over the 1st percentile to the worst pin of both rails, since the
    # pins near the pads, at almost no drop, would otherwise leave the core in one colour
    ordered = sorted(drop for nodes in drops.values() for _, _, drop in nodes)
    low, worst = ordered[len(ordered) // 100], ordered[-1]
    gap = 8
    image_width = MAP_PIXELS * len(SUPPLIES) + gap * (len(SUPPLIES) - 1)
    pixels = [(255, 255, 255)] * (image_width * MAP_PIXELS)
    for panel, net in enumerate(SUPPLIES):
        cells = {}
        for x, y, drop in drops[net]:
            column = min(int(x / width_um * MAP_PIXELS), MAP_PIXELS - 1)
            row = MAP_PIXELS - 1 - min(int(y / height_um * MAP_PIXELS), MAP_PIXELS - 1)
            cells[(column, row)] = max(cells.get((column, row), 0.0), drop)
        for column in range(MAP_PIXELS):
            for row in range(MAP_PIXELS):
                colour = (drop_colour((cells[(column, row)] - low) / (worst - low)) if (column, row) in cells
                          else (205, 205, 205))
                pixels[row * image_width + panel * (MAP_PIXELS + gap) + column] = colour
    picture = os.path.join(args.out, "ir_drop_map.png")
    write_png(picture + ".part", image_width, MAP_PIXELS, pixels)
    args.pictures.append(picture)
    lines.append(f"Drop map: {os.path.basename(picture)}, from ir/VDD.voltage.csv and ir/VSS.voltage.csv (every cell and")
    lines.append(f"macro supply pin): VDD left, VSS right, north up, {MAP_PIXELS} pixels over the {width_um:.0f} um die")
    lines.append(f"side. Each pixel shows its worst pin, from white ({low * 1000:.1f} mV, the 1st percentile of both rails)")
    lines.append(f"through yellow and red to dark red ({worst * 1000:.1f} mV, the worst); grey pixels hold no pin.")
    lines.append("")

    path = os.path.join(args.measure, "current_density.log")
    measured = tagged_lines(path, "MEASURE")
    lines.append("DC current density against the technology LEF's DCCURRENTDENSITY (scripts/current_density.tcl)")
    lines.append("")
    source = find_lines(measured, "current_source", path, count=1)[0]
    lines.append("currents: " + " ".join(source[1:]))
    for words in find_lines(measured, "current_segments", path):
        lines.append(f"segments {words[1]}: {words[2]}, not judged wires {words[4]}, vias {words[6]}, "
                     f"largest not judged {words[8]} mA")
    lines.append("")
    rows = []
    for words in find_lines(measured, "current_density_ratio", path):
        # LAYER RATIO limit L VERDICT current_ma I density_limit D UNIT at X Y width|cuts N
        if len(words) < 16 or words[6] != "current_ma" or words[11] != "at":
            raise Missing(f"{path}: a current_density_ratio line cannot be read: {' '.join(words)}")
        size = f"{words[14]} {words[15]}" + (" um" if words[14] == "width" else "")
        rows.append((words[1], words[2], words[4], words[5], words[7], f"{words[9]} {words[10]}", size,
                     f"({words[12]}, {words[13]})"))
    lines += table(rows, ("layer", "ratio", "limit", "", "current_mA", "density limit", "size", "at (um)"))
    worst_ratio = find_lines(measured, "current_density_worst_ratio", path, count=1)[0]
    lines.append(f"worst ratio {worst_ratio[1]} (limit {worst_ratio[3]}) {worst_ratio[4]}")
    lines.append("")

    path = os.path.join(args.measure, "topmetal2_spacing.log")
    measured = tagged_lines(path, "MEASURE")
    lines.append("TopMetal2 spacing, rule TM2.bR: 5 um beside lines over 5 um wide that run alongside for over 50 um")
    lines.append("(scripts/topmetal2_spacing.py)")
    lines.append("")
    for key in ("tm2_layer", "tm2_polygons", "tm2_bR_faults"):
        for words in find_lines(measured, key, path):
            lines.append("  " + " ".join(words))
    inputs = [signoff.path, os.path.join(args.signoff, "ir/{VDD,VSS}.{log,voltage.csv}"),
              f"{args.flow}/final.odb (by {database})",
              os.path.join(args.measure, "current_density.log"), os.path.join(args.measure, "topmetal2_spacing.log")]
    return lines, inputs


# Area excerpt

def area_excerpt(args, signoff):
    database = os.path.join(args.work, "database.log")
    reported = tagged_lines(need_file(database), "REPORT")
    counted = find_lines(reported, "cells_counted", database, count=1)[0]
    counted_area = float(counted[3])
    lines = ["Cells by kind in the final database (scripts/report_database.tcl with the counting of scripts/cell_area.tcl:",
             "fill and decap, pads and macros left out of the area; hold and delay cells by the names of",
             "scripts/hold_share.tcl; clock cells drive a clock net or are the tree builder's dummy loads)", ""]
    rows = []
    for kind in ("logic", "flop", "clock", "hold", "delay", "tie", "antenna_diode", "fill", "decap"):
        words = find_lines(reported, "cells", database, count=1, a1=kind)[0]
        area = float(words[4])
        share = f"{100.0 * area / counted_area:.2f} %" if kind not in ("fill", "decap") else "not counted"
        rows.append((kind, words[2], f"{area:.1f}", share))
    rows.append(("counted", counted[1], f"{counted_area:.1f}", "100.00 %"))
    lines += table(rows, ("kind", "cells", "area_um2", "of cell area"))
    buffers = find_lines(reported, "cells_logic_buffers", database, count=1)[0]
    lines.append(f"logic includes {buffers[1]} buffers and inverters of synthesis and repair")
    outside = find_lines(reported, "cells_outside_rows", database)
    names = {"cover": "bond pads", "block": "SRAMs"}
    lines.append("outside the rows: " + ", ".join(f"{names.get(words[1], words[1])} {words[2]}" for words in outside))
    lines.append("")

    path = os.path.join(args.measure, "hold_share.log")
    measured = tagged_lines(path, "MEASURE")
    lines.append("Hold-buffer share (scripts/hold_share.tcl: hold buffers and the fixed delay chains)")
    for key in ("hold_buffers", "hold_buffers_by_name", "hold_buffer_area_um2", "standard_cell_area_um2",
                "hold_buffer_share_pct"):
        for words in find_lines(measured, key, path):
            lines.append("  " + " ".join(words))
    measured_area = float(find_lines(measured, "standard_cell_area_um2", path, count=1)[0][1])
    signoff_area = signoff.figure("cell_area_um2")
    if abs(measured_area - counted_area) > 1.0 or abs(signoff_area - counted_area) > 1.0:
        raise Missing(f"cell area differs: database {counted_area:.1f}, {path} {measured_area:.1f}, "
                      f"{signoff.path} {signoff_area:.1f} um2: another run's files?")
    lines.append("")

    path = os.path.join(args.measure, "utilisation.log")
    measured = tagged_lines(path, "MEASURE")
    lines.append("Utilisation: standard cells without fill and decap plus SRAMs over the whole core, keep-out included")
    lines.append("(scripts/utilisation.tcl)")
    for key in ("utilisation_cell_area_um2", "utilisation_sram_area_um2", "utilisation_core_area_um2",
                "utilisation_pct", "utilisation_signoff_pct"):
        for words in find_lines(measured, key, path):
            lines.append("  " + " ".join(words))
    lines.append(f"  sign-off: placed_cells {signoff.figure('placed_cells')}, cell_area_um2 {signoff_area:.1f}, "
                 f"utilisation_pct {signoff.figure('utilisation_pct'):.2f}")
    inputs = [f"{args.flow}/final.odb (by {database})", os.path.join(args.measure, "hold_share.log"), os.path.join(args.measure, "utilisation.log"),
              signoff.path]
    return lines, inputs


EXCERPTS = {"clock": clock_excerpt, "timing": timing_excerpt, "grid": grid_excerpt, "area": area_excerpt}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("excerpt", choices=sorted(EXCERPTS))
    for option in ("run", "commit", "flow", "signoff", "measure", "work", "out"):
        parser.add_argument("--" + option, required=True)
    args = parser.parse_args()
    target = os.path.join(args.out, f"{args.excerpt}.txt")
    # A failed excerpt leaves no file of its own behind, neither old nor partial
    owned = [target] + ([os.path.join(args.out, "ir_drop_map.png")] if args.excerpt == "grid" else [])
    for path in owned:
        for name in (path, path + ".part"):
            if os.path.exists(name):
                os.remove(name)
    args.pictures = []
    try:
        if not args.run.strip():
            raise Missing("RUN is empty: name the run, e.g. RUN=\"R4/S4 at 0f2262a\"")
        lines, inputs = EXCERPTS[args.excerpt](args, Signoff(args.signoff))
    except Missing as error:
        for picture in args.pictures:
            os.remove(picture + ".part")
        print(f"REPORT {args.excerpt} ERROR {error}")
        sys.exit(2)
    for picture in args.pictures:
        os.replace(picture + ".part", picture)
    head = [f"Generated file, written by scripts/report_excerpts.py {args.excerpt} (make reports); do not edit.",
            f"Run: {args.run}",
            f"Generated at commit: {args.commit}",
            "Inputs: " + ", ".join(inputs), ""]
    with open(target + ".part", "w") as stream:
        stream.write("\n".join(head + lines).rstrip() + "\n")
    os.replace(target + ".part", target)
    print(f"REPORT {args.excerpt} written {target}")


if __name__ == "__main__":
    main()
