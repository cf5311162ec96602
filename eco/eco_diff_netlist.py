"""Flat gate-level Verilog, DEF placement and LEF pin offsets for eco_diff.py.

Names are kept as OpenROAD's database has them: an escaped Verilog name loses its
backslash and trailing space, and a bit of a vector port is written name[bit].
"""
import re

CONST_NETS = {"1'b0": "$const0", "1'b1": "$const1"}

_VERILOG_TOKEN = re.compile(
    r"\\\S+"                        # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"     # identifier
    r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"  # sized constant
    r"|\d+"
    r"|[\[\](){},;.=:]")


class Inst:
    __slots__ = ("name", "master", "conns")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.conns = {}   # pin -> net name, or None when the pin is left open


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}     # port bit -> direction
        self.insts = {}     # instance name -> Inst
        self.wires = set()
        self.aliases = {}   # port bit -> net that the database calls it


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def _name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def read_verilog(path, bus_of):
    """bus_of(master, pin) gives a bus pin's bit names in concatenation order, or None."""
    with open(path) as handle:
        text = _strip_comments(handle.read())
    tokens = _VERILOG_TOKEN.findall(text)
    netlist = Netlist(path)
    vectors = {}
    position = 0
    count = len(tokens)

    def fail(message):
        raise ValueError(f"{path}: {message} (token {position}: {tokens[position:position + 8]})")

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"expected {token!r}")
        position += 1

    def parse_range():
        nonlocal position
        expect("[")
        high = int(tokens[position])
        position += 1
        expect(":")
        low = int(tokens[position])
        position += 1
        expect("]")
        return high, low

    def bits_of(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def parse_expression():
        """A list of net names, most significant first; [] for an open pin."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                nets.extend(parse_expression())
            position += 1
            return nets
        if token == ")":
            return []
        if "'" in token:
            position += 1
            width_text, value_text = token.split("'")
            width = int(width_text)
            base = value_text[0].lower()
            digits = value_text[1:].replace("_", "")
            if base != "b" or re.search(r"[xXzZ]", digits):
                fail(f"constant {token} is not a plain binary value")
            digits = digits.rjust(width, "0")[-width:]
            return [CONST_NETS[f"1'b{digit}"] for digit in digits]
        name = _name(token)
        position += 1
        if position < count and tokens[position] == "[" and not token.startswith("\\"):
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position])
                position += 1
                expect("]")
                return bits_of(name, high, low)
            expect("]")
            return [f"{name}[{high}]"]
        if name in vectors:
            return bits_of(name, *vectors[name])
        return [name]

    while position < count:
        token = tokens[position]
        if token == "module":
            if netlist.module is not None:
                fail("more than one module: the netlist must be flat")
            netlist.module = _name(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    position += 1
                position += 1
            expect(";")
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = parse_range()
            while True:
                name = _name(tokens[position])
                position += 1
                if width is not None:
                    vectors[name] = width
                    names = bits_of(name, *width)
                else:
                    names = [name]
                if token == "wire":
                    netlist.wires.update(names)
                else:
                    for bit in names:
                        netlist.ports[bit] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for port, net in zip(left, right):
                netlist.aliases[port] = net
        elif re.match(r"[A-Za-z_\\]", token):
            master = token
            name = _name(tokens[position + 1])
            position += 2
            expect("(")
            inst = Inst(name, master)
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                nets = parse_expression()
                expect(")")
                bits = bus_of(master, pin)
                if bits is None:
                    if len(nets) > 1:
                        fail(f"{name}: {len(nets)} nets on the single pin {pin}")
                    inst.conns[pin] = nets[0] if nets else None
                else:
                    if nets and len(nets) != len(bits):
                        fail(f"{name}: {len(nets)} nets on the {len(bits)}-bit bus {pin}")
                    for index, bit in enumerate(bits):
                        inst.conns[bit] = nets[index] if nets else None
            position += 1
            expect(";")
            if name in netlist.insts:
                fail(f"instance {name} defined twice")
            netlist.insts[name] = inst
        else:
            fail(f"unexpected {token!r}")
    if netlist.module is None:
        raise ValueError(f"{path}: no module")
    _apply_aliases(netlist)
    return netlist


def _apply_aliases(netlist):
    """assign port = net: the instances see the net's name, and the port is another name for it."""
    mapping = {}
    for port, net in netlist.aliases.items():
        # An input port assigned to a wire: the wire reads the port
        if port in netlist.ports and netlist.ports[port] == "input":
            mapping[net] = port
        elif net in netlist.ports and netlist.ports[net] == "input" and port not in netlist.ports:
            mapping[port] = net
        else:
            mapping[port] = net
    if not mapping:
        return

    def resolve(name):
        seen = set()
        while name in mapping and name not in seen:
            seen.add(name)
            name = mapping[name]
        return name

    for inst in netlist.insts.values():
        for pin, net in inst.conns.items():
            if net is not None and net in mapping:
                inst.conns[pin] = resolve(net)
    netlist.aliases = {name: resolve(name) for name in mapping}


def escape(name, ports=()):
    """Verilog text of a net or instance name; a bit of a vector port stays a bit select."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if name in ports and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + name + " "


def write_verilog(path, module, ports, insts, cells, aliases=None):
    """ports: port bit -> direction; insts: iterable of (name, master, conns); cells: Liberty cells."""
    vectors = {}
    scalars = []
    for bit, direction in ports.items():
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", bit)
        if match:
            vectors.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            scalars.append((bit, direction))
    insts = list(insts)
    nets = set()
    for _name, _master, conns in insts:
        nets.update(net for net in conns.values() if net is not None and not net.startswith("$const"))
    port_names = [name for name, _ in scalars] + list(vectors)
    lines = [f"module {module} ({', '.join(escape(name) for name in port_names)});"]
    for name, direction in scalars:
        lines.append(f"  {direction} {escape(name)};")
    for name, (direction, bits) in vectors.items():
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {escape(name)};")
    for net in sorted(nets):
        if net not in ports:
            lines.append(f"  wire {escape(net, ports)};")
    for port, net in (aliases or {}).items():
        if port in ports and net != port and net in nets:
            lines.append(f"  assign {escape(port, ports)} = {escape(net, ports)};")
    for name, master, conns in insts:
        cell = cells.get(master)
        bit_of_bus = {}
        if cell is not None:
            for base, bits in cell.bus.items():
                for bit in bits:
                    bit_of_bus[bit] = base
        pins = []
        done = set()
        for pin, net in conns.items():
            base = bit_of_bus.get(pin)
            if base is None:
                pins.append(f".{pin}({_net_text(net, ports)})")
            elif base not in done:
                done.add(base)
                parts = [_net_text(conns.get(bit), ports) or "1'b0" for bit in cell.bus[base]]
                pins.append(f".{base}({{{', '.join(parts)}}})")
        lines.append(f"  {master} {escape(name)} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def _net_text(net, ports):
    if net is None:
        return ""
    if net == "$const0":
        return "1'b0"
    if net == "$const1":
        return "1'b1"
    return escape(net, ports)


# DEF placement

def read_def(path):
    """Instance name -> (master, x, y, orientation) in database units, the units per micron,
    and each instance's name as the database writes it (escaped brackets kept)."""
    places = {}
    raw_names = {}
    units = 1000
    in_components = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name = match.group(1).replace("\\", "")
                raw_names[name] = match.group(1)
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return places, units, raw_names


def read_def_nets(path):
    """Nets that the database marks USE CLOCK, and each net's name as the database writes it."""
    clocks = set()
    raw_names = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if line.startswith("NETS"):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                raw = line.split()[1]
                current = raw.replace("\\", "")
                raw_names[current] = raw
            if "+ USE CLOCK" in line and current is not None:
                clocks.add(current)
    return clocks, raw_names


# LEF pin offsets

def read_lef(paths):
    """Master -> (width, height, {pin: (x, y)}) in microns, pin at the centre of its shapes."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        boxes = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = [0.0, 0.0, {}]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro][0] = float(words[1])
                    macros[macro][1] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                elif words[0] == "RECT" and pin is not None:
                    values = [float(word) for word in words[1:5] if word != ";"]
                    if len(values) == 4:
                        boxes.append(values)
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    if boxes:
                        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                        macros[macro][2][pin] = (x, y)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return {name: (width, height, pins) for name, (width, height, pins) in macros.items()}


def oriented(x, y, width, height, orientation):
    """A point of a master in an instance of the given orientation, from the instance's origin."""
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    return x, y
