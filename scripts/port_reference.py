#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# the timing ECO's own extraction read hold on the scan inputs up to 1.8 ps more optimistic than sign-off's
# on release 2.0's layout
DEFAULT_ALLOWANCE_PS = 2.0

PORTS = re.compile(r"^scan_in\[\d+\]$")


class ReportError(Exception):
    pass


def read_report(folder, mode, slow, fast):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise ReportError(f"{path} has no checks")
    for name in ("slack", "clocks"):
        if not isinstance(checks.get(name), dict) or checks[name].get("status") not in ("pass", "fail"):
            raise ReportError(f"{path} has no finished '{name}' check")
    # the timing facts hold one worst slack for register and output paths together
    worst = {}
    for item in checks["slack"].get("items", []):
        for side, corner in (("setup", slow), ("hold", fast)):
            if item.get("name") in (f"{side}/{mode}/{corner}", f"output_{side}/{mode}/{corner}"):
                found = re.match(r"([-\d.]+) ns", item.get("text", ""))
                if not found:
                    raise ReportError(f"{path}: cannot read the slack of {item['name']}")
                worst[side] = min(worst.get(side, math.inf), 1000.0 * float(found.group(1)))
    if len(worst) != 2:
        raise ReportError(f"{path}: the slack check has no setup/{mode}/{slow} or hold/{mode}/{fast}")
    return checks["clocks"].get("figures", {}), worst


