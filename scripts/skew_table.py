#!/usr/bin/env python3
"""Skew schedule as measured on the released layout, from the clk_core arrivals at SS and FF."""
import argparse
import csv
import re
import sys

BOUND = 100.0
SRAM_PINS = ("rclk", "wclk")


def tcl_glob(pattern):
    """A regular expression for a Tcl string match pattern, where a backslash keeps the next character."""
    out = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            out.append(re.escape(pattern[index + 1]))
            index += 2
            continue
        if char == "*":
            out.append(".*")
        elif char == "?":
            out.append(".")
        elif char == "[":
            end = pattern.find("]", index)
            if end < 0:
                raise SystemExit(f"skew_table: cannot read the pattern {pattern}")
            out.append("[" + pattern[index + 1:end] + "]")
            index = end
        else:
            out.append(re.escape(char))
        index += 1
    return re.compile("".join(out) + "$")


def read_arrivals(path):
    arrivals = {}
    cells = {}
    loop = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"skew_table: cannot read {path}: {error}")
    if not lines or lines[0] != "pin,cell,arrival_ps":
        raise SystemExit(f"skew_table: {path} has no header")
    for line in lines[1:]:
        if line.startswith("#tracker_loop,"):
            _, registers, slack = line.split(",")
            loop = (int(registers.split()[0]), slack)
            continue
        pin, cell, arrival = line.rsplit(",", 2)
        arrivals[pin] = float(arrival)
        cells[pin] = cell
    if not arrivals:
        raise SystemExit(f"skew_table: {path} holds no arrival")
    if loop is None:
        raise SystemExit(f"skew_table: {path} has no tracker loop line")
    return arrivals, cells, loop


