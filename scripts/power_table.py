#!/usr/bin/env python3
"""Power of a sign-off run by unit, by class and along the clock trees."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

UNITS = [
    "stream",
    "fold",
    "lanes",
    "update",
    "comb",
    "planner",
    "registers",
    "BIST",
    "SRAMs",
    "clock tree clk",
    "clock tree reg_clk",
    "spare cells",
    "other",
]
HIERARCHY = [
    ("u_stream.", "stream"),
    ("u_fold.", "fold"),
    ("g_lane[", "lanes"),
    ("u_update.", "update"),
    ("u_comb.", "comb"),
    ("u_planner.", "planner"),
    ("u_regs.", "registers"),
    ("u_mbist.", "BIST"),
    ("spare_", "spare cells"),
]
PORT_UNITS = [
    ("s_axis_", "stream"),
    ("m_axis_", "stream"),
    ("s_axil_", "registers"),
]
DOMAINS = ("clk", "reg_clk")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TEST_PINS = {"SCD", "SCE", "RESET_B"}
SPARE_FLOP = re.compile(r"spare_(\d+)_flop_(\w+)$")
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"power_table: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def is_flop(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def is_macro(cell):
    return cell.startswith("RM_")


def is_filler(cell):
    return re.match(r"sg13g2_(fill|decap)", cell) is not None


def hierarchy_unit(name):
    for prefix, unit in HIERARCHY:
        if name.startswith(prefix):
            return unit
    if re.match(r"u_\w*reset\w*\.", name):
        return "registers"
    return None


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    report = json.load(open(path))
    figures = report.get("figures", {})
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return report.get("name", os.path.basename(folder)), figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    instances = {}
    with open(path) as lines:
        if lines.readline().rstrip("\n") != header:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                _, _, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if fields[0] in instances:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], total * 1e3, leakage * 1e3)
    if not instances:
        fail(f"{path}: no instance")
    return instances


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            # the file ends with the loop that applies the values, which is skipped whole
            if depth is None and line.startswith("foreach "):
                depth = 0
            if depth is not None:
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
                continue
            match = pattern.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                toggles = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = toggles
    if depth:
        fail(f"{path}: the closing loop is cut off")
    for port in DOMAINS:
        if not activity.get(port):
            fail(f"{path}: no toggle rate for the {port} port")
    return activity


def read_netlist(folder):
    path = need(os.path.join(folder, "layout", "final.v"))
    text = open(path).read()
    inputs, outputs = set(), set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for port in (name.strip() for name in names.split(",")):
            bits = [port]
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
    net_pattern = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|\d+'[bB][01xzXZ]+|[{},\s]")
    cells = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
            nets = []
            for match in net_pattern.finditer(expression):
                if match.group(1) or match.group(2):
                    nets.append(match.group(1) or match.group(2))
            if sum(len(match.group(0)) for match in net_pattern.finditer(expression)) != len(expression):
                fail(f"{path}: unparsed connection .{pin}({expression}) of {name}")
            pins[pin] = nets
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells or "clk" not in inputs:
        fail(f"{path}: no cells or no clk port")
    return inputs, outputs, cells


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (is_macro(cell) and pin.startswith("A_DOUT"))


class Design:
    def __init__(self, folder):
        self.folder = folder
        self.name, self.figures = read_report(folder)
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        self.inputs, self.outputs, self.cells = read_netlist(folder)
        self.check_instances()
        self.connect()
        self.trace_clocks()
        self.check_simulated_clocks()
        self.assign_units()

    def check_instances(self):
        missing = [name for name in self.cells if name not in self.instances]
        if missing:
            fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")
        unplaced = [name for name, (cell, _, _) in self.instances.items() if name not in self.cells and not is_filler(cell)]
        if unplaced:
            fail(f"{len(unplaced)} powered cells are not in the netlist, first {unplaced[0]}")

    def connect(self):
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            for pin, nets in pins.items():
                if not is_output(cell, pin):
                    for net in nets:
                        self.loads[net].append((name, pin))

    def output_nets(self, name):
        cell, pins = self.cells[name]
        return [net for pin, nets in pins.items() if is_output(cell, pin) for net in nets]

    # Clock trees

    def trace_clocks(self):
        self.domain = {}
        self.parent_gate = {}
        self.inverted = {}
        self.children = defaultdict(list)
        self.upstream = {}
        self.sinks = {}
        self.strays = []
        for port in DOMAINS:
            if port not in self.inputs:
                fail(f"no {port} port in the netlist")
            stack = [(port, port, None, False, None)]
            while stack:
                net, domain, gate, inverted, source = stack.pop()
                for name, pin in self.loads.get(net, []):
                    cell = self.cells[name][0]
                    if name in self.domain:
                        fail(f"{name} is reached by two clock nets")
                    if is_buffer(cell) and pin == "A":
                        follows = (gate, inverted != cell.startswith("sg13g2_inv_"))
                    elif is_clock_gate(cell) and pin == "CLK":
                        follows = (name, inverted)
                    elif (is_flop(cell) and pin == "CLK") or (is_macro(cell) and pin in ("A_CLK", "A_BIST_CLK")):
                        self.sinks.setdefault(name, (domain, gate, inverted, source))
                        self.upstream[name] = source
                        if source:
                            self.children[source].append(name)
                        continue
                    else:
                        self.strays.append((name, pin, domain))
                        continue
                    self.domain[name] = domain
                    self.parent_gate[name] = gate
                    self.inverted[name] = follows[1]
                    self.upstream[name] = source
                    if source:
                        self.children[source].append(name)
                    for out in self.output_nets(name):
                        stack.append((out, domain, follows[0], follows[1], name))
        if not self.sinks:
            fail("no clock sink traced")

        # downstream sinks of every clock cell
        self.below = {}
        for root in [name for name in self.domain if self.upstream[name] is None]:
            self.collect(root)
        self.spare_only = {
            name for name, sinks in self.below.items()
            if sinks and all(SPARE_FLOP.match(sink) for sink in sinks)
            and not any(is_clock_gate(self.cells[cell][0]) for cell in self.subtree(name))
        }

    def collect(self, root):
        order = []
        stack = [root]
        while stack:
            name = stack.pop()
            order.append(name)
            stack.extend(child for child in self.children.get(name, []) if child in self.domain)
        for name in reversed(order):
            sinks = [child for child in self.children.get(name, []) if child in self.sinks]
            for child in self.children.get(name, []):
                if child in self.domain:
                    sinks.extend(self.below[child])
            self.below[name] = sinks

    def subtree(self, name):
        stack = list(self.children.get(name, []))
        while stack:
            child = stack.pop()
            if child in self.domain:
                yield child
                stack.extend(self.children.get(child, []))

    # The simulated netlist folds buffers away, so it can only confirm which gate or
    # port clocks each gate and sink. The buffers are traced in the layout netlist.
    def check_simulated_clocks(self):
        path = need(os.path.join(self.folder, "activity", "flat.sv"))
        owner = {}
        clocked = {}
        port_pattern = re.compile(r"assign (n_so\d+) = \\(\w+) \[0\];")
        gate_pattern = re.compile(r"always_latch .*assign (n_so\d+) = \((~?)(n_so\d+) & _s\w+\);\s*// (\S+)$")
        flop_pattern = re.compile(r"always @\((posedge|negedge) (~?)(n_so\d+)[ )].*// (\S+)$")
        macro_pattern = re.compile(r"^RM_\w+ \\(\S+) .*\.\\A_CLK \((~?)(n_so\d+)\)")
        with open(path) as lines:
            for line in lines:
                line = line.rstrip("\n")
                match = port_pattern.match(line)
                if match and match.group(2) in DOMAINS:
                    owner[match.group(1)] = match.group(2)
                    continue
                match = gate_pattern.search(line)
                if match:
                    output, inverted, clock, name = match.groups()
                    owner[output] = name
                    clocked[name] = (clock, bool(inverted))
                    continue
                match = flop_pattern.search(line)
                if match:
                    edge, inverted, clock, name = match.groups()
                    clocked[name] = (clock, (edge == "negedge") != bool(inverted))
                    continue
                match = macro_pattern.match(line)
                if match:
                    # the simulated model puts u_ in front of macro instance names
                    name = re.sub(r"^u_(u_)", r"\1", match.group(1))
                    clocked[name] = (match.group(3), bool(match.group(2)))
        if not clocked:
            fail(f"{path}: no clocked element found")
        traced = {}
        for name in self.domain:
            if is_clock_gate(self.cells[name][0]):
                traced[name] = (self.parent_gate[name] or self.domain[name], self.inverted[name])
        traced.update({name: (gate or domain, inverted) for name, (domain, gate, inverted, _) in self.sinks.items()})
        simulated = {}
        for name, (clock, inverted) in clocked.items():
            if clock in owner:
                simulated[name] = (owner[clock], inverted)
        differ = sorted(name for name in set(traced) | set(simulated) if traced.get(name) != simulated.get(name))
        if differ:
            name = differ[0]
            fail(f"{len(differ)} clock connections differ between layout/final.v and {path}, first {name}: {traced.get(name)} against {simulated.get(name)}")

    # Units

    def assign_units(self):
        self.unit = {}
        self.other_reason = {}
        for name in self.instances:
            cell = self.instances[name][0]
            if name in self.spare_only:
                self.unit[name] = "spare cells"
            elif name in self.domain:
                self.unit[name] = f"clock tree {self.domain[name]}"
            elif is_macro(cell):
                self.unit[name] = "SRAMs"
            elif is_filler(cell):
                self.unit[name] = "other"
                self.other_reason[name] = "fill and decap cells"
            elif hierarchy_unit(name):
                self.unit[name] = hierarchy_unit(name)
        self.named = {name for name in self.cells if name in self.unit and name not in self.other_reason}
        self.sink_units = {}
        for name in self.cells:
            if name not in self.unit:
                functional, test = self.reach(name)
                units = functional or test
                if len(units) == 1 and "other" not in units:
                    self.unit[name] = next(iter(units))
                    continue
                self.unit[name] = "other"
                if not units:
                    self.other_reason[name] = "cells without a sink"
                elif units == {"other"}:
                    self.other_reason[name] = "drivers of the scan outputs"
                else:
                    self.other_reason[name] = f"logic driving {' and '.join(sorted(units - {'other'}))}"

    def terminal_units(self, name, pin):
        cell = self.cells[name][0]
        unit = hierarchy_unit(name) or "other"
        if is_macro(cell) and pin.startswith("A_BIST"):
            return "BIST", False
        return unit, pin in TEST_PINS

    # units of the named cells and ports that an unnamed cell drives
    def reach(self, start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in self.sink_units:
                continue
            successors = []
            for net in self.output_nets(name):
                if net in self.outputs:
                    successors.append(("port", net))
                for load, pin in self.loads.get(net, []):
                    if load in self.named or load == name:
                        successors.append(("cell", (load, pin)))
                    else:
                        successors.append(("logic", load))
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for kind, load in successors if kind == "logic" and load not in self.sink_units)
                continue
            functional, test = set(), set()
            for kind, target in successors:
                if kind == "port":
                    unit = port_unit(target)
                    if unit:
                        functional.add(unit)
                    else:
                        test.add("other")
                elif kind == "cell":
                    unit, is_test = self.terminal_units(*target)
                    (test if is_test else functional).add(unit)
                else:
                    more_functional, more_test = self.sink_units.get(target, (set(), set()))
                    functional |= more_functional
                    test |= more_test
            self.sink_units[name] = (frozenset(functional), frozenset(test))
        return self.sink_units[start]

    # Figures

    def power(self, name):
        return self.instances[name][1]

    def toggles(self, pin):
        return self.activity.get(pin)

    def unit_table(self):
        power = defaultdict(float)
        count = defaultdict(int)
        for name, (cell, total, _) in self.instances.items():
            unit = self.unit.get(name, "other")
            power[unit] += total
            if not is_filler(cell):
                count[unit] += 1
        return power, count

    def class_table(self):
        power = defaultdict(float)
        leakage = defaultdict(float)
        for name, (cell, total, leak) in self.instances.items():
            if name in self.domain:
                group = "clock network"
            elif is_macro(cell):
                group = "macro"
            elif is_flop(cell):
                group = "sequential"
            else:
                group = "combinational"
            power[group] += total
            leakage[group] += leak
        return power, leakage

    def gates(self):
        rows = []
        for name in self.domain:
            if not is_clock_gate(self.cells[name][0]):
                continue
            buffers = [cell for cell in self.domain if self.parent_gate[cell] == name and not is_clock_gate(self.cells[cell][0])]
            sinks = [sink for sink, (_, gate, _, _) in self.sinks.items() if gate == name]
            gated = [cell for cell in self.domain if self.parent_gate[cell] == name and is_clock_gate(self.cells[cell][0])]
            gclk = self.toggles(f"{name}.GCLK")
            if gclk is None:
                fail(f"no activity for {name}.GCLK")
            rows.append({
                "gate": name,
                "domain": self.domain[name],
                "parent": self.parent_gate[name] or "trunk",
                "sinks": len(sinks),
                "gates": len(gated),
                "gate_mw": self.power(name),
                "buffers": len(buffers),
                "buffers_mw": sum(self.power(cell) for cell in buffers),
                "sinks_mw": sum(self.power(sink) for sink in sinks),
                "open_pct": 100 * gclk / self.activity[self.domain[name]],
            })
        return rows

    def trunks(self):
        trunk = {}
        for domain in DOMAINS:
            cells = [name for name in self.domain if self.domain[name] == domain and self.parent_gate[name] is None
                     and not is_clock_gate(self.cells[name][0]) and name not in self.spare_only]
            sinks = [sink for sink, (sink_domain, gate, _, _) in self.sinks.items() if sink_domain == domain and gate is None]
            trunk[domain] = (len(cells), sum(self.power(name) for name in cells), len(sinks))
        return trunk

    def spare_groups(self):
        groups = defaultdict(lambda: {"flops": 0, "flops_mw": 0.0, "buffers": set(), "buffers_mw": 0.0, "cells_mw": 0.0})
        for name in self.instances:
            match = re.match(r"spare_(\d+)_", name)
            if match:
                group = groups[f"spare_{match.group(1)}"]
                if SPARE_FLOP.match(name):
                    group["flops"] += 1
                    group["flops_mw"] += self.power(name)
                else:
                    group["cells_mw"] += self.power(name)
        for name in self.spare_only:
            owners = defaultdict(int)
            for sink in self.below[name]:
                owners[f"spare_{SPARE_FLOP.match(sink).group(1)}"] += 1
            # a branch shared by groups is shared out by flop count
            for owner, flops in owners.items():
                groups[owner]["buffers"].add(name)
                groups[owner]["buffers_mw"] += self.power(name) * flops / len(self.below[name])
        return groups

    def spare_chains(self):
        chains = {}
        for sink, (_, _, _, source) in self.sinks.items():
            if not SPARE_FLOP.match(sink):
                continue
            chain = []
            while source in self.spare_only:
                chain.append(source)
                source = self.upstream[source]
            chains[sink] = chain
        return chains

    def register_groups(self):
        groups = {}
        for name, (domain, gate, _, _) in self.sinks.items():
            cell = self.cells[name][0]
            if not is_flop(cell):
                continue
            spare = SPARE_FLOP.match(name)
            if spare:
                register, kind = f"spare_*_flop_{spare.group(2)}", "spare"
            else:
                register = re.sub(r"(\[\d+\])+(\$_\w+)?$", "", re.sub(r"\$_\w+$", "", name))
                suffix = re.search(r"\$(_\w+?_)", name)
                kind = suffix.group(1) if suffix else "other"
                if re.match(r"_S?DFFC?E_", kind):
                    kind = "enabled"
                elif re.match(r"_S?DFF_", kind):
                    kind = "plain"
            clock = self.toggles(f"{name}.CLK")
            if clock is None:
                fail(f"no activity for {name}.CLK")
            q_net = self.cells[name][1].get("Q", [])
            q = self.toggles(f"{name}.Q")
            if q is None:
                if q_net:
                    fail(f"no activity for {name}.Q")
                q = 0.0
            group = groups.setdefault((register, gate), {"register": register, "kind": kind, "domain": domain, "gate": gate,
                                                          "flops": 0, "mw": 0.0, "edges": 0.0, "changes": 0.0})
            group["flops"] += 1
            group["mw"] += self.power(name)
            group["edges"] += clock / 2
            group["changes"] += q
        return list(groups.values())


def rst_table(title, header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]*|-", row[column]) for row in text[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    for index, row in enumerate(text):
        cells = [cell.rjust(widths[column]) if numeric[column] else cell.ljust(widths[column]) for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    print("\n".join(lines))


class Output:
    def __init__(self, csv_path):
        self.rows = []
        self.csv_path = csv_path

    def table(self, title, header, rows):
        rst_table(title, header, rows)
        self.rows.append([title] + header)
        self.rows.extend([title] + row for row in rows)

    def note(self, text):
        print(text)
        print()

    def close(self):
        if self.csv_path:
            with open(self.csv_path, "w", newline="") as handle:
                csv.writer(handle).writerows(self.rows)


def mw(value):
    return f"{value:.3f}"


def short(name):
    return name.replace(".u_cell", "")


def sum_check(design, power, output):
    total = sum(power.values())
    reported = design.figures["power_mw"]
    deviation = abs(total - reported) / reported
    verdict = "ok" if deviation <= TOLERANCE else "FAIL"
    output.note(f"Sum check ({design.name}): units {total:.3f} mW, report.json power_mw {reported:.3f} mW, "
                f"deviation {100 * deviation:.3f}% (limit {100 * TOLERANCE:.1f}%): {verdict}")
    return deviation <= TOLERANCE


def print_units(design, output):
    power, count = design.unit_table()
    total = design.figures["power_mw"]
    rows = [[unit, count[unit], mw(power[unit]), f"{100 * power[unit] / total:.1f}"] for unit in UNITS]
    rows.append(["total", sum(count.values()), mw(sum(power.values())), f"{100 * sum(power.values()) / total:.1f}"])
    output.table(f"Power by unit ({design.name})", ["Unit", "Cells", "mW", "% of total"], rows)

    other = defaultdict(lambda: [0, 0.0])
    for name, reason in design.other_reason.items():
        other[reason][0] += 1
        other[reason][1] += design.power(name)
    small = [reason for reason, (_, value) in other.items() if reason.startswith("logic driving") and value < 0.0005]
    if len(small) > 1:
        merged = f"logic driving other sets of units ({len(small)} sets, each under 0.5 uW)"
        other[merged] = [sum(other[reason][0] for reason in small), sum(other[reason][1] for reason in small)]
        for reason in small:
            del other[reason]
    rows = [[reason, cells, mw(value)] for reason, (cells, value) in sorted(other.items(), key=lambda item: -item[1][1])]
    output.table(f"Other, by reason ({design.name})", ["Reason", "Cells", "mW"], rows)
    return sum_check(design, power, output)


def print_classes(design, output):
    power, leakage = design.class_table()
    figures = design.figures
    keys = [("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
            ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    rows = []
    for group, key in keys:
        rows.append([group, mw(power[group]), f"{leakage[group]:.4f}", mw(figures[key]), mw(power[group] - figures[key])])
    rows.append(["leakage (all)", f"{sum(leakage.values()):.4f}", f"{sum(leakage.values()):.4f}",
                 f"{figures['leakage_power_mw']:.4f}", f"{sum(leakage.values()) - figures['leakage_power_mw']:.4f}"])
    rows.append(["total", mw(sum(power.values())), f"{sum(leakage.values()):.4f}", mw(figures["power_mw"]),
                 mw(sum(power.values()) - figures["power_mw"])])
    output.table(f"Power by class ({design.name})", ["Class", "mW", "Leakage mW", "Sign-off mW", "Difference"], rows)


def print_clock_trees(design, top, output):
    trunks = design.trunks()
    gates = design.gates()
    rows = []
    for domain in DOMAINS:
        cells, trunk_mw, sinks = trunks[domain]
        domain_gates = [gate for gate in gates if gate["domain"] == domain]
        spare = [name for name in design.spare_only if design.domain[name] == domain]
        rows.append([domain, cells, mw(trunk_mw), sinks, len(domain_gates),
                     mw(sum(gate["gate_mw"] for gate in domain_gates)),
                     sum(gate["buffers"] for gate in domain_gates),
                     mw(sum(gate["buffers_mw"] for gate in domain_gates)),
                     len(spare), mw(sum(design.power(name) for name in spare))])
    output.table(f"Clock trees by domain ({design.name})",
                 ["Domain", "Trunk cells", "Trunk mW", "Ungated sinks", "Gates", "Gates mW",
                  "Gated buffers", "Gated buffers mW", "Spare buffers", "Spare buffers mW"], rows)

    gates.sort(key=lambda gate: -(gate["gate_mw"] + gate["buffers_mw"] + gate["sinks_mw"]))
    rows = [[short(gate["gate"]), gate["domain"], short(gate["parent"]), gate["sinks"], gate["gates"],
             mw(gate["gate_mw"]), gate["buffers"], mw(gate["buffers_mw"]), mw(gate["sinks_mw"]),
             f"{gate['open_pct']:.1f}"] for gate in gates[:top]]
    output.table(f"Clock gates, first {min(top, len(gates))} of {len(gates)} by power ({design.name})",
                 ["Gate", "Domain", "Under", "Sinks", "Gates below", "Gate mW", "Buffers", "Buffers mW",
                  "Sinks mW", "GCLK % of clock"], rows)

    groups = design.spare_groups()
    chains = design.spare_chains()
    rows = []
    for name in sorted(groups, key=lambda group: int(group.split("_")[1])):
        group = groups[name]
        flops = sorted(flop for flop in chains if flop.startswith(name + "_"))
        listed = "; ".join(" < ".join([flop[len(name) + 1:]] + chains[flop]) for flop in flops)
        rows.append([name, group["flops"], mw(group["flops_mw"]), listed,
                     mw(group["buffers_mw"]), mw(group["cells_mw"]),
                     mw(group["flops_mw"] + group["buffers_mw"] + group["cells_mw"])])
    branches = sum(design.power(name) for name in design.spare_only)
    rows.append(["total", sum(group["flops"] for group in groups.values()),
                 mw(sum(group["flops_mw"] for group in groups.values())), f"{len(design.spare_only)} buffers",
                 mw(branches), mw(sum(group["cells_mw"] for group in groups.values())),
                 mw(sum(group["flops_mw"] + group["cells_mw"] for group in groups.values()) + branches)])
    output.table(f"Spare groups and the clock buffers that serve only spare flops ({design.name})",
                 ["Group", "Flops", "Flops mW", "Flop < spare-only buffers", "Branch mW", "Other cells mW", "Total mW"], rows)

    if design.strays:
        rows = [[name, pin, domain] for name, pin, domain in design.strays]
        output.table(f"Clock nets on other pins ({design.name})", ["Cell", "Pin", "Domain"], rows)


def print_registers(design, top, output):
    groups = design.register_groups()
    for gated in (False, True):
        chosen = sorted((group for group in groups if (group["gate"] is not None) == gated), key=lambda group: -group["mw"])
        header = ["Register", "Kind", "Domain", "Flops", "mW", "Edges/s (M)", "Q changes per edge"]
        if gated:
            header.insert(3, "Gate")
        rows = []
        for group in chosen[:top]:
            row = [group["register"], group["kind"], group["domain"], group["flops"], mw(group["mw"]),
                   f"{group['edges'] / group['flops'] / 1e6:.2f}",
                   f"{group['changes'] / group['edges']:.4f}" if group["edges"] else "-"]
            if gated:
                row.insert(3, short(group["gate"]))
            rows.append(row)
        flops = sum(group["flops"] for group in chosen)
        total = sum(group["mw"] for group in chosen)
        label = "behind gates" if gated else "on a free clock"
        output.table(f"Registers {label}, first {min(top, len(chosen))} of {len(chosen)} groups "
                     f"({flops} flops, {total:.3f} mW) ({design.name})", header, rows)


def print_compare(first, second, output):
    def label(design, other):
        if design.name != other.name:
            return design.name
        return f"{design.name} ({os.path.basename(os.path.dirname(os.path.abspath(design.folder)))})"

    names = [label(first, second), label(second, first)]
    output.note(f"Runs: {names[0]} = {first.folder}, {names[1]} = {second.folder}")
    power = [design.unit_table() for design in (first, second)]
    rows = []
    for unit in UNITS:
        a, b = power[0][0][unit], power[1][0][unit]
        rows.append([unit, power[0][1][unit], mw(a), power[1][1][unit], mw(b), f"{b - a:+.3f}"])
    a, b = sum(power[0][0].values()), sum(power[1][0].values())
    rows.append(["total", sum(power[0][1].values()), mw(a), sum(power[1][1].values()), mw(b), f"{b - a:+.3f}"])
    output.table("Power by unit, compared", ["Unit", f"Cells {names[0]}", f"mW {names[0]}",
                                             f"Cells {names[1]}", f"mW {names[1]}", "Change mW"], rows)

    classes = [design.class_table() for design in (first, second)]
    rows = []
    for group in ("clock network", "sequential", "combinational", "macro"):
        a, b = classes[0][0][group], classes[1][0][group]
        rows.append([group, mw(a), mw(b), f"{b - a:+.3f}"])
    a, b = sum(classes[0][1].values()), sum(classes[1][1].values())
    rows.append(["leakage (all)", f"{a:.4f}", f"{b:.4f}", f"{b - a:+.4f}"])
    a, b = first.figures["power_mw"], second.figures["power_mw"]
    rows.append(["total (report.json)", mw(a), mw(b), f"{b - a:+.3f}"])
    output.table("Power by class, compared", ["Class", f"mW {names[0]}", f"mW {names[1]}", "Change mW"], rows)

    rows = []
    for domain in DOMAINS:
        figures = []
        for design in (first, second):
            cells, trunk_mw, _ = design.trunks()[domain]
            gated = [name for name in design.domain if design.domain[name] == domain and design.parent_gate[name] is not None
                     and not is_clock_gate(design.cells[name][0])]
            spare = [name for name in design.spare_only if design.domain[name] == domain]
            figures.append((cells, trunk_mw, len(gated), sum(design.power(name) for name in gated),
                            len(spare), sum(design.power(name) for name in spare),
                            sum(1 for sink in design.sinks.values() if sink[0] == domain)))
        (a, b) = figures
        rows.append([domain, f"{a[0]} / {b[0]}", f"{mw(a[1])} / {mw(b[1])}", f"{b[1] - a[1]:+.3f}",
                     f"{a[2]} / {b[2]}", f"{b[3] - a[3]:+.3f}", f"{a[4]} / {b[4]}", f"{b[5] - a[5]:+.3f}",
                     f"{a[6]} / {b[6]}"])
    output.table("Clock trees, compared (first run / second run)",
                 ["Domain", "Trunk cells", "Trunk mW", "Trunk change", "Gated buffers", "Gated change",
                  "Spare buffers", "Spare change", "Sinks"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, class and clock tree.")
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--top", type=int, default=20, help="rows in the clock gate and register tables")
    parser.add_argument("--csv", help="also write every table to this CSV file")
    parser.add_argument("--compare", metavar="OTHER_DIR", help="print units and classes of this run beside the first")
    arguments = parser.parse_args()
    output = Output(arguments.csv)

    design = Design(arguments.folder)
    if arguments.compare:
        other = Design(arguments.compare)
        print_compare(design, other, output)
        passed = all([sum_check(run, run.unit_table()[0], output) for run in (design, other)])
    else:
        passed = print_units(design, output)
        print_classes(design, output)
        print_clock_trees(design, arguments.top, output)
        print_registers(design, arguments.top, output)
    output.close()
    if not passed:
        fail("units do not add up to report.json power_mw")


if __name__ == "__main__":
    main()
