#!/usr/bin/env python3
# Scan chain trace of a flat netlist: python3 scripts/scan_chains.py NETLIST OUTPUT_DIR
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models as liberty

CLOCKS = ("clk", "ring_clk")


class TraceError(Exception):
    pass


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.tokens = TOKEN.findall(source.read())
        self.position = 0
        self.ports = {}
        self.instances = []
        self.alias = {}
        self.read()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise TraceError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    # One bit of a net. Escaped names keep their backslash.
    def reference(self):
        name = self.take()
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if self.peek() == ":":
                raise TraceError(f"netlist: part select of {name} is not supported")
            self.expect("]")
            name = f"{name}[{bit}]"
        return name

    def connection(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take()
            bits = [self.reference()]
            while self.peek() == ",":
                self.take()
                bits.append(self.reference())
            self.expect("}")
            return bits
        return [self.reference()]

    def read(self):
        while self.take() != "module":
            pass
        self.name = self.take()
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.expect(":")
                    low = int(self.take())
                    self.expect("]")
                    width = abs(high - low) + 1
                while True:
                    name = self.take()
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.reference()
                self.expect("=")
                source = self.reference()
                self.expect(";")
                self.alias[target] = source
            else:
                instance = self.take()
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    pins[pin] = self.connection()
                    self.expect(")")
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances.append((keyword, instance, pins))

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Cell roles from their Liberty functions

def role_of(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.clock_gate:
        return "gate"
    if cell.ff:
        return "scan" if "SI" in inputs and "SE" in inputs else "flop"
    if cell.latch or cell.statetable:
        return "latch"
    if len(inputs) == 1 and len(outputs) == 1 and cell.pins[outputs[0]]["function"]:
        tree = liberty.parse_function(cell.pins[outputs[0]]["function"])
        if tree == ("var", inputs[0]):
            return "buffer"
        if tree == ("not", ("var", inputs[0])):
            return "inverter"
    return "logic"


def is_tie(cell):
    outputs = cell.outputs()
    return (not cell.inputs() and len(outputs) == 1
            and liberty.parse_function(cell.pins[outputs[0]]["function"] or "x") in (("const", 0), ("const", 1)))


def scan_polarity(cell):
    """The output pin of a scan flop and whether it inverts SI, in shift."""
    state = cell.ff["state"]
    next_state = liberty.parse_function(cell.ff["next_state"])
    found = []
    for pin in cell.outputs():
        tree = liberty.parse_function(cell.pins[pin]["function"] or "0")
        used = liberty.variables(tree)
        if not used or not used <= {state, cell.ff["inverse"]}:
            continue
        results = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                values = {name: 0 for name in liberty.variables(next_state)}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                stored = liberty.evaluate(next_state, values)
                output = liberty.evaluate(tree, {state: stored, cell.ff["inverse"]: 1 - stored})
                results.add((scan_in, output))
        if results == {(0, 0), (1, 1)}:
            found.append((pin, 0))
        elif results == {(0, 1), (1, 0)}:
            found.append((pin, 1))
        else:
            raise TraceError(f"{cell.name}: {pin} does not follow SI when SE is high")
    if not found:
        raise TraceError(f"{cell.name}: no output follows the flop state")
    return found


# Trace

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.roles = {name: role_of(cell) for name, cell in cells.items()}

        for index, (master, instance, pins) in enumerate(netlist.instances):
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    raise TraceError(f"{instance}: {master} has no pin {pin}")
                for bit in bits:
                    net = self.net(bit)
                    if cell.pins[pin]["direction"] == "output":
                        self.driver[net] = (index, pin)
                    else:
                        self.loads.setdefault(net, []).append((index, pin))

    def net(self, name):
        while name in self.netlist.alias:
            name = self.netlist.alias[name]
        return name

    def master(self, index):
        return self.netlist.instances[index][0]

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin, [])
        return self.net(bits[0]) if bits else None

    def tied(self, index, pin):
        """Whether a tie cell drives the pin."""
        driver = self.driver.get(self.pin_net(index, pin))
        return driver is not None and is_tie(self.cells[self.master(driver[0])])

    def forward(self, start, outputs):
        """Scan inputs and output ports reached from a net through buffers and
        inverters, each with its count of inversions."""
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inversions))
            for index, pin in self.loads.get(net, []):
                role = self.roles[self.master(index)]
                if role in ("buffer", "inverter"):
                    output = self.cells[self.master(index)].outputs()[0]
                    next_net = self.pin_net(index, output)
                    if next_net is not None:
                        stack.append((next_net, inversions + (role == "inverter")))
                elif role == "scan" and pin == "SI":
                    found.append(("flop", index, inversions))
        return found

    def clock_source(self, net, memo):
        """The clock port behind a net, through buffers, inverters and clock gates,
        with its count of inversions."""
        if net in memo:
            return memo[net]
        if net in self.netlist.ports:
            result = (net, 0)
        elif net not in self.driver:
            result = (None, 0)
        else:
            index, _ = self.driver[net]
            master = self.master(index)
            role = self.roles[master]
            cell = self.cells[master]
            if role in ("buffer", "inverter", "gate"):
                if role == "gate":
                    pin = [name for name, info in cell.pins.items() if info["clock"]][0]
                else:
                    pin = cell.inputs()[0]
                before = self.pin_net(index, pin)
                source, inversions = self.clock_source(before, memo) if before else (None, 0)
                result = (source, inversions + (role == "inverter"))
            else:
                result = (f"{master} {plain(self.netlist.instances[index][1])}", 0)
        memo[net] = result
        return result