def read_timing(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    sinks = {}
    references = {}
    delays = {}
    slacks = {}
    worst = {}
    ended = False
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "sink":
                    sinks.setdefault(fields[1], {})[fields[2]] = 1000.0 * float(fields[3])
                elif kind == "reference":
                    references[fields[1]] = fields[2]
                elif kind == "sdc" and fields[1] == "set_input_delay" and "-min" in fields:
                    port = fields[-1].split(":", 1)[1]
                    if PORTS.match(port) and "-reference_pin" in fields:
                        clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                        pin = fields[fields.index("-reference_pin") + 1].split(":", 1)[1]
                        delays[port] = (clock, pin, 1000.0 * float(fields[2]))
                elif kind == "slack" and PORTS.match(fields[6]):
                    slacks[(fields[1], fields[6])] = (fields[5], 1000.0 * float(fields[4]))
                elif kind == "worst":
                    worst[fields[1]] = 1000.0 * float(fields[2])
                elif kind == "end":
                    ended = True
    except (OSError, IndexError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if not ended:
        raise ReportError(f"{path} stops before its end line")
    if not sinks or not references or not delays:
        raise ReportError(f"{path} has no register arrivals, no reference registers or no scan input delays")
    return {"sinks": sinks, "references": references, "delays": delays, "slacks": slacks, "worst": worst}


def clock_of(pin, timing):
    for clock, pins in timing["sinks"].items():
        if pin in pins:
            return clock
    raise ReportError(f"{pin} is no register clock pin of any clock")


def flow_references(path):
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{(\S+)\}\]")
    try:
        with open(path) as stream:
            for line in stream:
                match = pattern.search(line)
                if match:
                    found[match.group(1)] = match.group(2)
    except OSError as error:
        raise ReportError(str(error))
    if not found:
        raise ReportError(f"{path} sets no input delay from a reference pin")
    return found


def main():
    parser = argparse.ArgumentParser(description="scan input hold margin from the spread of sign-off's reference registers")
    parser.add_argument("signoff", help="output folder of a sign-off run that holds the timing check")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--allowance", type=float, default=DEFAULT_ALLOWANCE_PS, help="ps")
    parser.add_argument("--flow-sdc", help="constraints written by the flow after the tree, with its own reference pins")
    args = parser.parse_args()
    slow, fast = args.slow, args.fast

    try:
        figures, report_worst = read_report(args.signoff, args.mode, slow, fast)
        timing = {corner: read_timing(args.signoff, args.mode, corner) for corner in (slow, fast)}
        for side, corner, key in (("setup", slow, "max"), ("hold", fast, "min")):
            if abs(timing[corner]["worst"].get(key, math.inf) - report_worst[side]) > 0.5:
                raise ReportError(f"the {corner} timing facts and report.json disagree on the worst {side} slack")
        frozen = flow_references(args.flow_sdc) if args.flow_sdc else {}

        # mean and references of each clock that a scan input counts from
        ports = sorted(timing[fast]["delays"], key=lambda name: int(name[8:-1]))
        clocks = sorted({timing[fast]["delays"][port][0] for port in ports})
        spreads = {}
        for clock in clocks:
            arrivals = {corner: timing[corner]["sinks"].get(clock, {}) for corner in (slow, fast)}
            common = set(arrivals[slow]) & set(arrivals[fast])
            if not common:
                raise ReportError(f"no register of {clock} has an arrival at both corners")
            mean = {}
            for corner in (slow, fast):
                mean[corner] = sum(arrivals[corner].values()) / len(arrivals[corner])
                key = f"clock_arrival_{clock}_{args.mode}_{corner}_ns"
                if key not in figures:
                    raise ReportError(f"report.json has no figure {key}")
                if abs(1000.0 * figures[key]["value"] - mean[corner]) > 0.05:
                    raise ReportError(f"{key} does not match the mean of the {corner} register arrivals")
            signoff_slow = timing[slow]["references"][clock]
            signoff_fast = timing[fast]["references"][clock]
            both = min(sorted(common), key=lambda pin: max(abs(arrivals[corner][pin] - mean[corner]) for corner in (slow, fast)))
            candidates = [("sign-off's slow reference", signoff_slow), ("nearest the mean at both corners", both)]
            if clock in frozen:
                candidates.append(("the flow's written constraints", frozen[clock]))
            print(f"{clock}: mean {mean[slow]:.2f} ps at {slow}, {mean[fast]:.2f} ps at {fast}; "
                  f"sign-off counts from {signoff_slow} at {slow} and {signoff_fast} at {fast}")
            base = arrivals[fast][signoff_fast]
            spread = 0.0
            for label, pin in candidates:
                if pin not in common:
                    raise ReportError(f"{pin} has no arrival at both corners")
                late = arrivals[fast][pin] - base
                spread = max(spread, late)
                print(f"  {label}: {pin} at {arrivals[slow][pin]:.2f} / {arrivals[fast][pin]:.2f} ps, "
                      f"{late:+.2f} ps against sign-off's {fast} reference")
            spreads[clock] = spread
            margin = math.ceil(spread + args.allowance - 1e-9)
            print(f"  margin at {fast}: spread {spread:.2f} ps + allowance {args.allowance:.2f} ps, so {margin} ps")

        # each scan input against its chain head
        print()
        print(f"{'input':<12} {'chain head':<46} {'clock':<8} "
              f"{'ref ' + slow:>7} {'head':>7} {'skew':>6} {'ref ' + fast:>7} {'head':>7} {'skew':>6} "
              f"{'setup ' + slow:>9} {'hold ' + fast:>8} {'margin':>6}")
        for port in ports:
            clock, reference, _ = timing[fast]["delays"][port]
            row = []
            head = None
            for corner in (slow, fast):
                corner_clock, corner_reference, _ = timing[corner]["delays"].get(port, (None, None, None))
                if corner_clock != clock:
                    raise ReportError(f"{port} counts from {corner_clock} at {corner} and from {clock} at {fast}")
                side = "max" if corner == slow else "min"
                if (side, port) not in timing[corner]["slacks"]:
                    raise ReportError(f"no {side} path from {port} at {corner}")
                end, slack = timing[corner]["slacks"][(side, port)]
                pin = end.rsplit("/", 1)[0] + "/CLK"
                if head not in (None, pin):
                    raise ReportError(f"{port} ends at {head} and at {pin}")
                head = pin
                head_clock = clock_of(pin, timing[corner])
                start = timing[corner]["sinks"][clock][corner_reference]
                arrival = timing[corner]["sinks"][head_clock][pin]
                row.append((start, arrival, arrival - start, slack))
            (start_slow, head_slow, skew_slow, setup), (start_fast, head_fast, skew_fast, hold) = row
            print(f"{port:<12} {head[:-4]:<46} {head_clock:<8} "
                  f"{start_slow:7.2f} {head_slow:7.2f} {skew_slow:+6.2f} {start_fast:7.2f} {head_fast:7.2f} {skew_fast:+6.2f} "
                  f"{setup:9.2f} {hold:8.2f} {spreads[clock] + args.allowance:6.2f}")
    except KeyError as error:
        print(f"FAIL port_reference: cannot read: no entry for {error}")
        return 2
    except (ReportError, ValueError) as error:
        print(f"FAIL port_reference: cannot read: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
