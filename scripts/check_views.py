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

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]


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
                elif words[0] == "port":
                    result["ports"][words[1]] = words[2]
                elif words[0] == "view_pin":
                    result["view_pins"][words[1]] = words[2]
    except (OSError, IndexError, ValueError) as error:
        raise SystemExit(f"check_views: cannot read {path}: {error}")
    for key in ("setup_ps", "hold_ps", "unannotated"):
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
    obstructions = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                obstructions.add(words[1])
    return pins, obstructions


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

    # one set of ports in the netlist, the abstract and both timing views
    ports = loads[0]["ports"]
    lef, obstructions = lef_pins(os.path.join(args.views, "vru.lef"))
    lef_directions = {name: direction.lower() for name, direction in lef.items()}
    report.item(lef_directions == ports, "abstract pins",
                f"{len(lef)} pins in vru.lef against {len(ports)} ports of the netlist" +
                ("" if lef_directions == ports else
                 f"; first difference {sorted(set(lef_directions.items()) ^ set(ports.items()))[0]}"))
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    report.item(not missing, "abstract obstructions",
                f"on {', '.join(sorted(obstructions)) or 'no layer'}" + (f"; none on {', '.join(missing)}" if missing else ""))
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
