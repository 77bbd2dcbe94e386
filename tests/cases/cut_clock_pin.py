#!/usr/bin/env python3
"""Copies a netlist with the clock pin of one register left unconnected."""
import re
import sys

source, target, instance = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(\\" + re.escape(instance) + r"\s+\(\s*(?:[^;]*?))\.CLK\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.CLK()", text, count=1)
if count != 1:
    sys.exit(f"cut_clock_pin: no clock pin of {instance} in {source}")
with open(target, "w") as out:
    out.write(text)
print(f"cut_clock_pin: {instance}/CLK unconnected in {target}")
