"""Print the groups of a Liberty model's clock pins, for comparing two models.

usage: liberty_clock_pins.py LIBERTY
"""
import re
import sys

text = open(sys.argv[1]).read()
found = 0
for match in re.finditer(r'\n(\s*)pin\("?(\w+)"?\) \{', text):
    start = match.start() + 1
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
    group = text[start:index + 1]
    if re.search(r"\n\s*clock : true;", group):
        print(group)
        found += 1
if found == 0:
    sys.exit(f"{sys.argv[1]}: no clock pin")
