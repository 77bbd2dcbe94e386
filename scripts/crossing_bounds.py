#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+)(?: .*\[get_ports \{(\S+)\}\])?")
GENERATED = re.compile(r"^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\](?: -master_clock \[get_clocks \{(\S+)\}\])? -divide_by (\d+) ")
MAX_DELAY = re.compile(r"^set_max_delay\b")
BETWEEN = re.compile(r"^set_max_delay( -ignore_clock_latency)? -from \[get_clocks \{(\S+)\}\] -to \[get_clocks \{(\S+)\}\] ([0-9.]+)$")
FROM_PORTS = re.compile(r"^set_max_delay( -ignore_clock_latency)? -from (\[list .*\]|\[get_ports .*\]) ([0-9.]+)$")


def read_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if lines and lines[-1].endswith("\\"):
                lines[-1] = lines[-1][:-1].rstrip() + " " + line.lstrip()
            else:
                lines.append(line)
    return lines


def mode_periods(mode, lines, problems):
    periods = {}
    port_clocks = {}
    generated = []
    for line in lines:
        match = CLOCK.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            port_clocks[match.group(3)] = match.group(1)
            continue
        match = GENERATED.match(line)
        if match:
            generated.append(match.groups())
        elif line.startswith("create_generated_clock"):
            problems.append(f"{mode}: generated clock not read: {line}")
    for name, source, master, divide in generated:
        master = master or port_clocks.get(source)
        if master in periods:
            periods[name] = periods[master] * int(divide)
        else:
            problems.append(f"{mode}: generated clock {name} has no master period")
    return periods


# A bound between two clocks is at most the shorter period: a Gray pointer's step must land before its source
# launches the next one, and the entries behind it are read one destination period after it is sampled. A bound
# from ports is at most the mode's shortest period.
def check_mode(mode, path, problems):
    lines = read_lines(path)
    periods = mode_periods(mode, lines, problems)
    if not periods:
        problems.append(f"{mode}: no clock in {path}")
        return 0, 0
    shortest = min(periods.values())
    bounds = 0
    misses = 0
    for line in lines:
        if not MAX_DELAY.match(line):
            continue
        match = BETWEEN.match(line)
        if match:
            source, destination, value = match.group(2), match.group(3), float(match.group(4))
            if source not in periods or destination not in periods:
                problems.append(f"{mode}: unknown clock in {line}")
                continue
            limit = min(periods[source], periods[destination])
            label = f"{mode} {source} -> {destination}: {value:g} ps, at most {limit:g}"
        else:
            match = FROM_PORTS.match(line)
            if not match:
                problems.append(f"{mode}: bound not read: {line}")
                continue
            value = float(match.group(3))
            limit = shortest
            label = f"{mode} from ports: {value:g} ps, at most {limit:g}"
        bounds += 1
        if value > limit:
            misses += 1
            print(f"  MISS {label}")
        else:
            print(f"  ok   {label}")
    if bounds == 0:
        problems.append(f"{mode}: no maximum delay in {path}")
    return bounds, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True, help="MODE=resolved constraints")
    args = parser.parse_args()

    problems = []
    bounds = 0
    misses = 0
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        try:
            mode_bounds, mode_misses = check_mode(mode, path, problems)
        except OSError as error:
            problems.append(f"{mode}: cannot read {path}: {error}")
            continue
        bounds += mode_bounds
        misses += mode_misses

    for problem in problems:
        print(f"  {problem}")
    if misses or problems:
        print(f"FAIL crossing_bounds: {misses} bounds over their crossing's limit, {len(problems)} unread, "
              f"of {bounds} bounds")
        return 1
    print(f"PASS crossing_bounds: {bounds} bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
