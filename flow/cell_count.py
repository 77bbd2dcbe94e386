#!/usr/bin/env python3
"""Counts the cells of a flat gate netlist by kind and threshold voltage."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def kind(cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    base = cell.split("_ASAP7")[0]
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith("ICG"):
        return "clock gate"
    return "logic"


def main(path):
    text = open(path).read()
    cells = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    kinds = collections.Counter(kind(cell) for cell in cells)
    vts = collections.Counter(cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell)
    total = len(cells)
    print(f"cells {total}")
    print(f"cells without buffers and ties {total - kinds['buffer'] - kinds['tie']}")
    for name in ("flop", "clock gate", "logic", "inverter", "buffer", "tie", "macro"):
        print(f"{name} {kinds[name]}")
    standard = sum(vts.values())
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        share = 100.0 * vts[vt] / standard if standard else 0.0
        print(f"{label} {vts[vt]} ({share:.1f}%)")


if __name__ == "__main__":
    main(sys.argv[1])
