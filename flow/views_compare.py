"""Liberty model of oshun_cpd against the port timing of its layout, at each corner."""

import bisect
import re
import sys

SHOWN = [
    ("samples", ["s_axis_tvalid", "s_axis_tdata[0]", "s_axis_tdata[23]", "s_axis_tready"]),
    ("residual", ["m_axis_tvalid", "m_axis_tdata[0]", "m_axis_tdata[23]"]),
    ("register", ["s_axil_awaddr[2]", "s_axil_wdata[0]", "s_axil_wvalid", "s_axil_rdata[0]", "s_axil_rvalid", "s_axil_bvalid"]),
]
LOAD = 0.010

# The model's checks hold no clock uncertainty and its clock-to-output times
# no on-chip variation, so the chip adds them as sign-off does: 0.23 ns for
# setup, 0.05 ns for hold and 5% on every delay.
SETUP_UNCERTAINTY = 0.23
HOLD_UNCERTAINTY = 0.05
DERATE = 0.05

# The model is written with the test ports free, and sign-off's functional
# mode holds them, so they are left out.
TEST_PORTS = ("scan_", "test_mode")


def block(text, start):
    """The text between the brace at or after start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-0-9.eE]+", text.replace("\\", ""))]


class Library:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)", self.text):
            body = block(self.text, match.end())
            variables = re.findall(r"variable_\d : (\w+);", body)
            indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]+)"\)', body)]
            self.templates[match.group(1)] = list(zip(variables, indices))
        self.pins = {}
        cell = self.text.index('cell ("oshun_cpd")')
        for match in re.finditer(r'pin\("([^"]+)"\)', self.text[cell:]):
            self.pins[match.group(1)] = block(self.text, cell + match.end())

    def arcs(self, pin):
        """Timing groups of a pin: related pin, type, early flag and tables."""
        body = self.pins[pin]
        found = []
        for match in re.finditer(r"timing\(\)", body):
            group = block(body, match.end())
            related = re.search(r'related_pin : "(\w+)"', group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{\s*values\(([^;]*)\);", group):
                tables[table.group(1)] = (table.group(2), numbers(table.group(3)))
            found.append({
                "related": related.group(1) if related else None,
                "type": re.search(r"timing_type : (\w+);", group).group(1),
                "early": "sdf_cond" in group,
                "tables": tables,
            })
        return found

    def lookup(self, table, point):
        """Table value at the named variables, linear between and beyond the indices."""
        template, values = table
        axes = self.templates.get(template, [])
        if not axes:
            return values[0]
        weights = []
        for variable, index in axes:
            value = point[variable]
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights.append((upper, fraction))
        if len(axes) == 1:
            (upper, fraction), = weights
            return values[upper - 1] + fraction * (values[upper] - values[upper - 1])
        (row, row_fraction), (column, column_fraction) = weights
        width = len(axes[1][1])

        def at(i, j):
            return values[i * width + j]

        low = at(row - 1, column - 1) + column_fraction * (at(row - 1, column) - at(row - 1, column - 1))
        high = at(row, column - 1) + column_fraction * (at(row, column) - at(row, column - 1))
        return low + row_fraction * (high - low)


def read_ports(path):
    clocks = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                clocks[fields[1]] = [float(value) for value in fields[2:6]]
            elif fields[0] == "port" and fields[1] != "name":
                name, direction, edge = fields[1:4]
                values = [float(value.replace("INF", "inf")) for value in fields[4:]]
                keys = ["arrival_max", "arrival_min", "required_max", "required_min",
                        "slack_max", "slack_min", "slew_max", "slew_min"]
                ports.setdefault(name, {"direction": direction})[edge] = dict(zip(keys, values))
    return clocks, ports


def compare(library, clocks, ports, name, margins=True):
    """Model figures and the slacks that they imply, beside the layout's slacks."""
    setup_uncertainty = SETUP_UNCERTAINTY if margins else 0.0
    hold_uncertainty = HOLD_UNCERTAINTY if margins else 0.0
    derate = DERATE if margins else 0.0
    port = ports[name]
    values = {"setup": [], "hold": []}
    implied = {"setup": [], "hold": []}
    for arc in library.arcs(name):
        if arc["related"] not in clocks:
            continue
        period, mean, clock_late, clock_early = clocks[arc["related"]]
        clock_slew = ports[arc["related"]]["rise"]["slew_max"]
        for edge in ("rise", "fall"):
            timing = port[edge]
            if arc["type"] == "setup_rising":
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": timing["slew_max"]}
                value = library.lookup(arc["tables"][edge + "_constraint"], point)
                key, slack = "setup", period + clock_early - setup_uncertainty - value - timing["arrival_max"]
            elif arc["type"] == "hold_rising":
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": timing["slew_min"]}
                value = library.lookup(arc["tables"][edge + "_constraint"], point)
                key, slack = "hold", timing["arrival_min"] - clock_late - hold_uncertainty - value
            elif arc["type"] == "rising_edge":
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": LOAD}
                value = library.lookup(arc["tables"]["cell_" + edge], point)
                if arc["early"]:
                    key, slack = "hold", clock_early + (1 - derate) * value - timing["required_min"]
                else:
                    key, slack = "setup", timing["required_max"] - clock_late - (1 + derate) * value
            else:
                continue
            values[key].append(value)
            implied[key].append(slack)
    output = port["direction"] == "output"
    return {
        "setup": max(values["setup"]),
        "hold": min(values["hold"]) if output else max(values["hold"]),
        "implied_setup": min(implied["setup"]),
        "implied_hold": min(implied["hold"]),
        "layout_setup": min(port[edge]["slack_max"] for edge in ("rise", "fall")),
        "layout_hold": min(port[edge]["slack_min"] for edge in ("rise", "fall")),
    }


