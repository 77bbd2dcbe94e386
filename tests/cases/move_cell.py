#!/usr/bin/env python3
"""Copies a DEF with one standard cell moved one placement site to the right, and prints its name."""
import re
import sys

SITE = 54
CELL = re.compile(r"^(\s*-\s+(\S+)\s+(\w+_ASAP7_75t_\w+)\s.*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: move_cell.py IN.def OUT.def [INSTANCE]")
    source, target = sys.argv[1:3]
    wanted = sys.argv[3] if len(sys.argv) == 4 else None
    moved = None
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "END"):
                section = words[0]
            if moved is None and section == "COMPONENTS":
                match = CELL.match(line)
                if match and not PHYSICAL.match(match.group(3)) and wanted in (None, match.group(2)):
                    moved = match.group(2)
                    line = f"{match.group(1)}{int(match.group(4)) + SITE}{match.group(5)}\n"
            writer.write(line)
    if moved is None:
        sys.exit(f"move_cell.py: no standard cell{' ' + wanted if wanted else ''} to move in {source}")
    print(moved)


if __name__ == "__main__":
    main()
