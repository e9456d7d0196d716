# Cell functions from Liberty, and Verilog models written from them
import glob
import gzip
import os
import re


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = False
        self.statetable = False
        self.clock_gate = None

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]


# Function expressions

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function as a nested tuple: ('var', name), ('const', 0|1), ('not', x),
    ('and', a, b), ('xor', a, b), ('or', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    # A space between two operands is an AND as well.
    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"trailing '{peek()}' in '{text}'")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


# Reading

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.MULTILINE)
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.MULTILINE)


def attribute(text, name):
    match = re.search(r"(?<![A-Za-z0-9_])" + name + r'\s*:\s*"?([^";\n]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_cell(name, text):
    cell = Cell(name)
    starts = list(PIN_START.finditer(text))
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[start.end():end]
        cell.pins[start.group(1)] = {
            "direction": attribute(body, "direction"),
            "function": attribute(body, "function"),
            "state_function": attribute(body, "state_function"),
            "clock": attribute(body, "clock_gate_clock_pin") == "true",
            "enable": attribute(body, "clock_gate_enable_pin") == "true",
            "test": attribute(body, "clock_gate_test_pin") == "true",
        }

    ff = re.search(r'(?<![A-Za-z0-9_])ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    if ff:
        body = ff.group(3)
        cell.ff = {
            "state": ff.group(1),
            "inverse": ff.group(2),
            "clocked_on": attribute(body, "clocked_on"),
            "next_state": attribute(body, "next_state"),
            "clear": attribute(body, "clear"),
            "preset": attribute(body, "preset"),
        }
    cell.latch = re.search(r"(?<![A-Za-z0-9_])latch\s*\(", text) is not None
    cell.statetable = re.search(r"(?<![A-Za-z0-9_])statetable\s*\(", text) is not None
    cell.clock_gate = attribute(text, "clock_gating_integrated_cell")
    return cell


def read_cells(paths, wanted):
    """Cells of the given names from Liberty files (plain or gzip). The first
    definition found is kept."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = list(CELL_START.finditer(text))
        for number, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start.end():end])
    return cells


def kit_liberty(flow_home):
    pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib*")
    paths = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
    if not paths:
        raise LibertyError(f"no ASAP7 Liberty matches {pattern}")
    return paths


# Models

def clock_edge(cell):
    clocked_on = parse_function(cell.ff["clocked_on"])
    if clocked_on[0] == "var":
        return "posedge", clocked_on[1]
    if clocked_on[0] == "not" and clocked_on[1][0] == "var":
        return "negedge", clocked_on[1][1]
    raise LibertyError(f"{cell.name}: clocked_on '{cell.ff['clocked_on']}' is not a plain pin")


def write_model(cell):
    ports = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]

    if cell.latch or (cell.statetable and not cell.clock_gate):
        raise LibertyError(f"{cell.name}: latches and state tables are not modelled")

    if cell.ff:
        if cell.ff["clear"] or cell.ff["preset"]:
            raise LibertyError(f"{cell.name}: asynchronous clear and preset are not modelled")
        edge, clock = clock_edge(cell)
        state = cell.ff["state"]
        next_state = to_verilog(parse_function(cell.ff["next_state"]))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {cell.ff['inverse']} = ~{state};")
        # Flops switch with no delay, although gated and buffered clocks reach
        # them delta cycles late. Verilator settles the clock logic first, and a
        # race would only shorten a chain, which fails the check.
        lines.append(f"  always @({edge} {clock}) {state} <= {next_state};")

    if cell.clock_gate:
        if cell.clock_gate != "latch_posedge_precontrol":
            raise LibertyError(f"{cell.name}: clock gate type {cell.clock_gate} is not modelled")
        clock = [pin for pin, info in cell.pins.items() if info["clock"]]
        enables = [pin for pin, info in cell.pins.items() if info["enable"] or info["test"]]
        internal = [pin for pin, info in cell.pins.items() if info["direction"] == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise LibertyError(f"{cell.name}: clock gate pins not recognized")
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always_latch if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")

    for pin in cell.outputs():
        info = cell.pins[pin]
        function = info["function"] or info["state_function"]
        if function is None:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")

    lines.append("endmodule")
    return "\n".join(lines) + "\n"
