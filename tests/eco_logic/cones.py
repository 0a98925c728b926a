#!/usr/bin/env python3
"""Compares the logic in front of given pins in two flat netlists of the kit's cells."""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

EXHAUSTIVE_INPUTS = 26
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def read_functions(liberty_dir):
    functions = {}
    for path in sorted(Path(liberty_dir).glob("asap7sc7p5t_*_RVT_SS_*.lib*")) + \
            sorted(Path(liberty_dir).glob("asap7sc7p5t_*_[LS]*VT_SS_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = function.group(1)
            functions.setdefault(match.group(1), outputs)
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.driver = {}
        self.pins = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            assign = re.match(r"assign\s+(\\\S+|[\w\[\].]+)\s*=\s*(\\\S+|[\w\[\].']+)$", statement)
            if assign:
                self.aliases[self.name(assign.group(1))] = self.name(assign.group(2))
                continue
            cell = re.match(r"(\w+)\s+(\\\S+|[\w\[\].]+)\s*\((.*)\)$", statement, re.S)
            if not cell or cell.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, instance = cell.group(1), self.name(cell.group(2))
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", cell.group(3)):
                if pin.group(2):
                    connections[pin.group(1)] = self.name(pin.group(2))
            self.cells[instance] = (master, connections)

    @staticmethod
    def name(text):
        return text[1:] if text.startswith("\\") else text

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def index(self, functions):
        """Drivers of the nets: the kit's cells by their output pins, then any pin of a block (whose
        directions the netlist does not give) on a net that no cell drives."""
        block_pins = []
        for instance, (master, connections) in self.cells.items():
            outputs = functions.get(master)
            for pin, net in connections.items():
                net = self.resolve(net)
                self.pins[f"{instance}/{pin}"] = net
                if outputs is None:
                    block_pins.append((net, instance, pin))
                elif pin in outputs:
                    self.driver.setdefault(net, []).append((instance, pin))
        undriven = {net for net, _, _ in block_pins if net not in self.driver}
        for net, instance, pin in block_pins:
            if net in undriven:
                self.driver.setdefault(net, []).append((instance, pin))

    def cone(self, net, functions, inputs, gates):
        """Fills inputs with the cone's input names and gates with its cells, in order from the inputs."""
        net = self.resolve(net)
        if net in gates or net in inputs.values():
            return
        if net in ("1'b0", "1'b1"):
            inputs[net] = net
            return
        drivers = self.driver.get(net, [])
        if len(drivers) > 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            inputs[net] = net
            return
        instance, pin = drivers[0]
        master, connections = self.cells[instance]
        if master.startswith("TIELO"):
            inputs["1'b0"] = net
            return
        if master.startswith("TIEHI"):
            inputs["1'b1"] = net
            return
        if master not in functions or SEQUENTIAL.match(master):
            inputs[f"{instance}/{pin}"] = net
            return
        for input_pin in re.findall(r"[A-Za-z_]\w*", functions[master][pin]):
            self.cone(connections[input_pin], functions, inputs, gates)
        gates[net] = (master, pin, connections)


def fanout_registers(netlist, pin, functions):
    """The data pins of the registers that the pin's net reaches through the kit's logic."""
    loads = {}
    for instance, (master, connections) in netlist.cells.items():
        outputs = functions.get(master, {})
        for input_pin, net in connections.items():
            if input_pin not in outputs:
                loads.setdefault(netlist.resolve(net), []).append((instance, input_pin))
    found, seen, pending = set(), set(), [netlist.pins[pin]]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, input_pin in loads.get(net, []):
            master, connections = netlist.cells[instance]
            if SEQUENTIAL.match(master):
                if input_pin == "D":
                    found.add(f"{instance}/D")
            elif master in functions:
                pending.extend(netlist.resolve(connections[output]) for output in functions[master]
                               if output in connections)
    return sorted(found)


def cone_function(netlist, target, functions, variables, mask):
    inputs, gates = {}, {}
    net = netlist.pins.get(target)
    if net is None:
        raise ValueError(f"no pin {target}")
    netlist.cone(net, functions, inputs, gates)
    values = {}
    for name, input_net in inputs.items():
        if name == "1'b0":
            values[input_net] = 0
        elif name == "1'b1":
            values[input_net] = mask
        else:
            values[input_net] = variables[name]
    for gate_net, (master, pin, connections) in gates.items():
        pins = {input_pin: values[netlist.resolve(connections[input_pin])]
                for input_pin in re.findall(r"[A-Za-z_]\w*", functions[master][pin])}
        values[gate_net] = evaluate(parse_function(functions[master][pin]), pins, mask)
    return values[netlist.resolve(net)], inputs, len(gates)


def cone_inputs(netlist, target, functions):
    inputs, gates = {}, {}
    net = netlist.pins.get(target)
    if net is None:
        raise ValueError(f"no pin {target}")
    netlist.cone(net, functions, inputs, gates)
    return sorted(name for name in inputs if not name.startswith("1'b"))


# a cone's inputs are register outputs, ports, block outputs and tie cells, matched between the
# netlists by name. both cones are evaluated on every assignment at once, one bit of a Python
# integer for each assignment.
def variable_patterns(names):
    """Every assignment of the names, or random ones past EXHAUSTIVE_INPUTS."""
    if len(names) <= EXHAUSTIVE_INPUTS:
        count = 1 << len(names)
        mask = (1 << count) - 1
        variables = {}
        for index, name in enumerate(names):
            # ones in the upper half of each period of 2 ** (index + 1), doubled out to the count
            width = 1 << index
            pattern = ((1 << width) - 1) << width
            length = 2 * width
            while length < count:
                pattern |= pattern << length
                length *= 2
            variables[name] = pattern & mask
        return variables, mask, count, True
    count = 1 << 20
    generator = random.Random(1)
    return {name: generator.getrandbits(count) for name in names}, (1 << count) - 1, count, False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("changed", help="netlist after the ECO")
    parser.add_argument("reference", help="netlist synthesized from the changed RTL")
    parser.add_argument("--fanout-of", action="append", default=[],
                        help="INSTANCE/PIN of the changed netlist: compare every register it reaches")
    parser.add_argument("pins", nargs="*", help="INSTANCE/PIN whose input cones are compared")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty_dir)
    changed = Netlist(arguments.changed)
    reference = Netlist(arguments.reference)
    changed.index(functions)
    reference.index(functions)

    pins = list(arguments.pins)
    for source in arguments.fanout_of:
        if source not in changed.pins:
            print(f"FAIL {source}: no such pin")
            return 1
        pins += [pin for pin in fanout_registers(changed, source, functions) if pin not in pins]
    if not pins:
        print("FAIL no pin to compare")
        return 1

    failed = 0
    for pin in pins:
        try:
            names = sorted(set(cone_inputs(changed, pin, functions)) | set(cone_inputs(reference, pin, functions)))
            variables, mask, count, exhaustive = variable_patterns(names)
            changed_value, _, changed_gates = cone_function(changed, pin, functions, variables, mask)
            reference_value, _, reference_gates = cone_function(reference, pin, functions, variables, mask)
        except (ValueError, KeyError) as error:
            print(f"FAIL {pin}: {error}")
            failed += 1
            continue
        scope = f"all {count} assignments" if exhaustive else f"{count} random assignments"
        detail = f"{len(names)} inputs, {changed_gates} gates against {reference_gates}, {scope}"
        difference = changed_value ^ reference_value
        if difference:
            first = (difference & -difference).bit_length() - 1
            witness = ", ".join(f"{name}={variables[name] >> first & 1}" for name in names)
            print(f"FAIL {pin}: differs ({detail}) at {witness}")
            failed += 1
        else:
            print(f"PASS {pin}: equal ({detail})")
    print(f"{len(pins) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
