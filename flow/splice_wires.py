#!/usr/bin/env python3
"""Splice the wiring of a metal-only change's touched nets, routed in a scratch session, into its edited DEF.

The start, the edited and the scratch DEF must hold the same components, and every net that the change
does not touch must be the start's, wire for wire; anything else stops the splice.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL splice_wires: {message}")
    sys.exit(1)


def sections(path):
    """The DEF's lines, its COMPONENTS and SPECIALNETS text, and its NETS entries by name."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"(END )?(COMPONENTS|SPECIALNETS|NETS)\b", line)
        if match:
            found.setdefault(match.group(2), [None, None])[1 if match.group(1) else 0] = index
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found or None in found[name]:
            fail(f"{path} has no whole {name} section")
    components = "\n".join(lines[found["COMPONENTS"][0] + 1:found["COMPONENTS"][1]])
    special = "\n".join(lines[found["SPECIALNETS"][0] + 1:found["SPECIALNETS"][1]])
    start, end = found["NETS"]
    nets = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if name is None:
            if not match:
                fail(f"{path}: unparsed line in NETS: {line[:80]}")
            name = match.group(1)
            nets[name] = []
        nets[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        fail(f"{path}: net {name} has no end")
    return lines, found, components, special, nets


def connections(entry):
    return re.sub(r"\s+\+ ROUTED.*", "", "\n".join(entry), flags=re.S).rstrip(" ;\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the layout the change starts from")
    parser.add_argument("--edited", required=True, help="DEF after the rewiring, touched nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session, touched nets routed")
    parser.add_argument("--changes", required=True, help="report of the rewiring, with 'touched NET' lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = set()
    removed = set()
    for line in open(args.changes):
        words = line.split()
        if words[:1] == ["touched"]:
            touched.add(words[1])
        elif words[:2] == ["removed", "net"]:
            removed.add(words[2])
    if not touched:
        fail(f"{args.changes} names no touched net")

    _, _, start_components, start_special, start_nets = sections(args.start)
    lines, found, edited_components, edited_special, edited_nets = sections(args.edited)
    _, _, scratch_components, _, scratch_nets = sections(args.scratch)

    if edited_components != start_components or scratch_components != start_components:
        fail("the components differ from the start's: a cell was added, removed, moved or resized")
    if edited_special != start_special:
        fail("the special wiring differs from the start's")

    # every net but the touched ones is the start's, wire for wire
    changed = sorted(name for name in start_nets
                     if name not in touched and name not in removed and edited_nets.get(name) != start_nets[name])
    if changed:
        fail(f"{len(changed)} untouched nets differ from the start's: {' '.join(changed[:5])}")
    gone = sorted(set(start_nets) - set(edited_nets) - removed)
    if gone:
        fail(f"nets lost without a removal: {' '.join(gone[:5])}")
    added = sorted(set(edited_nets) - set(start_nets) - touched)
    if added:
        fail(f"nets added without being touched: {' '.join(added[:5])}")

    spliced = dict(edited_nets)
    for name in sorted(touched):
        if name not in edited_nets or name not in scratch_nets:
            fail(f"touched net {name} is missing from the edited or the scratch DEF")
        if connections(scratch_nets[name]) != connections(edited_nets[name]):
            fail(f"touched net {name} connects other pins in the scratch DEF")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections(edited_nets[name]))
        if len(pins) > 1 and not any("+ ROUTED" in line for line in scratch_nets[name]):
            fail(f"touched net {name} was not routed in the scratch session")
        spliced[name] = scratch_nets[name]

    start, end = found["NETS"]
    body = [line for entry in spliced.values() for line in entry]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"splice_wires: {len(touched)} touched nets spliced, {len(removed)} removed, "
          f"{len(start_nets) - len(removed) - len(touched & set(start_nets))} others as in the start")


if __name__ == "__main__":
    main()
