#!/usr/bin/env python3
"""Checks the hand-off views against each other and the integrator's timing against sign-off's."""
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import LayoutError, read_lef  # noqa: E402

# the chip routes signals over the block up to M7 and the block's own straps fill M8
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 9)]


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, ok, name, text):
        print(f"  {'ok  ' if ok else 'MISS'} {name}: {text}")
        if not ok:
            self.misses += 1


def read_load(path):
    match = re.search(r"load_(\w+)_(ss|ff)\.txt$", path)
    if not match:
        raise SystemExit(f"check_views: cannot tell the mode and corner of {path}")
    result = {"mode": match.group(1), "corner": match.group(2).upper(), "ports": {}, "view_pins": {}}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[0] in ("setup_ps", "hold_ps"):
                    result[words[0]] = float(words[1])
                elif words[0] == "unannotated_loads":
                    result["unannotated"] = int(words[1])
                elif words[0] == "unclocked_registers":
                    result["unclocked"] = (int(words[1]), words[2] if len(words) > 2 else "")
                elif words[0] == "port":
                    result["ports"][words[1]] = words[2]
                elif words[0] == "view_pin":
                    result["view_pins"][words[1]] = words[2]
    except (OSError, IndexError, ValueError) as error:
        raise SystemExit(f"check_views: cannot read {path}: {error}")
    for key in ("setup_ps", "hold_ps", "unannotated", "unclocked"):
        if key not in result:
            raise SystemExit(f"check_views: {path} has no {key}")
    return result


def lef_pins(path):
    try:
        library = read_lef([path])
    except LayoutError as error:
        raise SystemExit(f"check_views: {error}")
    if "vru" not in library.macros:
        raise SystemExit(f"check_views: {path} has no macro vru")
    macro = library.macros["vru"]
    pins = {name: pin.direction for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    return pins, macro, obstruction_rects(path)


def obstruction_rects(path):
    """Rectangles of the OBS section by layer, in um."""
    obstructions = {}
    layer = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif inside and words[:1] == ["RECT"]:
                numbers = words[3:7] if words[1:2] == ["MASK"] else words[1:5]
                try:
                    obstructions[layer].append(tuple(float(value) for value in numbers))
                except (KeyError, ValueError):
                    raise SystemExit(f"check_views: {path}:{number}: cannot read '{line.strip()}'")
            elif inside and words:
                raise SystemExit(f"check_views: {path}:{number}: cannot read '{line.strip()}'")
    return obstructions


def covered_area(rects, width, height):
    """Area of the union of the rectangles inside the outline, by a grid of their edges."""
    clipped = [(max(0.0, x1), max(0.0, y1), min(width, x2), min(height, y2)) for x1, y1, x2, y2 in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x for rect in clipped for x in (rect[0], rect[2])})
    ys = sorted({y for rect in clipped for y in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(x1 <= left and right <= x2 and y1 <= bottom and top <= y2 for x1, y1, x2, y2 in clipped):
                area += (right - left) * (top - bottom)
    return area


def first_delay(path):
    """The first value of the first cell_rise table after a rising_edge arc, ps."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\\?\s*\"([-0-9.eE+]+)",
                      text, re.S)
    if not match:
        raise SystemExit(f"check_views: {path} has no clock-to-output table")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--load", action="append", default=[])
    parser.add_argument("--lef", help="the abstract, if not vru.lef of the views")
    args = parser.parse_args()

    try:
        with open(args.signoff) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"check_views: cannot read the sign-off figures in {args.signoff}: {error}")
    loads = [read_load(path) for path in args.load]
    if not loads:
        raise SystemExit("check_views: no timing run of the load script was given")
    report = Report()

    # slack of the integrator's reading against sign-off's
    print(f"check_views: slack against sign-off ({args.signoff}), tolerance {args.tolerance_ps:g} ps")
    for load in loads:
        for side in ("setup", "hold"):
            key = f"{side}_slack_{load['mode']}_{load['corner']}_ns"
            if key not in figures:
                report.item(False, f"{side} {load['mode']} {load['corner']}", f"sign-off's report has no figure {key}")
                continue
            theirs = figures[key] * 1000.0
            ours = load[f"{side}_ps"]
            report.item(abs(ours - theirs) <= args.tolerance_ps, f"{side} {load['mode']} {load['corner']}",
                        f"{ours:+.1f} ps read from the views, {theirs:+.1f} ps at sign-off ({ours - theirs:+.1f})")
        report.item(load["unannotated"] == 0, f"parasitics {load['mode']} {load['corner']}",
                    f"{load['unannotated']} drivers of loaded nets without parasitics")
        count, first = load["unclocked"]
        report.item(count == 0, f"clocks {load['mode']} {load['corner']}",
                    f"{count} registers without a clock arrival" + (f", {first} first" if count else ""))

    # one set of ports in the netlist, the abstract and both timing views
    ports = loads[0]["ports"]
    lef_path = args.lef or os.path.join(args.views, "vru.lef")
    lef, macro, obstructions = lef_pins(lef_path)
    lef_directions = {name: direction.lower() for name, direction in lef.items()}
    report.item(lef_directions == ports, "abstract pins",
                f"{len(lef)} pins in {os.path.basename(lef_path)} against {len(ports)} ports of the netlist" +
                ("" if lef_directions == ports else
                 f"; first difference {sorted(set(lef_directions.items()) ^ set(ports.items()))[0]}"))

    # obstructions over the whole outline on every layer up to M8
    outline = macro.width * macro.height
    gaps = [] if outline > 0 else ["the abstract gives the block no size"]
    for layer in OBSTRUCTED_LAYERS:
        if not obstructions.get(layer):
            gaps.append(f"none on {layer}")
        elif outline > 0:
            share = covered_area(obstructions[layer], macro.width, macro.height) / outline
            if share < 1.0 - 1e-9:
                gaps.append(f"{layer} covers {100 * share:.2f}% of the block")
    report.item(not gaps, "abstract obstructions", "; ".join(gaps) or
                f"{OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]} each cover the whole block, "
                f"{macro.width:g} x {macro.height:g} um")
    for load in {load["corner"]: load for load in loads}.values():
        pins = load["view_pins"]
        report.item(pins == ports, f"timing view pins {load['corner']}",
                    f"{len(pins)} pins in vru_{load['corner'].lower()}.lib against {len(ports)} ports" +
                    ("" if pins == ports else f"; first difference {sorted(set(pins.items()) ^ set(ports.items()))[:1]}"))

    # each corner's view keeps its own delays
    slow = first_delay(os.path.join(args.views, "vru_ss.lib"))
    fast = first_delay(os.path.join(args.views, "vru_ff.lib"))
    report.item(fast < slow, "corner delays", f"first clock-to-output value {slow:g} at SS, {fast:g} at FF")

    # constraints that read with nothing of this machine
    for path in sorted(glob.glob(os.path.join(args.views, "vru_*_*.sdc"))):
        with open(path) as handle:
            text = handle.read()
        faults = []
        if "/opt/" in text:
            faults.append("names a path under /opt")
        if "-reference_pin" in text:
            faults.append("keeps a reference pin")
        if not re.search(r"^# clk_core: budgets counted from the mean clock arrival", text, re.M):
            faults.append("gives no mean clock arrival of clk_core")
        report.item(not faults, f"constraints {os.path.basename(path)}", "; ".join(faults) or "plain port delays")

    if report.misses:
        print(f"FAIL check_views: {report.misses} misses")
        return 1
    print("PASS check_views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
