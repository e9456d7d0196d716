"""Port arcs of a timing model from the flat slack of the layout, with the derates."""

import re
import sys
from pathlib import Path

SIDES = ("setup", "hold")
TRANSITIONS = ("rise", "fall")


class ArcError(Exception):
    pass


# Liberty as written by write_timing_model
# One statement or group head a line. The tree keeps each line as read, so an
# untouched part is written back byte for byte.

class Group:
    def __init__(self, head):
        self.head = head
        self.items = []
        self.close = "}"

    def kind(self):
        return re.match(r"\s*(\w+)", self.head).group(1)

    def name(self):
        match = re.search(r'\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.group(1) if match else ""

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind() == kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*" + name + r'\s*:\s*"?([^";]*)"?\s*;?\s*$', item)
                if match:
                    return match.group(1).strip()
        return None

    def indent(self):
        return re.match(r"\s*", self.head).group(0) + "  "

    def lines(self):
        yield self.head
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield self.close


def read_liberty(text):
    root = Group("")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                raise ArcError(f"line {number}: unbalanced closing brace")
            stack[-1].close = line
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise ArcError("unbalanced braces at the end of the file")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise ArcError(f"{len(libraries)} library groups, not one")
    return root


def write_liberty(root):
    return "\n".join(line for item in root.items
                     for line in (item.lines() if isinstance(item, Group) else [item])) + "\n"


def pins(cell):
    found = {}
    for group in cell.groups():
        if group.kind() == "pin":
            found[group.name()] = group
        elif group.kind() == "bus":
            found.update((pin.name(), pin) for pin in group.groups("pin"))
    return found


def timing_group(pin, clock, timing_type):
    matches = [group for group in pin.groups("timing")
               if group.attribute("timing_type") == timing_type and group.attribute("related_pin") == clock]
    if len(matches) > 1:
        raise ArcError(f"pin {pin.name()} has {len(matches)} {timing_type} arcs from {clock}")
    return matches[0] if matches else None


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_values(group):
    index = values = None
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;', item)
            if match and match.group(1) == "index_1":
                index = numbers(match.group(2))
            elif match:
                values = numbers(match.group(2))
    if values is None:
        raise ArcError(f"table {group.head.strip()} has no values")
    return index, values


def set_table_values(group, values):
    for position, item in enumerate(group.items):
        if isinstance(item, str) and re.match(r"\s*values\s*\(", item):
            prefix = re.match(r"\s*", item).group(0)
            group.items[position] = prefix + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
            return
    raise ArcError(f"table {group.head.strip()} has no values")


def interpolate(index, values, load):
    """Linear in load, and extrapolated past either end, as the timer does."""
    if index is None or len(values) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def constraint(pin, clock, timing_type, transition):
    group = timing_group(pin, clock, timing_type)
    if group is None:
        return None
    tables = group.groups(f"{transition}_constraint")
    return tables[0] if tables else None


def add_check(pin, clock, timing_type):
    indent = pin.indent()
    group = Group(f"{indent}timing() {{")
    group.items = [f'{indent}  related_pin : "{clock}";', f"{indent}  timing_type : {timing_type};"]
    group.close = f"{indent}}}"
    pin.items.append(group)
    return group


def add_scalar(group, transition, value):
    indent = group.indent()
    table = Group(f"{indent}{transition}_constraint(scalar) {{")
    table.items = [f'{indent}  values("{value:.5f}");']
    table.close = f"{indent}}}"
    group.items.append(table)


# Constraints as the model's session wrote them

def read_constraints(text):
    clocks = {}
    budgets = {}
    loads = {}
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\w+) -period ([\d.]+) ", line)
        if match:
            clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \{?(\w+)\}?$", line)
        if match:
            clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*"
                         r"\[get_ports \{(.+)\}\]$", line)
        if match:
            kind, value, clock, side, port = match.groups()
            budget = budgets.setdefault(port, {"kind": kind, "clock": clock})
            if budget["clock"] != clock or budget["kind"] != kind:
                raise ArcError(f"port {port} has budgets of two clocks or directions")
            budget[side] = float(value)
            continue
        if re.match(r"set_(input|output)_delay ", line):
            raise ArcError(f"port delay not understood: {line}")
        match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]$", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    for name, clock in clocks.items():
        missing = {"period", "setup", "hold"} - set(clock)
        if missing:
            raise ArcError(f"clock {name} has no {', '.join(sorted(missing))} in the constraints")
    for port, budget in budgets.items():
        if "min" not in budget or "max" not in budget:
            raise ArcError(f"port {port} lacks a -min or -max budget")
        if budget["clock"] not in clocks:
            raise ArcError(f"port {port} counts from {budget['clock']}, which is no clock")
    return clocks, budgets, loads


