#!/usr/bin/env python3
"""Copies a routed DEF with the wiring of its first multi-pin signal net taken out."""
import sys

source, target = sys.argv[1], sys.argv[2]
in_nets = False
done = False
dropping = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped.startswith("END NETS"):
            in_nets = False
        if in_nets and not done:
            if stripped.startswith("- ") and stripped.count("(") >= 2:
                dropping = True
            if dropping and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
                if stripped.endswith(";"):
                    writer.write(" ;\n")
                    dropping = False
                    done = True
                continue
            if dropping and stripped.endswith(";"):
                dropping = False
                done = True
        writer.write(line)
if not done:
    sys.exit("no routed multi-pin net found")
