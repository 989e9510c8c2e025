#!/usr/bin/env python3
"""Setup endpoints of a layout, grouped by start and end unit: the failing
ones counted, and the worst slack of each class down to 1 ns."""
import re
import sys


def read_rules(path):
    rules = []
    classes = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            fields = re.split(r'\s{2,}', text)
            if len(fields) != 3 or not all(fields):
                sys.exit(f"FAIL {path}:{number}: unparsed rule: {line.rstrip()}")
            name, start, end = fields
            rules.append((name, start, end))
            if name not in classes:
                classes.append(name)
    return rules, classes


def group(name):
    name = name.replace('\\', '')
    name = re.sub(r'\$_[A-Z0-9_]+_', '', name)
    name = re.sub(r'\[\d+\]', '', name)
    return name


def matches(pattern, name, clocks):
    if pattern.startswith('clock:'):
        return clocks == pattern[len('clock:'):]
    return re.fullmatch(pattern, name) is not None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: speed_classes.py RULES ENDPOINTS.tsv")
    rules, classes = read_rules(sys.argv[1])
    found = {name: [] for name in classes}
    pairs = {}
    with open(sys.argv[2]) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['slack', 'start', 'end', 'start_clock', 'end_clock']:
            sys.exit(f"FAIL {sys.argv[2]}:1: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 5:
                sys.exit(f"FAIL {sys.argv[2]}:{number}: unparsed line: {line.rstrip()}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"FAIL {sys.argv[2]}:{number}: unparsed slack: {fields[0]}")
            start = group(fields[1])
            end = group(fields[2])
            clocks = f"{fields[3]}>{fields[4]}"
            name = next((rule[0] for rule in rules
                         if matches(rule[1], start, clocks) and matches(rule[2], end, clocks)), None)
            if name is None:
                sys.exit(f"FAIL {sys.argv[2]}:{number}: no class for {start} -> {end}")
            found[name].append(slack)
            if slack < 0.0:
                key = (name, re.sub(r'/[A-Z_0-9]+$', '', start), re.sub(r'/[A-Z_0-9]+$', '', end))
                pairs.setdefault(key, []).append(slack)

    print(f"{'class':30} {'failing':>9} {'worst ns':>9} {'TNS ns':>9}")
    for name in classes:
        slacks = found[name]
        failing = [slack for slack in slacks if slack < 0.0]
        worst = f"{min(slacks):9.3f}" if slacks else f"{'> 1':>9}"
        print(f"{name:30} {len(failing):9d} {worst} {sum(failing):9.3f}")
    failing = [slack for slacks in found.values() for slack in slacks if slack < 0.0]
    print(f"{'all':30} {len(failing):9d} {min(failing, default=0.0):9.3f} {sum(failing):9.3f}")
    print()
    print("Worst failing start and end groups")
    for key, slacks in sorted(pairs.items(), key=lambda item: min(item[1]))[:25]:
        print(f"{min(slacks):7.3f} {len(slacks):5d}  {key[0]}: {key[1]} -> {key[2]}")


if __name__ == '__main__':
    main()
