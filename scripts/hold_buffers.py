#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import LayoutError, read_def, read_lef
from check_floorplan import default_lefs

SHARE_LIMIT_PCT = 7.0

# timing repair names its hold buffers hold<N>; the ECO stage may add its own prefix
DEFAULT_NAMES = [r"hold\d+"]

BUFFER_CELL = re.compile(r"^(BUF|HB\d|CKBUF)")


def main():
    parser = argparse.ArgumentParser(description="share of cell area taken by hold buffers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--name", action="append", help="regular expression for a hold buffer's instance name")
    args = parser.parse_args()
    patterns = [re.compile(f"^(?:{text})$") for text in (args.name or DEFAULT_NAMES)]

    try:
        library = read_lef(args.lef or default_lefs())
        design = read_def(args.def_file, want_nets=True, want_special=False)
        cell_area = 0.0
        hold_area = 0.0
        hold_count = 0
        by_master = {}
        for component in design.components.values():
            macro = library.macros.get(component.master)
            if macro is None:
                raise LayoutError(f"cell {component.master} of {component.name} is not in the LEF files")
            if macro.is_block() or macro.is_physical_only():
                continue
            cell_area += macro.area
            leaf = component.name
            if any(pattern.match(leaf) for pattern in patterns):
                if not BUFFER_CELL.match(component.master):
                    raise LayoutError(f"{component.name} matches a hold-buffer name but is a {component.master}")
                hold_area += macro.area
                hold_count += 1
                by_master[component.master] = by_master.get(component.master, 0) + 1
        if cell_area <= 0:
            raise LayoutError("the DEF holds no standard cell")
        if hold_count == 0:
            raise LayoutError("no instance carries a hold-buffer name, so the repair's naming is not what this check reads")

        # hold buffers that drive an SRAM pin
        holds = {name for name in design.components if any(pattern.match(name) for pattern in patterns)}
        blocks = {name for name, component in design.components.items()
                  if library.macros[component.master].is_block()}
        if not blocks:
            raise LayoutError("the DEF holds no SRAM, so no SRAM input can be checked")
        on_sram = sorted(f"{instance}/{pin}" for net in design.nets.values()
                         for instance, pin in net.connections if instance in blocks
                         and any(other in holds and other_pin == "Y" for other, other_pin in net.connections))
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL hold_buffers: cannot check: {error}")
        return 2

    share = 100.0 * hold_area / cell_area
    common = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items(), key=lambda item: -item[1])[:4])
    print(f"hold_buffers: {args.def_file}: {hold_count} hold buffers ({common}), "
          f"{hold_area:.1f} of {cell_area:.1f} um2 of standard cells (fill, decap and taps aside)")
    verdict = "PASS" if share < SHARE_LIMIT_PCT and not on_sram else "FAIL"
    print(f"{verdict} hold_buffers: {share:.2f}% of cell area (limit under {SHARE_LIMIT_PCT}%), "
          f"{len(on_sram)} SRAM inputs behind a hold buffer (none allowed)" +
          (f": {', '.join(on_sram[:3])}" if on_sram else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
