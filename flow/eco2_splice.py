"""Splice the routed wiring of the ECO's changed nets into the edited DEF.

usage: eco2_splice.py EDIT_DEF SCRATCH_DEF CHANGED_NETS OUT_DEF
"""
import sys


def net_entries(lines):
    """Map each net name of the NETS section to its (first, last) line index."""
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    edit_path, scratch_path, changed_path, out_path = sys.argv[1:5]
    edit = open(edit_path).read().split("\n")
    scratch = open(scratch_path).read().split("\n")
    changed = open(changed_path).read().split()
    edit_entries = net_entries(edit)
    scratch_entries = net_entries(scratch)

    replacements = {}
    for name in changed:
        if name not in edit_entries:
            sys.exit(f"splice: {name} is not a net of {edit_path}")
        if name not in scratch_entries:
            sys.exit(f"splice: {name} was not routed in {scratch_path}")
        first, last = scratch_entries[name]
        body = scratch[first:last + 1]
        pins = " ".join(body).split(" + ")[0].count("(")
        if pins > 1 and not any("ROUTED" in line for line in body):
            sys.exit(f"splice: {name} has {pins} pins and no wiring in {scratch_path}")
        replacements[edit_entries[name][0]] = (edit_entries[name][1], body)

    # No other net may have regular wiring in the scratch copy, where every
    # held net is special.
    extra = sorted(name for name, (first, last) in scratch_entries.items()
                   if name not in changed and any("ROUTED" in line for line in scratch[first:last + 1]))
    if extra:
        sys.exit(f"splice: {len(extra)} nets besides the changed ones were routed, first {extra[0]}")

    out = []
    index = 0
    while index < len(edit):
        if index in replacements:
            last, body = replacements[index]
            out.extend(body)
            index = last + 1
        else:
            out.append(edit[index])
            index += 1
    open(out_path, "w").write("\n".join(out))
    print(f"splice: {len(replacements)} nets spliced into {out_path}")


main()
