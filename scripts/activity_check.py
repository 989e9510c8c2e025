#!/usr/bin/env python3
"""Clock gate activity on the bench's workload, against each gate's load condition
and, for the gated read-data registers, against the reads at the SRAM macro pins."""

import argparse
import re
import sys

CYCLES_LINE = re.compile(r"^ACTIVITY cycles (\d+)$")
GATE_LINE = re.compile(r"^ACTIVITY gate (\S+) edges (\d+) loads (\d+) idle (\d+)$")
READ_LINE = re.compile(r"^ACTIVITY read (\S+) edges (\d+) reads (\d+) extra (\d+) from (\d+) missed (\d+) from (\d+)$")
TERM = re.compile(r"^([A-Za-z_][\w.\[\]]*)=(\d+|\d*'[bdh][0-9a-fA-F_]+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def table_rows(path):
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield number, words


def read_gates(path):
    gates = []
    for number, words in table_rows(path):
        if len(words) != 2:
            fail(f"{path}:{number}: expected a gate and its load signal")
        gates.append((words[0], words[1]))
    if not gates:
        fail(f"{path}: no gates")
    return gates


def read_macro_reads(path):
    """Rows grouped by gate, in table order: {gate: [(macro, distance, terms)]}."""
    gates = {}
    for number, words in table_rows(path):
        if len(words) < 3 or not words[2].isdigit() or int(words[2]) < 1:
            fail(f"{path}:{number}: expected a gate, its macro, a distance of at least one edge and terms")
        terms = []
        for word in words[3:]:
            match = TERM.match(word)
            if not match:
                fail(f"{path}:{number}: term {word} is not NAME=VALUE")
            terms.append((match.group(1), match.group(2)))
        gates.setdefault(words[0], []).append((words[1], int(words[2]), terms))
    if not gates:
        fail(f"{path}: no gates")
    return gates


def distances(rows):
    return "/".join(str(distance) for distance in sorted({distance for macro, distance, terms in rows}))


# A read is what the kit's behavioural model takes as one: MEN and REN high at
# the clock edge, on the port that A_BIST_EN selects. A write-through counts.
def read_expression(scope, macro, terms):
    pins = f"{scope}.{macro}"
    parts = [f"({pins}.A_BIST_EN ? ({pins}.A_BIST_MEN && {pins}.A_BIST_REN) : ({pins}.A_MEN && {pins}.A_REN))"]
    for name, value in terms:
        path = f"{pins}.{name}" if name.startswith("A_") else f"{scope}.{name}"
        parts.append(f"({path} == {value})")
    return " && ".join(parts)


def activity_probe(scope, gates):
    lines = []
    for index, (gate, load) in enumerate(gates):
        lines += [
            "",
            f"  // {gate}",
            f"  longint unsigned edges_{index} = 0;",
            f"  longint unsigned loads_{index} = 0;",
            f"  longint unsigned idle_{index} = 0;",
            "",
            f"  always @(posedge {scope}.{gate}.gated_clk) begin",
            f"    edges_{index}++;",
            f"    if (!{scope}.{load}) idle_{index}++;",
            "  end",
            "",
            f"  always @(posedge {scope}.{gate}.clk) begin",
            f"    if ({scope}.{load}) loads_{index}++;",
            "  end",
        ]
    return lines


# Reads are shifted in on the gate's input clock, and each gated edge is
# judged at the falling edge after it, when both sides of that edge are
# settled, so that no two blocks of one time step race. A core reset clears
# the reads in flight, since it clears the registers that carry them.
def read_probe(scope, reset, macro_reads):
    lines = []
    for index, (gate, rows) in enumerate(macro_reads.items()):
        clock = f"{scope}.{gate}.clk"
        lines += [
            "",
            f"  // {gate} against its macro reads",
            f"  bit read_opened_{index} = 1'b0;",
            f"  longint unsigned read_edges_{index} = 0;",
            f"  longint unsigned read_count_{index} = 0;",
            f"  longint unsigned read_extra_{index} = 0;",
            f"  longint unsigned read_extra_from_{index} = 0;",
            f"  longint unsigned read_missed_{index} = 0;",
            f"  longint unsigned read_missed_from_{index} = 0;",
        ]
        for row, (macro, distance, terms) in enumerate(rows):
            lines.append(f"  logic [{distance}:0] read_history_{index}_{row} = '0;")
        lines += ["", f"  always @(posedge {clock}) begin"]
        for row, (macro, distance, terms) in enumerate(rows):
            history = f"read_history_{index}_{row}"
            lines += [
                f"    if (!{scope}.{reset}) {history} <= '0;",
                f"    else {history} <= {{{history}[{distance - 1}:0], {read_expression(scope, macro, terms)}}};",
            ]
        lines += [
            "  end",
            "",
            f"  always @(posedge {scope}.{gate}.gated_clk) begin",
            f"    read_edges_{index}++;",
            f"    read_opened_{index} = 1'b1;",
            "  end",
            "",
            f"  always @(negedge {clock}) begin",
            "    longint unsigned due;",
            "    due = " + " + ".join(f"longint'(read_history_{index}_{row}[{distance}])"
                                    for row, (macro, distance, terms) in enumerate(rows)) + ";",
            f"    read_count_{index} += due;",
            f"    if (read_opened_{index} && due == 0) begin",
            f"      if (read_extra_{index} == 0) read_extra_from_{index} = cycles;",
            f"      read_extra_{index}++;",
            "    end",
            f"    if (due > longint'(read_opened_{index})) begin",
            f"      if (read_missed_{index} == 0) read_missed_from_{index} = cycles;",
            f"      read_missed_{index} += due - longint'(read_opened_{index});",
            "    end",
            f"    read_opened_{index} = 1'b0;",
            "  end",
        ]
    return lines


def write_probe(arguments):
    gates = read_gates(arguments.gates)
    macro_reads = read_macro_reads(arguments.reads) if arguments.reads else {}
    scope = f"{arguments.bench}.{arguments.dut}"
    tables = arguments.gates + (f" and {arguments.reads}" if arguments.reads else "")
    lines = [
        f"// Generated by scripts/activity_check.py from {tables}",
        "module oshun_activity_probe;",
        "",
        "  longint unsigned cycles = 0;",
        "",
        f"  always @(posedge {scope}.clk) cycles++;",
    ]
    lines += activity_probe(scope, gates)
    lines += read_probe(scope, arguments.reset, macro_reads)
    lines += ["", "  final begin", '    $display("ACTIVITY cycles %0d", cycles);']
    for index, (gate, load) in enumerate(gates):
        lines.append(f'    $display("ACTIVITY gate {gate} edges %0d loads %0d idle %0d", '
                     f"edges_{index}, loads_{index}, idle_{index});")
    for index, gate in enumerate(macro_reads):
        lines.append(f'    $display("ACTIVITY read {gate} edges %0d reads %0d extra %0d from %0d missed %0d from %0d", '
                     f"read_edges_{index}, read_count_{index}, read_extra_{index}, read_extra_from_{index}, "
                     f"read_missed_{index}, read_missed_from_{index});")
    lines += ["  end", "", "endmodule", "", f"bind {arguments.bench} oshun_activity_probe u_activity_probe ();"]
    with open(arguments.probe, "w") as probe:
        probe.write("\n".join(lines) + "\n")


def read_report(path):
    cycles = None
    counts = {}
    reads = {}
    bench_passed = False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                bench_passed = True
            if not line.startswith("ACTIVITY "):
                continue
            for pattern in (CYCLES_LINE, GATE_LINE, READ_LINE):
                match = pattern.match(line)
                if match:
                    break
            else:
                fail(f"unparsed probe line in {path}: {line}")
            if pattern is CYCLES_LINE:
                cycles = int(match.group(1))
            elif pattern is GATE_LINE:
                counts[match.group(1)] = tuple(int(group) for group in match.groups()[1:])
            else:
                reads[match.group(1)] = tuple(int(group) for group in match.groups()[1:])
    return bench_passed, cycles, counts, reads


def check_report(arguments):
    gates = read_gates(arguments.gates)
    macro_reads = read_macro_reads(arguments.reads) if arguments.reads else {}
    bench_passed, cycles, counts, reads = read_report(arguments.log)
    if cycles is None and not counts and not reads:
        fail(f"the probe's report is missing from {arguments.log}")
    failures = []
    if not bench_passed:
        failures.append(f"FAIL the bench printed no BENCH PASS in {arguments.log}")
    if not cycles:
        failures.append(f"FAIL the probe reported no clk cycles in {arguments.log}")
    missing = [gate for gate, load in gates if gate not in counts]
    missing += [gate for gate in macro_reads if gate not in reads]
    for gate in missing:
        failures.append(f"FAIL {gate}: no probe report in {arguments.log}")
    if missing or not cycles:
        print("\n".join(failures))
        sys.exit(1)

    width = max(len(gate) for gate, load in gates)
    print(f"{'gate':<{width}}  {'edges':>7}  {'loads':>7}  {'edges without load':>18}  {'open':>7}")
    for gate, load in gates:
        edges, loads, idle = counts[gate]
        print(f"{gate:<{width}}  {edges:>7}  {loads:>7}  {idle:>18}  {100.0 * edges / cycles:>6.2f}%")
        if idle:
            failures.append(f"FAIL {gate}: {idle} of its {edges} edges came on cycles without a load ({load} low)")

    if macro_reads:
        width = max(len(gate) for gate in macro_reads)
        print()
        print(f"{'gate':<{width}}  {'distance':>8}  {'edges':>7}  {'reads':>7}  {'edges without read':>18}  {'first':>7}"
              f"  {'reads without edge':>18}  {'first':>7}")
    for gate, rows in macro_reads.items():
        edges, count, extra, extra_from, missed, missed_from = reads[gate]
        distance = distances(rows)
        span = f"{distance} edge" if distance == "1" else f"{distance} edges"
        print(f"{gate:<{width}}  {distance:>8}  {edges:>7}  {count:>7}  {extra:>18}  {extra_from if extra else '':>7}"
              f"  {missed:>18}  {missed_from if missed else '':>7}")
        if extra:
            failures.append(f"FAIL {gate}: {extra} of its {edges} edges came with no macro read {span} "
                            f"before, first at cycle {extra_from}")
        if missed:
            failures.append(f"FAIL {gate}: {missed} of its {count} macro reads got no edge {span} "
                            f"later, first due at cycle {missed_from}")

    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print(f"ACTIVITY PASS: {len(gates)} gates over {cycles} clk cycles, no edge without a load")
    if macro_reads:
        print(f"READ PASS: {len(macro_reads)} gates, each edge one macro read at its distance and each read one edge")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the probe module for the bench")
    probe.add_argument("gates", help="table of gates and load signals")
    probe.add_argument("probe", help="SystemVerilog file to write")
    probe.add_argument("--reads", help="table of read-data gates and the macro reads that feed them")
    probe.add_argument("--bench", default="oshun_tb", help="bench module")
    probe.add_argument("--dut", default="dut", help="oshun_cpd instance in the bench")
    probe.add_argument("--reset", default="core_rst_n", help="core reset in the oshun_cpd instance, low active")
    probe.set_defaults(run=write_probe)
    report = commands.add_parser("report", help="check the probe's report in a bench log")
    report.add_argument("gates", help="table of gates and load signals")
    report.add_argument("log", help="log of the workload run")
    report.add_argument("--reads", help="table of read-data gates and the macro reads that feed them")
    report.set_defaults(run=check_report)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
