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


def read_edits(path):
    """Rows of an edit list: instance, pin and the net that the change puts on the pin (empty for none)."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["instance", "pin", "net"]:
        raise OSError(f"{path} does not begin with the header instance,pin,net")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or not row[0] or not row[1]:
            raise OSError(f"{path}:{number}: cannot read '{','.join(row)}'")
    return [tuple(row) for row in rows[1:]]


def connections(netlist, instance):
    """{pin: net} of one instance of a flat netlist, or None when the netlist has no such instance."""
    match = re.search(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s+\((.*?)\);", netlist, re.M | re.S)
    if not match:
        return None
    return {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the routed netlist, for the revision bits' wiring")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edits", help="edit list of the metal-only change that the layout carries (instance,pin,net)")
    args = parser.parse_args()
    try:
        design = read_def(args.def_file, want_nets=False, want_special=False)
        netlist = open(args.netlist).read()
        edits = read_edits(args.edits) if args.edits else []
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

    # every pin of the edit list is wired in the netlist as listed, and its spare cells mark their cluster
    faults = []
    used = {}
    for instance, pin, net in edits:
        wired = connections(netlist, instance)
        if wired is None:
            faults.append(f"{instance} is not in the netlist")
        elif wired.get(pin, "") != net:
            faults.append(f"{instance}/{pin} is on '{wired.get(pin, '')}', not on '{net}'")
        match = CLUSTER.match(instance)
        if match:
            if match.group(1) not in clusters:
                faults.append(f"{instance} is in no spare cluster of {args.def_file}")
            used.setdefault(match.group(1), set()).add(instance.rsplit(".", 1)[1])
    if faults:
        sys.exit(f"spare_positions: {len(faults)} of {len(edits)} edits do not match {args.netlist}, first {faults[0]}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["item", "kind", "clock", "vt", "cells", "x_um", "y_um", "used_cells", "note"])
        for name, entry in sorted(clusters.items(), key=lambda item: (item[1]["kind"], item[1]["index"])):
            xs = [point[0] for point in entry["points"]]
            ys = [point[1] for point in entry["points"]]
            vt = "SLVT" if all(master.endswith("_SL") for master in entry["masters"]) else "RVT"
            writer.writerow([name, entry["kind"], CLOCK[entry["kind"]], vt, entry["cells"],
                             f"{min(xs):.2f}", f"{min(ys):.2f}", " ".join(sorted(used.get(name, ()))),
                             "lower left of the cluster's cells"])
        for (bit, cell), (master, x, y) in sorted(ties.items()):
            instance = f"u_cfg.u_revision.gen_bit[{bit}].{cell}"
            pin = "H" if cell == "u_tie_hi" else "L"
            # the cell that drives the wrapper's revision net sets the bit, and the other one's output is open
            wired = re.search(re.escape(f"\\{instance} ") + r"\s*\(\." + pin + r"\(\\u_cfg\.u_revision\.revision\[", netlist)
            writer.writerow([instance, "revision", "", master.split("_")[-1], 1, f"{x:.2f}", f"{y:.2f}", "",
                             f"revision bit {bit}, {'wired' if wired else 'open'}"])
    cells = sum(len(names) for names in used.values())
    print(f"spare_positions: {len(clusters)} clusters and 16 revision cells written to {args.out}; "
          f"{len(edits)} edits, {cells} spare cells of {len(used)} clusters used")


if __name__ == "__main__":
    main()
