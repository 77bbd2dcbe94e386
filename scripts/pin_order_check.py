#!/usr/bin/env python3
"""Pin order as placed in the routed DEF, against the generated pin order."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import LayoutError, read_def  # noqa: E402

SIDES = ("north", "east", "south", "west")


def read_order(path):
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in SIDES:
                raise SystemExit(f"pin_order_check: {path}:{number}: cannot read '{line.strip()}'")
            order.append((words[0], words[1]))
    if not order:
        raise SystemExit(f"pin_order_check: {path} lists no pin")
    return order


def placed_pins(design):
    x1, y1, x2, y2 = design.die
    pins = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None or not pin.rects:
            raise SystemExit(f"pin_order_check: pin {pin.name} is not placed")
        layer, left, bottom, right, top = pin.rects[0]
        x = pin.x + (left + right) / 2
        y = pin.y + (bottom + top) / 2
        distance = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        side = min(distance, key=distance.get)
        if distance[side] > 1.0:
            raise SystemExit(f"pin_order_check: pin {pin.name} lies {distance[side]:.2f} um inside the die")
        along = x if side in ("north", "south") else y
        pins.append({"side": side, "pin": pin.name, "layer": layer, "x_um": x, "y_um": y, "along": along})
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file, want_nets=False, want_special=False)
    except LayoutError as error:
        raise SystemExit(f"pin_order_check: {error}")
    pins = placed_pins(design)
    wanted = read_order(args.order)

    # west to east on the north and south edges, south to north on the others
    rows = []
    for side in SIDES:
        placed = sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: (pin["along"], pin["pin"]))
        for index, pin in enumerate(placed):
            rows.append({"side": side, "index": index, "pin": pin["pin"], "layer": pin["layer"],
                         "x_um": f"{pin['x_um']:.3f}", "y_um": f"{pin['y_um']:.3f}"})
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# written by make handoff (scripts/pin_order_check.py) from the routed DEF; index counts "
                     f"west to east on the north and south edges\n")
        writer = csv.DictWriter(handle, fieldnames=["side", "index", "pin", "layer", "x_um", "y_um"])
        writer.writeheader()
        writer.writerows(rows)

    faults = []
    placed_side = {row["pin"]: row["side"] for row in rows}
    listed_side = dict((pin, side) for side, pin in wanted)
    for pin, side in listed_side.items():
        if pin not in placed_side:
            faults.append(f"{pin} is listed on the {side} edge but not placed")
        elif placed_side[pin] != side:
            faults.append(f"{pin} is listed on the {side} edge but placed on the {placed_side[pin]}")
    for pin, side in placed_side.items():
        if pin not in listed_side:
            faults.append(f"{pin} is placed on the {side} edge but not listed")
    for side in SIDES:
        listed = [pin for edge, pin in wanted if edge == side and placed_side.get(pin) == side]
        present = [row["pin"] for row in rows if row["side"] == side and listed_side.get(row["pin"]) == side]
        for index, (want, have) in enumerate(zip(listed, present)):
            if want != have:
                faults.append(f"{side} edge, position {index}: {have} is placed where {want} is listed")
                break
    layers = sorted({row["layer"] for row in rows})
    counts = ", ".join(f"{side} {sum(row['side'] == side for row in rows)}" for side in SIDES)
    print(f"pin_order_check: {len(rows)} pins ({counts}) on {', '.join(layers)}, against {len(wanted)} listed")
    if faults:
        for fault in faults[:20]:
            print(f"  MISS {fault}")
        print(f"FAIL pin_order: {len(faults)} differences in side or order")
        return 1
    print("PASS pin_order: every pin on its listed edge, in the listed order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
