#!/usr/bin/env python3
"""Copies a block's abstract with the obstructions of one layer taken out."""
import sys

source, target, layer = sys.argv[1], sys.argv[2], sys.argv[3]
inside = False
dropping = False
dropped = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
            dropping = False
        elif inside and words[:1] == ["LAYER"]:
            dropping = words[1] == layer
        if dropping:
            dropped += 1
            continue
        writer.write(line)
if not dropped:
    sys.exit(f"drop_obstruction: {source} has no obstruction on {layer}")
print(f"drop_obstruction: {dropped} lines of {layer} obstructions taken out of {target}")
