"""Compare a layout's hand-off views with those of the layout it was changed
from: the abstract pin by pin, and the arcs of the Liberty model's clock pins.

usage: views_against.py BEFORE_DIR AFTER_DIR DESIGN TOLERANCE_NS [AFTER_SLOW_LIB]

The abstract passes when it holds the same lines, with its pins in any order.
Each clock pin's group must hold the same lines, and each number in it may
differ by TOLERANCE_NS at most. A fifth argument replaces the slow model of
AFTER_DIR, for the comparison's own failing case.
"""
import re
import sys


def lef_blocks(path):
    """The abstract as a header, its pins keyed by name, and the rest."""
    text = open(path).read()
    pins = {}
    block = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)
    for match in block.finditer(text):
        pins[match.group(1)] = match.group(0)
    rest = block.sub("", text)
    return pins, rest


def clock_pins(path):
    text = open(path).read()
    groups = {}
    for match in re.finditer(r'\n\s*pin\("?(\w+)"?\) \{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = text[match.start():index + 1]
        if re.search(r"\n\s*clock : true;", group):
            groups[match.group(1)] = group
    if not groups:
        sys.exit(f"{path}: no clock pin")
    return groups


number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def main():
    before, after, design, tolerance = sys.argv[1:5]
    tolerance = float(tolerance)
    failed = False

    before_pins, before_rest = lef_blocks(f"{before}/{design}.lef")
    after_pins, after_rest = lef_blocks(f"{after}/{design}.lef")
    differing = sorted(name for name in set(before_pins) | set(after_pins)
                       if before_pins.get(name) != after_pins.get(name))
    if differing or before_rest != after_rest:
        failed = True
        print(f"abstract: {len(differing)} pins differ ({', '.join(differing[:5])}), "
              f"obstructions and header {'equal' if before_rest == after_rest else 'differ'}")
    else:
        print(f"abstract: equal, {len(after_pins)} pins (order aside)")

    for corner in ("slow", "fast"):
        after_lib = f"{after}/{design}_{corner}.lib"
        if corner == "slow" and len(sys.argv) > 5:
            after_lib = sys.argv[5]
        before_groups = clock_pins(f"{before}/{design}_{corner}.lib")
        after_groups = clock_pins(after_lib)
        if set(before_groups) != set(after_groups):
            failed = True
            print(f"clock arcs {corner}: clock pins {sorted(before_groups)} against {sorted(after_groups)}")
            continue
        largest = 0.0
        for name in sorted(before_groups):
            before_lines = before_groups[name].split("\n")
            after_lines = after_groups[name].split("\n")
            if [number.sub("#", line) for line in before_lines] != [number.sub("#", line) for line in after_lines]:
                failed = True
                print(f"clock arcs {corner}: pin {name} has other groups or attributes")
                continue
            for old, new in zip(before_lines, after_lines):
                for a, b in zip(number.findall(old), number.findall(new)):
                    largest = max(largest, abs(float(a) - float(b)))
        # The models print five decimals, so a difference of exactly the
        # tolerance reads a little over it in floating point.
        within = largest <= tolerance * (1 + 1e-6)
        verdict = "within" if within else "over"
        if not within:
            failed = True
        print(f"clock arcs {corner}: {', '.join(sorted(before_groups))}, largest difference "
              f"{largest * 1000:.3f} ps, {verdict} {tolerance * 1000:.1f} ps")

    sys.exit(1 if failed else 0)


main()
