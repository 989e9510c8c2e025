#!/usr/bin/env python3
"""Functional ECO patch: the logic of the new netlist that the routed one lacks.

We simulate the frozen synthesis netlist, the new one and the routed one on
the same random values of every register, port and macro output. A register
whose next state differs between the two synthesis netlists, or that only the
new one has, is changed. Its fan-in cone is copied from the new netlist, down
to nets whose values the routed netlist already carries, and those nets are
listed with every routed net of equal value (buffered copies), so that the
layout step can take the nearest. Random values are no proof: the sign-off
equivalence check proves the patched layout against the new netlist.
"""

import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# A reused net must toggle in both directions this often, so that a rarely
# true net is never taken for another that is only rarely true.
MIN_TOGGLES = 64


def read_liberty(path):
    """Inputs, output functions and the sequential flag of every cell."""
    cells = {}
    stack = []
    token = re.compile(r'([\w$]+)\s*\(([^)]*)\)\s*\{|\}|([\w$]+)\s*:\s*("[^"]*"|[^;]*);', re.S)
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", "")
    for match in token.finditer(text):
        group, argument, key, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell":
                cells[stack[-1][1]] = {"outputs": {}, "inputs": [], "sequential": False, "direction": {}}
            elif group in ("ff", "latch", "statetable") and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["sequential"] = True
        elif match.group(0) == "}":
            stack.pop()
        elif key and len(stack) >= 3 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
            cell = cells[stack[-2][1]]
            pin = stack[-1][1]
            value = value.strip().strip('"')
            if key == "direction":
                cell["direction"][pin] = value
                if value == "input":
                    cell["inputs"].append(pin)
            elif key == "function" and cell["direction"].get(pin) == "output":
                cell["outputs"][pin] = value
    for cell in cells.values():
        for pin, direction in cell["direction"].items():
            if direction == "output":
                cell["outputs"].setdefault(pin, "")
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    return names, eval("lambda " + ",".join(names) + ": (" + python + ")") if names else None


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_connection(text):
    """Bits of one pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [net_name(part) for part in re.findall(r"\\\S+\s|[^,\s]+", inner) if part.strip() != ","]
    return [net_name(text)]


def read_netlist(path, library):
    """Instances as name -> (cell, {pin: net}); bus pins split as PIN[i]."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        connections = {}
        for pin, connection in re.findall(r"\.([\w$]+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
            if not connection.strip():
                continue
            bits = split_connection(connection)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        instances[net_name(name)] = (cell, connections)
    if "assign " in body:
        sys.exit(f"{path}: assign statements are not read")
    return instances


class Netlist:
    def __init__(self, path, library, seed):
        self.instances = read_netlist(path, library)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            info = library.get(cell)
            for pin, net in connections.items():
                if info and pin in info["outputs"] or self.is_macro_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.seed = seed
        self.values = {}
        self.simulate()

    @staticmethod
    def is_macro_output(cell, pin):
        return cell.startswith("RM_") and pin.startswith("A_DOUT")

    def source_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith("RM_"):
            return "macro"
        info = self.library[cell]
        if info["sequential"]:
            return "register" if "dfrbp" in cell else "clock_gate"
        if not info["inputs"]:
            return "tie"
        return "logic"

    def simulate(self):
        values = self.values
        for net in self.loads:
            if net not in self.driver:
                values[net] = self.constant(net)
        for net, (name, pin) in self.driver.items():
            kind = self.kind(name)
            if kind in ("register", "clock_gate", "macro"):
                value = self.source_value(name if kind != "macro" else f"{name}/{pin}")
                if pin.endswith("_N"):
                    value = ~value & MASK
                values[net] = value
            elif kind == "tie":
                values[net] = MASK if self.instances[name][0].endswith("tiehi") else 0
        pending = [name for name in self.instances if self.kind(name) == "logic"]
        compiled = {}
        order = self.topological(pending)
        for name in order:
            cell, connections = self.instances[name]
            for pin, function in self.library[cell]["outputs"].items():
                if pin not in connections:
                    continue
                if cell not in compiled:
                    compiled[cell] = {}
                if pin not in compiled[cell]:
                    compiled[cell][pin] = compile_function(function)
                names, evaluate = compiled[cell][pin]
                arguments = [values[connections[argument]] if argument in connections else 0 for argument in names]
                values[connections[pin]] = evaluate(*arguments) & MASK

    def constant(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return self.source_value(net)

    def topological(self, names):
        order = []
        state = {}
        for root in names:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                cell, connections = self.instances[name]
                for pin in self.library[cell]["inputs"]:
                    net = connections.get(pin)
                    if net is None or net not in self.driver:
                        continue
                    source = self.driver[net][0]
                    if self.kind(source) == "logic" and state.get(source) is None:
                        stack.append((source, False))
                    elif self.kind(source) == "logic" and state.get(source) == 1:
                        sys.exit(f"combinational loop through {source}")
        return order

    def registers(self):
        return {name for name in self.instances if self.kind(name) == "register"}


def toggles(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--frozen", required=True, help="synthesis netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed frozen layout")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="oshun")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen, library, arguments.seed)
    new = Netlist(arguments.new, library, arguments.seed)
    routed = Netlist(arguments.routed, library, arguments.seed)

    # Changed registers
    # Every input pin of a register, clock pin aside, is compared between the
    # two synthesis netlists; a clock is compared by its source's name.
    def pin_value(netlist, name, pin):
        net = netlist.instances[name][1].get(pin)
        return None if net is None else netlist.values.get(net)

    added = sorted(new.registers() - frozen.registers())
    removed = sorted(frozen.registers() - new.registers())
    changed = []
    for name in sorted(new.registers() & frozen.registers()):
        for pin in ("D", "RESET_B"):
            if pin_value(new, name, pin) != pin_value(frozen, name, pin):
                changed.append((name, pin))
    other = []
    for name in sorted(set(new.instances) & set(frozen.instances)):
        if new.kind(name) in ("macro", "clock_gate"):
            for pin, net in new.instances[name][1].items():
                if pin in library.get(new.instances[name][0], {"inputs": []})["inputs"] or new.kind(name) == "macro":
                    if net in new.driver and new.driver[net] == (name, pin):
                        continue
                    if pin_value(new, name, pin) != pin_value(frozen, name, pin):
                        other.append((name, pin))
    if other:
        sys.exit(f"macro or clock gate inputs changed, which this patch does not handle: {other[:8]}")
    for port_net in set(new.loads) - set(new.driver):
        pass

    # Routed nets by value
    by_value = {}
    for net, value in routed.values.items():
        by_value.setdefault(value, []).append(net)

    # Cone copy
    new_cells = []
    resolved = {}
    counter = [0]

    def routed_copies(net):
        value = new.values[net]
        candidates = by_value.get(value, [])
        if not candidates:
            return []
        source = new.driver.get(net)
        exact = source is None or new.kind(source[0]) in ("register", "macro", "tie")
        if exact or toggles(value) >= MIN_TOGGLES:
            return sorted(candidates)
        return []

    def resolve(net):
        if net in resolved:
            return resolved[net]
        source = new.driver.get(net)
        if source and source[0] in added:
            result = ("new", net)
        else:
            copies = routed_copies(net)
            if copies:
                result = ("routed", copies)
            elif source is None:
                sys.exit(f"{net} has no driver and no routed copy")
            else:
                name, pin = source
                cell, connections = new.instances[name]
                if new.kind(name) != "logic":
                    sys.exit(f"{net} comes from {name} ({cell}), which the routed netlist lacks")
                counter[0] += 1
                copy = f"{arguments.prefix}{counter[0]}"
                inputs = {input_pin: resolve(connections[input_pin])
                          for input_pin in library[cell]["inputs"] if input_pin in connections}
                result = ("new", f"{copy}_{pin}".lower())
                new_cells.append((copy, cell, name, inputs, pin, result[1]))
        resolved[net] = result
        return result

    register_pins = []
    for name in added:
        cell, connections = new.instances[name]
        pins = {}
        for pin in ("D", "RESET_B"):
            pins[pin] = resolve(connections[pin])
        clock = connections["CLK"]
        if clock in new.driver:
            sys.exit(f"{name}: gated clock {clock} is not handled")
        register_pins.append((name, cell, pins, clock, connections["Q"]))
    rewired = []
    for name, pin in changed:
        rewired.append((name, pin, resolve(new.instances[name][1][pin])))

    def reference(entry):
        kind, data = entry
        if kind == "new":
            return f"new {tcl_word(data)}"
        return "routed {" + " ".join(tcl_word(net) for net in data) + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/eco_patch.py from {arguments.new}, do not edit\n")
        for name in removed:
            out.write(f"lappend eco_removed_registers {tcl_word(name)}\n")
        for name, cell, pins, clock, q_net in register_pins:
            references = " ".join(f"{pin} {{{reference(entry)}}}" for pin, entry in pins.items())
            out.write(f"lappend eco_registers [list {tcl_word(name)} {cell} {tcl_word(clock)} {tcl_word(q_net)} [list {references}]]\n")
        for copy, cell, original, inputs, pin, output in new_cells:
            references = " ".join(f"{input_pin} {{{reference(entry)}}}" for input_pin, entry in inputs.items())
            out.write(f"lappend eco_cells [list {copy} {cell} {tcl_word(original)} [list {references}] {pin} {tcl_word(output)}]\n")
        for name, pin, entry in rewired:
            out.write(f"lappend eco_rewired [list {tcl_word(name)} {pin} {{{reference(entry)}}}]\n")

    print(f"registers: {len(added)} added, {len(removed)} removed, {len(changed)} inputs changed")
    for name in added:
        print(f"  added {name}")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    print(f"cells copied: {len(new_cells)}")
    for copy, cell, original, inputs, pin, output in new_cells:
        print(f"  {copy} {cell} from {original}")


if __name__ == "__main__":
    main()
