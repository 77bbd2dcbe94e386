#!/usr/bin/env python3
"""Copies the clk_core arrivals of the hand-off with the first SRAM's clock pins moved late by a given time."""
import sys

source, target, shift = sys.argv[1], sys.argv[2], float(sys.argv[3])
moved = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        fields = line.rstrip("\n").split(",")
        if len(fields) == 3 and fields[1].startswith("fakeregfile_"):
            instance = fields[0].rsplit("/", 1)[0]
            moved = moved or instance
            if instance == moved:
                fields[2] = f"{float(fields[2]) + shift:.2f}"
        out.write(",".join(fields) + "\n")
if moved is None:
    sys.exit("late_sram: no SRAM clock pin in the arrivals")
print(f"late_sram: {moved} clocked {shift:g} ps late")