def read_arrivals(text):
    arrivals = {}
    for line in text.splitlines():
        if line.strip():
            clock, value = line.split()
            arrivals[clock] = float(value)
    return arrivals


def read_flat(text):
    """{port: {(side, transition): slack or None}}"""
    flat = {}
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ArcError(f"flat slack line not understood: {line}")
        slacks = [None if field == "none" else float(field) for field in fields[1:]]
        flat[fields[0]] = dict(zip([(side, rf) for side in SIDES for rf in TRANSITIONS], slacks))
    return flat


# Arcs
# Each value is what a parent must find in the arc to read the flat slack at
# the port, once it applies the budgets from the mean arrival (the .arrival
# file): an input at budget plus arrival, an output at budget less arrival,
# both with the uncertainties of the constraints and the outputs at their load.

def input_check(side, slack, budget, clock, arrival):
    if side == "setup":
        return clock["period"] - clock["setup"] - budget["max"] - arrival - slack
    return budget["min"] + arrival - clock["hold"] - slack


def output_delay(side, slack, budget, clock, arrival):
    if side == "setup":
        return clock["period"] - clock["setup"] - budget["max"] + arrival - slack
    return slack + arrival - budget["min"] + clock["hold"]


def corrected(index, values, nominal, points):
    """The table plus a correction that is linear in load between the points
    {load: value} and beyond them, then moved as a whole so that it gives the
    value at the nominal load exactly."""
    loads = sorted(points)
    corrections = [points[load] - interpolate(index, values, load) for load in loads]
    result = list(values)
    if len(loads) > 1:
        result = [value + interpolate(loads, corrections, load) for load, value in zip(index, values)]
    shift = points[nominal] - interpolate(index, result, nominal)
    return [value + shift for value in result]


def derate(root, early_root, clocks, budgets, loads, arrivals, flat, other_loads=None):
    """Sets the arcs of both trees in place, and returns the change against
    write_timing_model at the constraints' load: {(direction, side): [change, ...]}.
    other_loads holds the flat slack of the outputs at further loads, {load: flat}."""
    other_loads = other_loads or {}
    cell = root.groups("library")[0].groups("cell")
    early_cell = early_root.groups("library")[0].groups("cell")
    if len(cell) != 1:
        raise ArcError(f"{len(cell)} cells in the model, not one")
    model_pins = pins(cell[0])
    early_pins = pins(early_cell[0])
    changes = {(direction, side): [] for direction in ("input", "output") for side in SIDES}

    missing = sorted(set(flat) - set(model_pins))
    if missing:
        raise ArcError(f"{len(missing)} ports of the flat timing have no pin in the model ({', '.join(missing[:4])})")

    for port, slacks in flat.items():
        if all(slack is None for slack in slacks.values()):
            continue
        if port not in budgets:
            raise ArcError(f"port {port} is timed flat but has no budget")
        budget = budgets[port]
        clock_name = budget["clock"]
        clock = clocks[clock_name]
        if clock_name not in arrivals:
            raise ArcError(f"no mean arrival of {clock_name}")
        arrival = arrivals[clock_name]
        pin = model_pins[port]
        direction = pin.attribute("direction")
        if direction != budget["kind"]:
            raise ArcError(f"port {port} is {direction} in the model and has an {budget['kind']} budget")
        handled = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        for group in pin.groups("timing"):
            if group.attribute("related_pin") != clock_name or group.attribute("timing_type") not in handled:
                raise ArcError(f"port {port} has a {group.attribute('timing_type')} arc from "
                               f"{group.attribute('related_pin')}, which is not set from its budget of {clock_name}")

        # Input checks, the same in both models
        if direction == "input":
            for side in SIDES:
                timing_type = f"{side}_rising"
                for tree_pin in (pin, early_pins[port]):
                    for rf in TRANSITIONS:
                        slack = slacks[(side, rf)]
                        if slack is None:
                            continue
                        value = input_check(side, slack, budget, clock, arrival)
                        table = constraint(tree_pin, clock_name, timing_type, rf)
                        if table is None:
                            group = timing_group(tree_pin, clock_name, timing_type) \
                                or add_check(tree_pin, clock_name, timing_type)
                            add_scalar(group, rf, value)
                        else:
                            _, old = table_values(table)
                            if len(old) != 1:
                                raise ArcError(f"pin {port}: {timing_type} {rf} is not a scalar")
                            set_table_values(table, [value])
                            if tree_pin is pin:
                                changes[("input", side)].append(value - old[0])
            continue

        # Clock to output, late in one model and early in the other
        # The timer loads the pin with its own capacitance, the block's wire,
        # besides the parent's net, so the arcs are set at the sum of both.
        if port not in loads:
            raise ArcError(f"output {port} has no load in the constraints")
        own = float(pin.attribute("capacitance") or 0.0)
        load = loads[port] + own
        late = timing_group(pin, clock_name, "rising_edge")
        early = timing_group(early_pins[port], clock_name, "rising_edge")
        if late is None or early is None:
            raise ArcError(f"output {port} is timed flat but the model has no arc from {clock_name}")
        for rf in TRANSITIONS:
            tables = late.groups(f"cell_{rf}")
            early_tables = early.groups(f"cell_{rf}")
            if not tables or not early_tables:
                raise ArcError(f"output {port} has no cell_{rf} table")
            index, values = table_values(tables[0])
            if index is None:
                raise ArcError(f"output {port} has a scalar cell_{rf}")
            for side, tree_table in (("setup", tables[0]), ("hold", early_tables[0])):
                slack = slacks[(side, rf)]
                if slack is None:
                    continue
                points = {load: output_delay(side, slack, budget, clock, arrival)}
                for other, other_flat in other_loads.items():
                    other_slack = other_flat.get(port, {}).get((side, rf))
                    if other_slack is not None:
                        points[other + own] = output_delay(side, other_slack, budget, clock, arrival)
                set_table_values(tree_table, corrected(index, values, load, points))
                changes[("output", side)].append(points[load] - interpolate(index, values, load))
    return changes


