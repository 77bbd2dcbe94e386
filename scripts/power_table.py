#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CLASSES = (
    ("macro", "macro_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("total", "power_mw"),
)
ACTIVITY_PREFIX = 'set "::so::activity('
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP_CELL = re.compile(r"(ASYNC_)?S?DF")
MACRO_CELL = re.compile(r"fakeregfile_")
GATE_CELL = re.compile(r"ICG")
CLOCK = "clk_core"
PORTS = ("rclk", "ren_in", "wclk", "wen_in")


class TableError(Exception):
    pass


def read_figures(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise TableError(f"cannot read the figures of {path}: {error}")
    missing = [key for _, key in CLASSES if key not in figures]
    if missing:
        raise TableError(f"{path} has no {', '.join(missing)}")
    return figures


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                # the file ends in the Tcl loop that applies the array, which is not read here
                if not line.startswith(ACTIVITY_PREFIX):
                    continue
                match = ACTIVITY_LINE.match(line.rstrip("\n"))
                if not match:
                    raise TableError(f"{path} line {number} cannot be read: {line.strip()[:120]}")
                pin = match.group(1).replace("\\", "")
                try:
                    activity[pin] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise TableError(f"{path} line {number} has no numbers: {line.strip()[:120]}")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    if CLOCK not in activity or activity[CLOCK][0] <= 0:
        raise TableError(f"{path} has no toggle rate for {CLOCK}")
    return activity


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    instances = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise TableError(f"{path} does not start with the instance table's header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise TableError(f"{path} line {number} has {len(fields)} fields, not 6")
                try:
                    powers = [float(field) for field in fields[2:]]
                except ValueError:
                    raise TableError(f"{path} line {number} holds a power that is not a number: {' '.join(fields)}")
                instances.append((fields[0], fields[1], *powers))
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    return instances


def pin_activity(activity, pin):
    if pin not in activity:
        raise TableError(f"the activity has no line for {pin}")
    return activity[pin]


def parse_named(items, option):
    named = {}
    for item in items or []:
        name, equals, pattern = item.partition("=")
        if not equals or not name or not pattern:
            raise TableError(f"{option} {item}: give NAME=REGEX")
        if name in named:
            raise TableError(f"{option} {name} is given twice")
        try:
            named[name] = re.compile(pattern)
        except re.error as error:
            raise TableError(f"{option} {item}: {error}")
    return named


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def class_table(figures, before=None):
    if before is None:
        rows = [(name, f"{figures[key]:.2f}") for name, key in CLASSES]
        return table(["class", "mW"], rows)
    rows = [(name, f"{before[key]:.2f}", f"{figures[key]:.2f}", f"{figures[key] - before[key]:+.2f}")
            for name, key in CLASSES]
    return table(["class", "mW before", "mW after", "change"], rows)


def sram_table(instances, activity):
    clock_rate = activity[CLOCK][0]
    macros = sorted(((name, cell, internal) for name, cell, internal, *_ in instances if MACRO_CELL.match(cell)),
                    key=lambda macro: natural(macro[0]))
    if not macros:
        raise TableError("the instance table holds no SRAM macro")

    rows = []
    sums = dict.fromkeys(PORTS + ("clock_mw", "gated_mw"), 0.0)
    for name, cell, internal in macros:
        share = {pin: pin_activity(activity, f"{name}.{pin}") for pin in PORTS}
        clock_share = {pin: share[pin][0] / clock_rate for pin in ("rclk", "wclk")}
        access = {pin: share[pin][1] for pin in ("ren_in", "wen_in")}

        # the views charge the same energy on every clock edge whatever the enables do, and 1% of it on
        # a toggle of any other input, which is left in
        edges = share["rclk"][0] + share["wclk"][0]
        if edges <= 0:
            raise TableError(f"neither clock pin of {name} toggles, so its energy per edge is unknown")
        clock_mw = 1000.0 * internal
        gated_mw = clock_mw / edges * clock_rate * (access["ren_in"] + access["wen_in"])

        for pin in ("rclk", "wclk"):
            sums[pin] += clock_share[pin]
        for pin in ("ren_in", "wen_in"):
            sums[pin] += access[pin]
        sums["clock_mw"] += clock_mw
        sums["gated_mw"] += gated_mw
        rows.append((name.removesuffix(".u_macro"), cell.removeprefix("fakeregfile_"),
                     f"{100 * clock_share['rclk']:.2f}", f"{100 * access['ren_in']:.2f}",
                     f"{100 * clock_share['wclk']:.2f}", f"{100 * access['wen_in']:.2f}",
                     f"{clock_mw:.2f}", f"{gated_mw:.2f}"))

    count = len(macros)
    rows.append((f"all {count}, mean or sum", "",
                 f"{100 * sums['rclk'] / count:.2f}", f"{100 * sums['ren_in'] / count:.2f}",
                 f"{100 * sums['wclk'] / count:.2f}", f"{100 * sums['wen_in'] / count:.2f}",
                 f"{sums['clock_mw']:.2f}", f"{sums['gated_mw']:.2f}"))
    header = ["SRAM", "size", "rclk %", "read %", "wclk %", "write %", "clock mW", "gated mW"]
    return table(header, rows)


def bank_table(instances, activity, banks, enables):
    cycle_rate = activity[CLOCK][0] / 2
    flops = [(name, cell, total) for name, cell, *_, total in instances if FLOP_CELL.match(cell)]

    rows = []
    for bank, pattern in banks.items():
        members = [(name, total) for name, _, total in flops if pattern.search(name)]
        if not members:
            raise TableError(f"--bank {bank}={pattern.pattern} matches no flop")

        # a flop's output moves only in a cycle in which it loads, so this is a floor for the load share
        changes = 0.0
        for name, _ in members:
            outputs = [pin for pin in (f"{name}.QN", f"{name}.Q") if pin in activity]
            if not outputs:
                raise TableError(f"the activity has no output pin of {name}")
            changes += activity[outputs[0]][0] / cycle_rate

        load = ""
        if bank in enables:
            duties = [duty for pin, (_, duty) in activity.items() if enables[bank].search(pin)]
            if not duties:
                raise TableError(f"--enable {bank}={enables[bank].pattern} matches no pin")
            load = f"{100 * sum(duties) / len(duties):.2f} ({len(duties)})"
        power_mw = 1000.0 * sum(total for _, total in members)
        rows.append((bank, len(members), f"{power_mw:.3f}", f"{1000 * power_mw / len(members):.2f}",
                     f"{100 * changes / len(members):.3f}", load))
    header = ["bank", "flops", "mW", "uW per flop", "output changes %", "load enable % (pins)"]
    return table(header, rows)


def gate_table(instances, activity, gates):
    clock_rate = activity[CLOCK][0]
    cells = [(name, total) for name, cell, *_, total in instances if GATE_CELL.match(cell)]

    rows = []
    sums = {"gates": 0, "uw": 0.0, "open": 0.0}
    for group, pattern in gates.items():
        members = [(name, total) for name, total in cells if pattern.search(name)]
        if not members:
            raise TableError(f"--gate {group}={pattern.pattern} matches no clock gate")
        opens = [pin_activity(activity, f"{name}.GCLK")[0] / clock_rate for name, _ in members]
        powers = [1e6 * total for _, total in members]
        rows.append((group, len(members), f"{sum(powers):.1f}",
                     f"{min(powers):.2f} to {max(powers):.2f}", f"{100 * sum(opens) / len(opens):.2f}"))
        sums["gates"] += len(members)
        sums["uw"] += sum(powers)
        sums["open"] += sum(opens)
    rows.append(("all", sums["gates"], f"{sums['uw']:.1f}", "", f"{100 * sums['open'] / sums['gates']:.2f}"))
    header = ["gates", "count", "uW", "uW per gate", "open %"]
    return table(header, rows)


def sum_table(instances, groups):
    rows = []
    for group, pattern in groups.items():
        members = [powers for name, _, *powers in instances if pattern.search(name)]
        if not members:
            raise TableError(f"--sum {group}={pattern.pattern} matches no instance")
        internal, switching, leakage, total = (sum(column) for column in zip(*members))
        rows.append((group, len(members), f"{1e6 * internal:.2f}", f"{1e6 * switching:.2f}",
                     f"{1e9 * leakage:.2f}", f"{1e6 * total:.2f}"))
    header = ["instances", "count", "internal uW", "switching uW", "leakage nW", "total uW"]
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="power by class, SRAM clock activity, register banks, clock "
                                                 "gates and named instances of a sign-off run")
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--before", help="an earlier run's folder, whose power by class is set beside this run's")
    parser.add_argument("--bank", action="append", metavar="NAME=REGEX",
                        help="flops whose instance names match REGEX")
    parser.add_argument("--enable", action="append", metavar="NAME=PINREGEX",
                        help="the load enable pins of bank NAME, whose mean duty is its load share")
    parser.add_argument("--gate", action="append", metavar="NAME=REGEX",
                        help="clock gates whose instance names match REGEX")
    parser.add_argument("--sum", action="append", metavar="NAME=REGEX",
                        help="instances of any cell whose names match REGEX, with their power summed")
    args = parser.parse_args()

    try:
        banks = parse_named(args.bank, "--bank")
        enables = parse_named(args.enable, "--enable")
        for name in enables:
            if name not in banks:
                raise TableError(f"--enable {name} names no --bank")
        gates = parse_named(args.gate, "--gate")
        groups = parse_named(args.sum, "--sum")
        figures = read_figures(args.run)
        before = read_figures(args.before) if args.before else None
        activity = read_activity(args.run)
        instances = read_instances(args.run)
        tables = [class_table(figures, before), sram_table(instances, activity)]
        if banks:
            tables.append(bank_table(instances, activity, banks, enables))
        if gates:
            tables.append(gate_table(instances, activity, gates))
        if groups:
            tables.append(sum_table(instances, groups))
    except TableError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1

    print("\n\n".join(tables))
    return 0


if __name__ == "__main__":
    sys.exit(main())
