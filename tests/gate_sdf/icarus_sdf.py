#!/usr/bin/env python3
"""Rewrites a flat netlist and its SDF into the forms that Icarus Verilog 13 annotates.

Usage: icarus_sdf.py NETLIST SDF OUT_NETLIST OUT_SDF

Icarus splits an SDF path at every dot, escaped or not, so the flat netlist's escaped
instance names (u_core.u_iqm.head[3]$_DFF_PN0_ and so on) are not found and their wire
delays are lost. Each such instance gets a plain name, in both files: dots become double
underscores and the other escaped characters single ones. Nets keep their names, so a bench
can still probe them.

Icarus cannot read a bit of a bus in an IOPATH (the SRAMs' A_CLK to A_DOUT[n]) and stops
reading the file there, so the paths of one bus become one path of the bus, with the
largest delay of its bits (they differ by about 10 ps).

The operating conditions get a typical field, which Icarus reads and OpenSTA leaves empty.

In the SDF, three kinds of entry are left out. COND entries: Icarus does not apply them,
and it stops reading the file at a condition written with a single '&'. TIMINGCHECK blocks:
Icarus does not simulate timing checks and warns once for each. Wires of no delay, which
Icarus cannot annotate where a pad's inout pin ends them (the ports to the pads), and wires
to instances that the netlist does not have (the bond pads).
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)\\(\S+)(\s)")
PLAIN_INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SDF_NAME = re.compile(r"(?:[A-Za-z0-9_]|\\.)+")
BUS_PATH = re.compile(r"^(\s*)\(IOPATH (\S+?)(?:\[\d+\])? (\S+?)(?:\[\d+\])? \(([^)]*)\) \(([^)]*)\)\)\s*$")
HEADER_TRIPLE = re.compile(r'^(\s*\((?:VOLTAGE|TEMPERATURE|PROCESS) "?)([^:"]+)::([^:")]+)("?\))\s*$')
ZERO_WIRE = re.compile(r"^\s*\(INTERCONNECT \S+ \S+ \(0\.0000:0\.0000:0\.0000\)( \(0\.0000:0\.0000:0\.0000\))?\)\s*$")


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.replace(".", "__"))


def rename_netlist(netlist, out_netlist):
    lines = open(netlist).read().split("\n")
    declared = set()
    escaped = {}
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            escaped[match.group(2)] = None
        else:
            head = PLAIN_INSTANCE.match(line)
            if head:
                declared.add(head.group(1))

    taken = set(declared)
    for name in escaped:
        new = plain(name)
        if new in taken:
            sys.exit(f"icarus_sdf: {name} and another instance both become {new}")
        taken.add(new)
        escaped[name] = new

    with open(out_netlist, "w") as out:
        for line in lines:
            match = INSTANCE.match(line)
            if match:
                line = match.group(1) + escaped[match.group(2)] + match.group(3) + line[match.end():]
            out.write(line + "\n")
    return escaped


def larger(first, second):
    if not first:
        return second
    if not second:
        return first
    return ":".join(f"{max(float(a), float(b)):.4f}" for a, b in zip(first.split(":"), second.split(":")))


def rewrite_sdf(sdf, out_sdf, escaped):
    def rename(token):
        raw = re.sub(r"\\(.)", r"\1", token.group(0))
        return escaped.get(raw, token.group(0))

    counts = {"cond": 0, "timingcheck": 0, "zero": 0, "outside": 0, "bus": 0}
    skip_next = False
    depth = 0
    buses = {}
    indent = ""
    with open(sdf) as source, open(out_sdf, "w") as out:
        for line in source:
            stripped = line.lstrip()
            bus = BUS_PATH.match(line) if stripped.startswith("(IOPATH") and "[" in line else None
            if bus:
                indent, source_pin, sink_pin, rise, fall = bus.groups()
                key = (source_pin, sink_pin)
                old_rise, old_fall = buses.get(key, ("", ""))
                buses[key] = (larger(old_rise, rise), larger(old_fall, fall))
                counts["bus"] += 1
                continue
            if buses:
                for (source_pin, sink_pin), (rise, fall) in buses.items():
                    out.write(f"{indent}(IOPATH {source_pin} {sink_pin} ({rise}) ({fall}))\n")
                buses = {}
            if skip_next:
                skip_next = False
                continue
            if depth:
                depth += line.count("(") - line.count(")")
                continue
            if stripped.startswith("(COND"):
                # The condition's path is on the next line
                counts["cond"] += 1
                skip_next = True
                continue
            if stripped.startswith("(TIMINGCHECK"):
                counts["timingcheck"] += 1
                depth = line.count("(") - line.count(")")
                continue
            header = HEADER_TRIPLE.match(line)
            if header:
                # Icarus reads the typical field of the operating conditions as well
                line = f"{header.group(1)}{header.group(2)}:{header.group(2)}:{header.group(3)}{header.group(4)}\n"
            if ZERO_WIRE.match(line):
                counts["zero"] += 1
                continue
            if "\\" in line:
                line = SDF_NAME.sub(rename, line)
                if "\\" in line and stripped.startswith("(INTERCONNECT"):
                    counts["outside"] += 1
                    continue
            out.write(line)
    return counts


def main():
    netlist, sdf, out_netlist, out_sdf = sys.argv[1:5]
    escaped = rename_netlist(netlist, out_netlist)
    counts = rewrite_sdf(sdf, out_sdf, escaped)
    print(f"icarus_sdf: {len(escaped)} instances renamed; left out: {counts['cond']} COND paths, "
          f"{counts['timingcheck']} TIMINGCHECK blocks, {counts['zero']} wires of no delay, "
          f"{counts['outside']} wires to instances outside the netlist; {counts['bus']} bus bit paths merged")


if __name__ == "__main__":
    main()
