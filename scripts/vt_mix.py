#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import LayoutError, read_def, read_lef, vt_of
from check_floorplan import default_lefs

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="threshold-voltage mix of the standard cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    counts = {name: 0 for name in FLAVOURS.values()}
    try:
        library = read_lef(args.lef or default_lefs())
        design = read_def(args.def_file, want_nets=False, want_special=False)
        for component in design.components.values():
            macro = library.macros.get(component.master)
            if macro is None:
                raise LayoutError(f"cell {component.master} of {component.name} is not in the LEF files")
            if macro.is_block() or macro.is_physical_only():
                continue
            flavour = vt_of(component.master)
            if flavour is None:
                raise LayoutError(f"no threshold voltage in the name {component.master} of {component.name}")
            counts[FLAVOURS[flavour]] += 1
        total = sum(counts.values())
        if total == 0:
            raise LayoutError("the DEF holds no standard cell")
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL vt_mix: cannot check: {error}")
        return 2

    shares = {name: 100.0 * count / total for name, count in counts.items()}
    listed = ", ".join(f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in ("SLVT", "LVT", "RVT", "SRAM")
                       if counts[name] or name != "SRAM")
    print(f"vt_mix: {args.def_file}: {total} standard cells (fill, decap and taps aside): {listed}")
    verdict = "PASS" if shares["SLVT"] <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{verdict} vt_mix: SLVT {shares['SLVT']:.2f}% of instances (limit {SLVT_LIMIT_PCT}%), "
          f"LVT {shares['LVT']:.2f}%, RVT {shares['RVT']:.2f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