def trace(netlist, cells, macros):
    design = Design(netlist, cells)
    chains = len(netlist.port_bits("scan_in"))
    if "scan_out" not in netlist.ports or len(netlist.port_bits("scan_out")) != chains:
        raise TraceError("scan_in and scan_out differ in width")
    outputs = {design.net(bit): bit for bit in netlist.port_bits("scan_out")}

    # Sequential cells
    missing = sorted({master for master, _, pins in netlist.instances
                      if master not in cells and master not in macros and any(pins.values())})
    if missing:
        raise TraceError(f"connected cells with no Liberty or model: {', '.join(missing[:5])}")
    scan = [index for index, (master, _, _) in enumerate(netlist.instances) if design.roles.get(master) == "scan"]
    problems = []
    for role, text in (("flop", "flops without a scan input"), ("latch", "latches outside the clock gates")):
        found = [plain(instance) for master, instance, _ in netlist.instances if design.roles.get(master) == role]
        if found:
            problems.append(f"{len(found)} {text}, for example {found[0]}")
    reset = [plain(netlist.instances[index][1]) for index in scan
             if cells[netlist.instances[index][0]].ff["clear"] or cells[netlist.instances[index][0]].ff["preset"]]
    if reset:
        problems.append(f"{len(reset)} scan flops with an asynchronous set or clear, for example {reset[0]}")
    if problems:
        raise TraceError("; ".join(problems))

    polarity = {master: scan_polarity(cells[master]) for master in {netlist.instances[index][0] for index in scan}}
    memo = {}
    owner = {}
    results = []

    for chain in range(chains):
        port = f"scan_in[{chain}]"
        members = []
        inversions = 0
        net = design.net(port)
        found = design.forward(net, outputs)
        while True:
            where = f"flop {len(members)} ({plain(netlist.instances[members[-1]][1])})" if members else port
            if not found:
                raise TraceError(f"chain {chain} cannot be traced: no SI pin or scan_out follows {where}")
            if len(found) > 1:
                raise TraceError(f"chain {chain} branches after {where} to {len(found)} SI pins or ports")
            kind, target, more = found[0]
            inversions += more
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} ends at {target}, not scan_out[{chain}], after {len(members)} flops")
                break
            if target in owner:
                raise TraceError(f"chain {chain} runs into {plain(netlist.instances[target][1])}, "
                                 f"which is already flop {owner[target][1]} of chain {owner[target][0]}")
            owner[target] = (chain, len(members) + 1)
            members.append(target)
            found = []
            for pin, inverts in polarity[netlist.instances[target][0]]:
                output = design.pin_net(target, pin)
                if output is None:
                    continue
                for kind, reached, more in design.forward(output, outputs):
                    found.append((kind, reached, more + inverts))

        if not members:
            raise TraceError(f"chain {chain} holds no flops")

        # One clock per chain, rising edge at the port
        sources = {}
        for index in members:
            cell = cells[netlist.instances[index][0]]
            edge, pin = liberty.clock_edge(cell)
            clock_net = design.pin_net(index, pin)
            source, clock_inversions = design.clock_source(clock_net, memo) if clock_net else (None, 0)
            rising = (edge == "posedge") == (clock_inversions % 2 == 0)
            sources.setdefault((source, rising), []).append(index)
        if len(sources) > 1:
            listing = ", ".join(f"{len(group)} on {source or 'nothing'}{'' if rising else ' falling'}"
                                for (source, rising), group in sources.items())
            raise TraceError(f"chain {chain} mixes clocks: {listing}")
        (source, rising), = sources.keys()
        if source not in CLOCKS or not rising:
            raise TraceError(f"chain {chain} is clocked by {'the falling edge of ' if not rising else ''}{source or 'nothing'}")
        results.append({"chain": chain, "clock": source, "members": members, "inverted": inversions % 2})

    # Spare flops stay off the chains: every input is held by a tie cell and no output is read.
    spares = []
    orphans = []
    for index in scan:
        if index in owner:
            continue
        cell = cells[netlist.instances[index][0]]
        tied = all(design.tied(index, pin) for pin in cell.inputs())
        read = any(design.loads.get(design.pin_net(index, pin)) for pin in cell.outputs())
        if tied and not read:
            spares.append(index)
        else:
            orphans.append(plain(netlist.instances[index][1]))
    if orphans:
        raise TraceError(f"{len(orphans)} scan flops are on no chain, for example {orphans[0]}")
    return results, spares


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", source.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and write the testbench settings and cell models.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--margin", type=int, default=64, help="shifts beyond twice the longest chain")
    arguments = parser.parse_args()

    try:
        macros = module_names(arguments.macro_models)
        netlist = Netlist(arguments.netlist)
        used = {master for master, _, _ in netlist.instances}
        cells = liberty.read_cells(liberty.kit_liberty(arguments.flow_home), used - macros)
        chains, spares = trace(netlist, cells, macros)
        models = [liberty.write_model(cells[name]) for name in sorted(cells)]
    except (TraceError, liberty.LibertyError) as error:
        print(f"FAIL: {error}")
        return 1

    # Cells without Liberty have no connections here (taps and fillers), so an empty module will do.
    for name in sorted(used - set(cells) - macros):
        models.append(f"module {name};\nendmodule\n")

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "cells.sv"), "w") as target:
        target.write("// Written by scripts/scan_chains.py from the kit's Liberty\n")
        target.write("".join(models))

    longest = max(len(chain["members"]) for chain in chains)
    with open(os.path.join(arguments.output, "chains.svh"), "w") as target:
        target.write("// Written by scripts/scan_chains.py from the netlist\n")
        target.write(f"localparam int CHAINS = {len(chains)};\n")
        target.write(f"localparam int SHIFTS = {2 * longest + arguments.margin};\n")
        target.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(chain["members"])) for chain in chains))
        target.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(chain["inverted"]) for chain in chains))
        target.write("localparam bit ON_RING_CLOCK [CHAINS] = '{%s};\n"
                     % ", ".join(str(int(chain["clock"] == "ring_clk")) for chain in chains))

    with open(os.path.join(arguments.output, "chains.txt"), "w") as target:
        for chain in chains:
            target.write(f"chain {chain['chain']} {chain['clock']} {len(chain['members'])} flops inverted {chain['inverted']}\n")
            for position, index in enumerate(chain["members"]):
                target.write(f"  {position} {plain(netlist.instances[index][1])}\n")

    gates = sum(1 for master, _, _ in netlist.instances if master in cells and role_of(cells[master]) == "gate")
    flops = sum(len(chain["members"]) for chain in chains)
    print(f"{flops} scan flops on {len(chains)} chains, none with an asynchronous set or clear, and {gates} clock gates")
    print(f"{len(spares)} spare scan flops off the chains, inputs tied and outputs open")
    for chain in chains:
        print(f"chain {chain['chain']:2d}  {chain['clock']:<8}  {len(chain['members']):4d} flops  "
              f"{'inverted' if chain['inverted'] else 'true'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