def label(root, early_root, generator):
    library = root.groups("library")[0]
    early_library = early_root.groups("library")[0]
    name = library.name()
    early_library.head = early_library.head.replace(f"({name})", f"({name}_early)")
    for tree, role in ((library, "late arcs, for setup (read with -max)"),
                       (early_library, "early clock to output, for hold (read with -min)")):
        text = (f"write_timing_model, with the port arcs set from flat timing with the derates "
                f"by {generator}; {role}")
        for position, item in enumerate(tree.items):
            if isinstance(item, str) and re.match(r"\s*comment\s*:", item):
                tree.items[position] = f'  comment : "{text}";'
                break
        else:
            tree.items.insert(0, f'  comment : "{text}";')
    return name


def main(raw, sdc, arrival, flat, folder, other_loads):
    text = Path(raw).read_text()
    root, early_root = read_liberty(text), read_liberty(text)
    clocks, budgets, loads = read_constraints(Path(sdc).read_text())
    others = {}
    for item in other_loads:
        load, _, path = item.partition("=")
        others[float(load)] = read_flat(Path(path).read_text())
    changes = derate(root, early_root, clocks, budgets, loads,
                     read_arrivals(Path(arrival).read_text()), read_flat(Path(flat).read_text()), others)
    name = label(root, early_root, "scripts/views_arcs.py")
    Path(folder, f"{name}.lib").write_text(write_liberty(root))
    Path(folder, f"{name}_early.lib").write_text(write_liberty(early_root))

    corner = name.rsplit("_", 1)[-1]
    for (direction, side), values in changes.items():
        if values:
            print(f"views: {corner} arcs of {len(values)} {direction} {side} values moved "
                  f"{min(values):+.1f} to {max(values):+.1f} ps from write_timing_model")
    extra = "".join(f", {load:g} fF" for load in others)
    print(f"views: {corner} models {name}.lib and {name}_early.lib written, outputs set at the constraints' load{extra}")


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit("usage: views_arcs.py RAW_LIB SDC ARRIVAL FLAT_SLACK LIB_FOLDER [LOAD=FLAT_SLACK ...]")
    try:
        main(*sys.argv[1:6], sys.argv[6:])
    except ArcError as error:
        sys.exit(f"FAIL  views arcs: {error}")