def read_schedule(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if set(row) < {"group", "members", "offset_ps", "reason"}:
            raise SystemExit(f"skew_table: {path} lacks a column")
        row["patterns"] = [tcl_glob(word) for word in row["members"].split()]
        row["offset_ps"] = float(row["offset_ps"])
    return rows


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--slow", required=True, help="arrivals at SS")
    parser.add_argument("--fast", required=True, help="arrivals at FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    schedule = read_schedule(args.schedule)
    corners = {"ss": read_arrivals(args.slow), "ff": read_arrivals(args.fast)}
    slow_pins = set(corners["ss"][0])
    if slow_pins != set(corners["ff"][0]):
        raise SystemExit("skew_table: the two corners list different clk_core sinks")
    cells = corners["ss"][1]

    # members of each group, by pin
    group_of = {}
    faults = []
    for row in schedule:
        for pattern in row["patterns"]:
            found = [pin for pin in sorted(slow_pins) if pattern.match(pin) or pattern.match(instance_of(pin))]
            if not found:
                faults.append(f"{row['group']}: {pattern.pattern} matches no clk_core sink")
            for pin in found:
                group_of[pin] = row
    srams = sorted({instance_of(pin) for pin in slow_pins if cells[pin].startswith("fakeregfile_")})
    if len(srams) != 26:
        faults.append(f"{len(srams)} SRAMs reach clk_core, not 26")
    for sram in srams:
        for name in SRAM_PINS:
            if f"{sram}/{name}" not in group_of:
                faults.append(f"{sram}/{name} is in no group of the schedule")

    # the balanced tree: every clk_core sink that the schedule leaves alone
    means = {}
    for corner, (arrivals, _, _) in corners.items():
        balanced = [time for pin, time in arrivals.items() if pin not in group_of]
        if not balanced:
            raise SystemExit("skew_table: every clk_core sink is scheduled")
        means[corner] = sum(balanced) / len(balanced)
    balanced_count = len([pin for pin in slow_pins if pin not in group_of])

    # one row for each SRAM and each scheduled register
    rows = []
    members = {}
    for pin, row in group_of.items():
        members.setdefault((row["group"], instance_of(pin)), []).append(pin)
    for (group, instance), pins in sorted(members.items()):
        row = next(item for item in schedule if item["group"] == group)
        record = {"group": group, "instance": instance, "planned_offset_ps": f"{row['offset_ps']:+.0f}"}
        within = True
        for corner, (arrivals, _, _) in corners.items():
            times = [arrivals[pin] for pin in pins]
            offsets = [time - means[corner] for time in times]
            within &= all(abs(offset) <= BOUND for offset in offsets)
            record[f"arrival_{corner}_ps"] = f"{sum(times) / len(times):.1f}"
            record[f"offset_{corner}_ps"] = f"{sum(offsets) / len(offsets):+.1f}"
        record["within_100ps"] = "yes" if within else "no"
        record["note"] = " and ".join(pin.rsplit("/", 1)[1] for pin in sorted(pins))
        if not within:
            faults.append(f"{instance} lies more than {BOUND:.0f} ps off the balanced tree")
        rows.append(record)

    # the tracker loop keeps the balanced tree
    tracker = [pin for pin in slow_pins if pin.startswith("u_tracker.")]
    scheduled = [pin for pin in tracker if pin in group_of]
    if scheduled:
        faults.append(f"{len(scheduled)} tracker registers are scheduled, {scheduled[0]} first")
    registers, slack = corners["ss"][2]
    if not tracker or registers != len({instance_of(pin) for pin in tracker}):
        faults.append(f"the loop's {registers} registers do not match the {len(tracker)} tracker clock pins")
    record = {"group": "tracker_loop", "instance": f"u_tracker.* ({len(tracker)} registers)", "planned_offset_ps": "none"}
    within = True
    for corner, (arrivals, _, _) in corners.items():
        offsets = [arrivals[pin] - means[corner] for pin in tracker]
        within &= all(abs(offset) <= BOUND for offset in offsets)
        record[f"arrival_{corner}_ps"] = f"{sum(arrivals[pin] for pin in tracker) / max(1, len(tracker)):.1f}"
        record[f"offset_{corner}_ps"] = f"{min(offsets):+.1f} to {max(offsets):+.1f}" if offsets else "none"
    record["within_100ps"] = "yes" if within else "no"
    try:
        slack_text = f"{float(slack):+.1f} ps"
    except ValueError:
        faults.append(f"the tracker loop has no timed path ({slack})")
        slack_text = slack
    record["note"] = (f"no offset scheduled, because the loop starts and ends in these registers; "
                      f"worst loop setup slack at SS {slack_text}")
    if not within:
        faults.append("a tracker register lies more than 100 ps off the balanced tree")
    rows.append(record)

    columns = ["group", "instance", "planned_offset_ps", "arrival_ss_ps", "offset_ss_ps", "arrival_ff_ps",
               "offset_ff_ps", "within_100ps", "note"]
    with open(args.out, "w", newline="") as handle:
        handle.write("# written by make handoff (scripts/skew_table.py) from the routed layout with the parasitics "
                     "that sign-off extracted\n")
        handle.write(f"# offsets count from the balanced clk_core tree, the mean of its {balanced_count} unscheduled "
                     f"sinks: {means['ss']:.1f} ps at SS and {means['ff']:.1f} ps at FF, without derates\n")
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    print(f"balanced clk_core tree: {balanced_count} sinks, mean {means['ss']:.1f} ps at SS, {means['ff']:.1f} ps at FF")
    print(f"{'group':18} {'instance':48} {'plan':>5} {'SS':>8} {'FF':>8}  within")
    for record in rows:
        print(f"{record['group']:18} {record['instance'][:48]:48} {record['planned_offset_ps']:>5} "
              f"{record['offset_ss_ps']:>8} {record['offset_ff_ps']:>8}  {record['within_100ps']}")
    print(f"tracker loop: {rows[-1]['note']}")
    if faults:
        for fault in faults:
            print(f"  MISS {fault}")
        print(f"FAIL skew_table: {len(faults)} misses")
        return 1
    print(f"PASS skew_table: {len(rows) - 1} scheduled rows within {BOUND:.0f} ps of the balanced tree at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
