#!/usr/bin/env python3
"""Writes the index of the hand-off views, README.rst in the hand-off folder."""
import argparse
import json
import os
import sys

ESTIMATE = "estimate: the SRAMs have a typical view only"
VIEWS = [
    ("vru.gds", "layout of the routed block, cells and wires (the SRAMs have no GDS and stay black boxes)", "all", ""),
    ("vru.lef", "abstract: signal pins on M5, supply pins on M9, obstructions on M1 to M8", "all", ""),
    ("vru.v", "routed netlist, flat, with the scan chains stitched", "all", ""),
    ("vru_ss.lib", "timing view of the functional mode, without port drivers", "SS, 0.63 V, 100 C", ESTIMATE),
    ("vru_ff.lib", "timing view of the functional mode, without port drivers", "FF, 0.77 V, 0 C", ESTIMATE),
    ("vru_ss.spef", "parasitics that sign-off extracted and timed", "SS", ""),
    ("vru_ff.spef", "parasitics that sign-off extracted and timed", "FF, 0.77 V, 0 C",
     "the kit has one set of extraction rules, so this file equals vru_ss.spef"),
    ("vru_func_ss.sdc", "functional mode, port delays as plain numbers", "SS", ""),
    ("vru_func_ff.sdc", "functional mode, port delays as plain numbers", "FF, 0.77 V, 0 C", ""),
    ("vru_shift_ss.sdc", "scan shift mode, port delays as plain numbers", "SS", ""),
    ("vru_shift_ff.sdc", "scan shift mode, port delays as plain numbers", "FF, 0.77 V, 0 C", ""),
    ("skew_schedule.csv", "clk_core offsets of the 26 SRAMs and the divider flop as measured, and the tracker loop",
     "SS and FF", "the SRAM clock pins load the tree as their typical view gives"),
    ("pin_order.csv", "every pin as placed: edge, order, layer and position", "all", ""),
    ("spares.csv", "each spare cluster's kind, clock, Vt, place and the cells that the release's metal-only change "
     "uses, and each revision tie cell with its bit and wiring", "all", ""),
    ("signoff/report.json", "the sign-off command's timing run on this layout, with its slack figures", "SS, TT, FF",
     ESTIMATE),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--release", required=True)
    parser.add_argument("--layout", required=True, help="folder of the routed layout")
    parser.add_argument("--config", required=True, help="sign-off configuration of the timing run")
    args = parser.parse_args()
    folder = args.folder

    missing = [name for name, *_ in VIEWS if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        print(f"FAIL handoff_index: missing {', '.join(missing)}")
        return 1
    with open(os.path.join(folder, "signoff", "report.json")) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})

    title = f"Palmarosa-VRU release {args.release}, hand-off views"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Written by make handoff (scripts/handoff_index.py) from the routed layout of release {args.release}",
        f"({args.layout}), which sign-off timed with {args.config}. The",
        "constraints are the project's mode files read on this layout, so each port delay is a plain",
        "number counted from the mean clock arrival at the port registers of its corner, given in a",
        "comment at the top of each file. Paths through the SRAMs rest on their typical-only view, so",
        "the figures marked below are estimates.",
        "",
        "OpenSTA passes no rising edge through the kit's clock gate while ENA or SE is held at 1. Each spare",
        "cluster's gate has ENA on a tie cell and the shift mode holds SE of every gate, so the spare flops,",
        "and in shift every gated register, stay unclocked. Sign-off times them and its mean clock arrivals",
        "include them, so a timing run of these views first cuts SE of every clock gate and ENA of every",
        "gen_spare_*.u_icg from their nets, as make handoff does.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - contents",
        "     - corner",
        "     - note",
    ]
    for name, text, corner, note in VIEWS:
        lines += [f"   * - {name}", f"     - {text}", f"     - {corner}", f"     - {note}"]
    lines += ["", f"Sign-off verdict of the timing run: {report.get('verdict', 'none')}.", ""]
    shown = sorted(key for key in figures if key.startswith(("setup_slack_", "hold_slack_")))
    if shown:
        lines += [".. list-table:: sign-off slack (estimates)", "   :header-rows: 1", "", "   * - figure",
                  "     - ps"]
        for key in shown:
            lines += [f"   * - {key[:-3]}", f"     - {figures[key] * 1000:+.1f}"]
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_index: release {args.release}, {len(VIEWS)} views listed in {os.path.join(folder, 'README.rst')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