def main(compare_dir, views_dir, design):
    largest = {True: (0.0, ""), False: (0.0, "")}
    rows = []
    arrivals = []
    for corner in ("slow", "fast"):
        library = Library(f"{views_dir}/{design}_{corner}.lib")
        clocks, ports = read_ports(f"{compare_dir}/ports_{corner}.tsv")
        arrivals.append((corner, clocks))
        for name in sorted(ports):
            if name in clocks or name.startswith(TEST_PORTS) or not library.arcs(name):
                continue
            for margins in (True, False):
                result = compare(library, clocks, ports, name, margins)
                for key in ("setup", "hold"):
                    difference = result["implied_" + key] - result["layout_" + key]
                    if abs(difference) > abs(largest[margins][0]):
                        largest[margins] = (difference, f"{name} {key}, {corner} corner")
        for interface, names in SHOWN:
            for name in names:
                result = compare(library, clocks, ports, name)
                kind = "in" if ports[name]["direction"] == "input" else "out"
                rows.append([corner, interface, name, kind,
                             f"{result['setup']:.3f}", f"{result['hold']:.3f}",
                             f"{result['layout_setup']:.3f}", f"{result['implied_setup']:.3f}",
                             f"{result['implied_setup'] - result['layout_setup']:+.3f}",
                             f"{result['layout_hold']:.3f}", f"{result['implied_hold']:.3f}",
                             f"{result['implied_hold'] - result['layout_hold']:+.3f}"])
    return rows, largest, arrivals


HEADER = ["Corner", "Port", "Pin", "Dir", "Setup or late out", "Hold or early out",
          "Layout setup", "Model setup", "Diff", "Layout hold", "Model hold", "Diff"]

INTRODUCTION = """\
The Liberty models were written from the final database with the platform's
extraction rules, one corner a session (make views). The layout's slacks come
from the same database and parasitics with the sign-off constraints in the
functional mode, one corner a session (make views-compare).

For an input, the model columns give its setup and hold time at the pin, for
an output its late and early clock-to-output time, in ns, at the slews and
the 10 fF load of the layout's run. The model slacks put the layout's port
arrivals and required times against these figures. The model's setup and
hold times hold the on-chip variation but no clock uncertainty, and its
clock-to-output times hold neither. The model slacks add them as a chip's
timing would: 0.23 ns for setup, 0.05 ns for hold and 5% on the
clock-to-output time. The test ports are left out, because the model times
them with scan_en and test_mode free.
"""


if __name__ == "__main__":
    compare_dir, views_dir, design, output = sys.argv[1:5]
    rows, largest, arrivals = main(compare_dir, views_dir, design)
    table = [HEADER] + rows
    widths = [max(len(row[index]) for row in table) for index in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)
    with open(output, "w") as handle:
        handle.write("Liberty model against the layout's port timing\n")
        handle.write("===============================================\n\n")
        handle.write(INTRODUCTION + "\n")
        for corner, clocks in arrivals:
            handle.write(f"Mean register arrival at the {corner} corner: "
                         + ", ".join(f"{clock} {clocks[clock][1]:.3f} ns" for clock in clocks) + ".\n")
        handle.write("\n" + rule + "\n")
        for index, row in enumerate(table):
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
            if index == 0:
                handle.write(rule + "\n")
        handle.write(rule + "\n\n")
        difference, where = largest[True]
        handle.write(f"The largest difference over every timed port is {difference:+.3f} ns ({where}).\n")
        difference, where = largest[False]
        handle.write(f"Without the uncertainty and the variation it is {difference:+.3f} ns ({where}).\n")
