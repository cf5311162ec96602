"""Liberty reader for eco_diff.py: pin directions, bus bits and the logic class of each cell."""
import re

# Groups whose contents say nothing about a cell's logic; their bodies are skipped
SKIPPED_GROUPS = {
    "timing", "internal_power", "leakage_power", "lu_table_template",
    "power_lut_template", "output_current_template", "operating_conditions",
    "wire_load", "wire_load_selection", "normalized_driver_waveform",
    "dynamic_current", "receiver_capacitance", "ccsn_first_stage",
    "ccsn_last_stage", "output_current_rise", "output_current_fall",
    "pg_pin", "memory_read", "memory_write",
}

TOKEN = re.compile(
    r'"(?:[^"\\]|\\.)*"'          # string
    r'|/\*.*?\*/'                   # comment
    r'|\\\r?\n'                     # line continuation
    r'|[(){};:,]'                   # punctuation
    r'|(?:[^\s(){};:,"\[\\]|\[[^\]]*\])+',  # word, bit ranges kept whole
    re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        yield token


def _unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def parse(text, path):
    tokens = list(_tokens(text))
    position = 0

    def fail(message):
        raise ValueError(f"{path}: Liberty syntax: {message} near token {position}")

    def skip_body():
        nonlocal position
        depth = 1
        while depth:
            if position >= len(tokens):
                fail("unterminated group")
            token = tokens[position]
            position += 1
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                fail("unterminated group")
            name = tokens[position]
            if name == "}":
                position += 1
                return
            if name == ";":
                position += 1
                continue
            position += 1
            token = tokens[position]
            if token == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(_unquote(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                group.attrs[name] = " ".join(value)
            elif token == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(_unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    if name in SKIPPED_GROUPS:
                        skip_body()
                        continue
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    # complex attribute, such as values (...) or define (...)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attrs.setdefault(name, args)
            else:
                fail(f"unexpected {token!r} after {name!r}")

    tokens.append("}")
    root = Group("root", [])
    body(root)
    libraries = root.sub("library")
    if not libraries:
        fail("no library group")
    return libraries[0]


# Boolean functions, in Liberty's syntax: ! and ' for not, * & and juxtaposition
# for and, + | for or, ^ for exclusive or

def parse_function(text):
    """('var', name), ('const', 0 or 1), ('not', e) or ('and' | 'or' | 'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", text)
    cleaned = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]|\s", "", text)
    if cleaned:
        raise ValueError(f"function {text!r}: unknown characters {cleaned!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise ValueError(f"function {text!r}: ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = disjunction()
            if peek() != ")":
                raise ValueError(f"function {text!r}: unbalanced parentheses")
            take()
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("var", token)
        else:
            raise ValueError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"function {text!r}: trailing {tokens[position:]}")
    return node


def variables(node, into=None):
    into = set() if into is None else into
    if node[0] == "var":
        into.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, into)
    return into


def python_code(node, names):
    """Expression over big-integer bit vectors; names maps a variable to its Python name, M is the mask."""
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"({python_code(node[1], names)} ^ M)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(node[1], names)} {operator} {python_code(node[2], names)})"


def smt_code(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_code(node[1], names)})"
    return f"({kind} {smt_code(node[1], names)} {smt_code(node[2], names)})"


class Cell:
    """One cell's pins and logic class.

    kind is one of
      comb        every output is a function of the inputs
      register    an ff group: outputs are state, inputs are data, clear/preset, clock or scan
      latch       a latch group
      clock_gate  an integrated clock gate
      macro       outputs without a function (an SRAM)
      pad         a pad cell: its core-side outputs are leaves, its core-side inputs sinks
      none        no output: antenna diode, fill, decap, supply pad
    """

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}          # pin name -> direction
        self.bus = {}           # bus name -> bit pin names in Verilog concatenation order
        self.functions = {}     # output pin -> parsed function
        self.pad_pins = set()   # pins on the package side of a pad
        self.clock_pins = set()
        self.data_pins = []     # compared inputs of a state cell
        self.next_pins = []     # of those, the ones its next state is a function of
        self.scan_pins = set()  # scan inputs of a scan flop: never compared
        self.three_state = set()
        self.reset_value = None  # register: value after clear (0) or preset (1), if any
        self.problem = None      # why the cell cannot be handled, if it cannot

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def _bit_range(library, bus_type_name):
    for group in library.sub("type"):
        if group.args and group.args[0] == bus_type_name:
            start = int(group.attrs["bit_from"])
            end = int(group.attrs["bit_to"])
            step = 1 if end >= start else -1
            return list(range(start, end + step, step))
    raise ValueError(f"bus type {bus_type_name} not in the library")


def _cell_from_group(library, group):
    cell = Cell(group.args[0])
    pin_groups = []
    for pin in group.sub("pin"):
        pin_groups.append((pin.args[0], pin, pin))
    for bus in group.sub("bus"):
        bits = _bit_range(library, bus.attrs["bus_type"])
        names = [f"{bus.args[0]}[{bit}]" for bit in bits]
        cell.bus[bus.args[0]] = names
        for name in names:
            pin_groups.append((name, bus, bus))
    for name, pin, holder in pin_groups:
        direction = pin.attrs.get("direction", holder.attrs.get("direction"))
        if direction in ("internal", None):
            continue
        cell.pins[name] = direction
        if pin.attrs.get("is_pad") == "true":
            cell.pad_pins.add(name)
        if pin.attrs.get("clock") == "true":
            cell.clock_pins.add(name)
        if direction == "output" and "function" in pin.attrs:
            cell.functions[name] = parse_function(pin.attrs["function"])
        if "three_state" in pin.attrs:
            cell.three_state.add(name)
        if direction == "inout":
            cell.problem = f"inout pin {name}"

    ffs = group.sub("ff")
    latches = group.sub("latch")
    outputs = cell.outputs()
    if group.attrs.get("clock_gating_integrated_cell"):
        cell.kind = "clock_gate"
        for pin in group.sub("pin"):
            if pin.attrs.get("clock_gate_enable_pin") == "true" or pin.attrs.get("clock_gate_test_pin") == "true":
                cell.data_pins.append(pin.args[0])
            if pin.attrs.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(pin.args[0])
    elif ffs:
        cell.kind = "register"
        ff = ffs[0]
        functional = ff
        tests = group.sub("test_cell")
        if tests and tests[0].sub("ff"):
            functional = tests[0].sub("ff")[0]
        data = variables(parse_function(functional.attrs["next_state"]))
        every = variables(parse_function(ff.attrs["next_state"]))
        cell.scan_pins = every - data
        controls = set()
        for attribute in ("clear", "preset"):
            if attribute in ff.attrs:
                controls |= variables(parse_function(ff.attrs[attribute]))
        if "clear" in ff.attrs and "preset" not in ff.attrs:
            cell.reset_value = 0
        elif "preset" in ff.attrs and "clear" not in ff.attrs:
            cell.reset_value = 1
        cell.next_pins = sorted(data)
        cell.data_pins = sorted(data) + sorted(controls - data)
        cell.clock_pins |= variables(parse_function(ff.attrs["clocked_on"]))
    elif latches:
        cell.kind = "latch"
        latch = latches[0]
        data = variables(parse_function(latch.attrs["data_in"]))
        controls = set()
        for attribute in ("clear", "preset"):
            if attribute in latch.attrs:
                controls |= variables(parse_function(latch.attrs[attribute]))
        cell.next_pins = sorted(data)
        cell.data_pins = sorted(data) + sorted(controls - data)
        cell.clock_pins |= variables(parse_function(latch.attrs["enable"]))
    elif cell.pad_pins:
        cell.kind = "pad"
    elif not outputs:
        cell.kind = "none"
    elif group.sub("memory") or all(pin not in cell.functions for pin in outputs):
        cell.kind = "macro"
    else:
        cell.kind = "comb"
        for pin in outputs:
            if pin not in cell.functions:
                cell.problem = f"output {pin} has no function"
            elif pin in cell.three_state:
                cell.problem = f"output {pin} is three-state"
            else:
                unknown = variables(cell.functions[pin]) - set(cell.inputs())
                if unknown:
                    cell.problem = f"output {pin} depends on {sorted(unknown)}, which are not input pins"
        if group.sub("statetable"):
            cell.problem = "a state table outside a clock gate"
    return cell


def read(paths):
    """Cells of every library, by name; a name defined twice keeps its first definition."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            library = parse(handle.read(), path)
        for group in library.sub("cell"):
            if group.args[0] not in cells:
                cells[group.args[0]] = _cell_from_group(library, group)
    return cells
