#!/usr/bin/env python3
"""Writes the positions of the spare clusters and the revision tie cells of a routed DEF as CSV."""
import argparse
import csv
import re
import sys

from layout_db import LayoutError, plain_name, read_def

CLUSTER = re.compile(r"^(gen_spare_(core|loop|lnk|cfg)\[(\d+)\])\.u_spare\.")
REVISION = re.compile(r"^u_cfg\.u_revision\.gen_bit\[(\d+)\]\.(u_tie_hi|u_tie_lo)$")
CLOCK = {"core": "clk_core", "loop": "clk_core", "lnk": "clk_lnk", "cfg": "clk_cfg"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the routed netlist, for the revision bits' wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        design = read_def(args.def_file, want_nets=False, want_special=False)
        netlist = open(args.netlist).read()
    except (LayoutError, OSError) as error:
        sys.exit(f"spare_positions: {error}")

    clusters = {}
    ties = {}
    for component in design.components.values() if isinstance(design.components, dict) else design.components:
        name = plain_name(component.name)
        match = CLUSTER.match(name)
        if match:
            entry = clusters.setdefault(match.group(1), {"kind": match.group(2), "index": int(match.group(3)),
                                                          "cells": 0, "masters": set(), "points": []})
            entry["cells"] += 1
            entry["masters"].add(component.master)
            entry["points"].append((component.x, component.y))
            continue
        match = REVISION.match(name)
        if match:
            ties[(int(match.group(1)), match.group(2))] = (component.master, component.x, component.y)
    if not clusters or len(ties) != 16:
        sys.exit(f"spare_positions: {len(clusters)} spare clusters and {len(ties)} of 16 revision cells in {args.def_file}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["item", "kind", "clock", "vt", "cells", "x_um", "y_um", "note"])
        for name, entry in sorted(clusters.items(), key=lambda item: (item[1]["kind"], item[1]["index"])):
            xs = [point[0] for point in entry["points"]]
            ys = [point[1] for point in entry["points"]]
            vt = "SLVT" if all(master.endswith("_SL") for master in entry["masters"]) else "RVT"
            writer.writerow([name, entry["kind"], CLOCK[entry["kind"]], vt, entry["cells"],
                             f"{min(xs):.2f}", f"{min(ys):.2f}", "lower left of the cluster's cells"])
        for (bit, cell), (master, x, y) in sorted(ties.items()):
            instance = f"u_cfg.u_revision.gen_bit[{bit}].{cell}"
            pin = "H" if cell == "u_tie_hi" else "L"
            # the cell that drives the wrapper's revision net sets the bit, and the other one's output is open
            used = re.search(re.escape(f"\\{instance} ") + r"\s*\(\." + pin + r"\(\\u_cfg\.u_revision\.revision\[", netlist)
            used = used is not None
            writer.writerow([instance, "revision", "", master.split("_")[-1], 1, f"{x:.2f}", f"{y:.2f}",
                             f"revision bit {bit}, {'wired' if used else 'open'}"])
    print(f"spare_positions: {len(clusters)} clusters and 16 revision cells written to {args.out}")


if __name__ == "__main__":
    main()
