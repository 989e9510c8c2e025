#!/usr/bin/env python3
"""Compare two abstracts of one macro pin by pin and list each difference.

usage: abstract_diff.py BEFORE.lef AFTER.lef

The check fails when the macro's name, class, size or origin differ, or when
a pin is missing, added or drawn differently (supply pins compared with their
shapes in any order). A pin's antenna figures and the obstructions are listed,
not failed, since a new layout of the same outline moves its wires and with
them the metal joined to each pin.
"""
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO block")
    body = macro.group(2)
    pins = {}
    antennas = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines()]
        pins[match.group(1)] = sorted(line for line in lines if not line.startswith("ANTENNA"))
        antennas[match.group(1)] = [line for line in lines if line.startswith("ANTENNA")]
    header = [line.strip() for line in body.split("  PIN ", 1)[0].splitlines() if line.strip()]
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    shapes = sorted(line.strip() for line in obstruction.group(1).splitlines()) if obstruction else []
    return macro.group(1), header, pins, antennas, shapes


def main():
    before_name, before_header, before_pins, before_antennas, before_shapes = read(sys.argv[1])
    after_name, after_header, after_pins, after_antennas, after_shapes = read(sys.argv[2])
    failed = False

    if before_name != after_name or before_header != after_header:
        failed = True
        print(f"FAIL macro: {before_name} {before_header} against {after_name} {after_header}")
    else:
        print(f"macro: {after_name}, {' '.join(after_header)}")

    for name in sorted(set(before_pins) | set(after_pins)):
        if name not in after_pins:
            failed = True
            print(f"FAIL pin {name}: missing")
        elif name not in before_pins:
            failed = True
            print(f"FAIL pin {name}: added")
        elif before_pins[name] != after_pins[name]:
            failed = True
            removed = sorted(set(before_pins[name]) - set(after_pins[name]))
            added = sorted(set(after_pins[name]) - set(before_pins[name]))
            print(f"FAIL pin {name}: {removed[:3]} became {added[:3]}")
    equal = sum(1 for name in after_pins if before_pins.get(name) == after_pins[name])
    print(f"pins: {equal} of {len(after_pins)} drawn alike")

    # Antenna figures, one line for each pin whose figures changed
    changed = 0
    for name in sorted(set(before_antennas) & set(after_antennas)):
        if before_antennas[name] != after_antennas[name]:
            changed += 1
            print(f"antenna {name}: {'; '.join(before_antennas[name])} became {'; '.join(after_antennas[name])}")
    print(f"antenna figures: {changed} of {len(after_antennas)} pins changed")

    removed = len(set(before_shapes) - set(after_shapes))
    added = len(set(after_shapes) - set(before_shapes))
    layers = sorted({line.split()[1] for line in before_shapes + after_shapes if line.startswith("LAYER")})
    print(f"obstructions: {len(before_shapes)} lines against {len(after_shapes)}, "
          f"{removed} only in the first, {added} only in the second (layers {', '.join(layers)})")
    sys.exit(1 if failed else 0)


main()
