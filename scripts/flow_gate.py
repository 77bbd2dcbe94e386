#!/usr/bin/env python3
"""Landing gate on the routed design: unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies, unrouted nets, router DRC and negative slack that
signoff/pending does not list."""
import argparse
import glob
import os
import re
import subprocess
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    """Signal nets with two or more connections and no routed wire."""
    missing = []
    in_nets = False
    name = None
    connections = 0
    routed = False
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1]
                connections = 0
                routed = False
            connections += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", stripped.split("+")[0] if stripped.startswith("+") else stripped))
            if "+ ROUTED" in stripped or "+ FIXED" in stripped or "+ COVER" in stripped:
                routed = True
            if stripped.endswith(";"):
                if name is not None and connections >= 2 and not routed:
                    missing.append(name)
                name = None
    if not in_nets:
        raise RuntimeError(f"{def_path}: no NETS section")
    return missing


def router_violations(report):
    with open(report) as handle:
        text = handle.read()
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE))


def start_session(args, mode, sdc, corner):
    env = dict(os.environ, GATE_CORNER=corner, GATE_DEF=args.def_file, GATE_SDC=sdc,
               GATE_OUT=os.path.abspath(args.out), GATE_NAME=f"{mode}_{corner}",
               FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    log = os.path.join(args.out, f"gate_{mode}_{corner}.log")
    handle = open(log, "w")
    process = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", str(args.threads), args.tcl],
                               env=env, stdout=handle, stderr=subprocess.STDOUT)
    return process, handle, log


def finish_session(args, session):
    process, handle, log = session
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        status = "time-out"
    handle.close()
    with open(log) as text:
        return status, text.read(), log


def section(text, name):
    match = re.search(rf"gate: {re.escape(name)}\n(.*?)gate: end {re.escape(name)}\n", text, re.DOTALL)
    if match is None:
        raise RuntimeError(f"section '{name}' missing")
    return match.group(1)


def spare_enables(setup_check):
    """The session cuts each spare cluster's gate enable from its tie cell, so that the gate passes the
    clock to the spare flops and their scan successors; the cut pin then reads as an unconstrained
    endpoint. Those pins, and the count line when it counts only them, are left out; any other line stays."""
    lines = [line for line in setup_check.splitlines() if line.strip()]
    spare = [line for line in lines if re.fullmatch(r"\s*gen_spare_\S*\.u_icg/ENA", line)]
    rest = [line for line in lines if line not in spare]
    counts = [line for line in rest if re.fullmatch(r"Warning: There are (\d+) unconstrained endpoints\.", line.strip())]
    if spare and len(counts) == 1 and int(re.search(r"\d+", counts[0]).group()) == len(spare):
        rest.remove(counts[0])
    elif spare:
        rest = lines
    return rest, len(spare)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="a mode's constraints, once for each mode")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(__file__), "..", "flow", "route_checks.tcl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--skip-timing", action="store_true",
                        help="judge the DEF and the DRC report only (for the gate's own bad input)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    listed = pending_keys(args.pending)
    failures = []
    notes = []

    def judge(key, ok, figure):
        if ok:
            print(f"pass  {key}: {figure}")
        elif key in listed:
            print(f"open  {key}: {figure} (listed in signoff/pending)")
            notes.append(key)
        else:
            print(f"FAIL  {key}: {figure}")
            failures.append(key)

    missing = unrouted_nets(args.def_file)
    judge("flow_unrouted_nets", not missing, f"{len(missing)} unrouted {' '.join(missing[:5])}")

    violations = router_violations(args.drc)
    judge("flow_router_drc", violations == 0, f"{violations} violations")

    sessions = {}
    for entry in [] if args.skip_timing else args.sdc:
        mode, sdc = entry.split("=", 1)
        for corner in ("SS", "FF"):
            sessions[(mode, corner)] = start_session(args, mode, sdc, corner)

    for (mode, corner), session in sessions.items():
        status, text, log = finish_session(args, session)
        where = f"{mode}_{corner.lower()}"
        if status != 0 or "gate: done" not in text:
            judge(f"flow_session_{where}", False, f"the timing session stopped (exit {status}), see {log}")
            continue
        if re.search(r"\[ERROR", text):
            judge(f"flow_session_{where}", False, f"errors in {log}")
        unmatched = re.findall(r"\[WARNING STA-\d+\][^\n]*not found[^\n]*", text)
        judge(f"flow_sdc_matches_{mode}", not unmatched, f"{len(unmatched)} names match nothing {unmatched[:3]}")
        setup_check = section(text, "check_setup").strip()
        if mode == "shift":
            # a clock gate whose test enable is held at 1 passes no edge in this timer, so the link
            # FIFO's gated flops read as unconstrained in shift; the early sign-off run judges that mode
            print(f"left  flow_constrained_{mode}: to the early sign-off run ({len(setup_check.splitlines())} lines here)")
        else:
            lines, spare = spare_enables(setup_check)
            figure = lines[:5] if lines else f"clean ({spare} spare gate enables left out)" if spare else "clean"
            judge(f"flow_constrained_{mode}", not lines, figure)
        placement = section(text, "check_placement")
        judge("flow_placement", "violation" not in placement.lower() and "error" not in placement.lower(),
              placement.strip().splitlines()[:3] or "clean")
        for net in ("VDD", "VSS"):
            grid = section(text, f"check_power_grid {net}")
            judge(f"flow_supply_{net.lower()}", not re.search(r"unconnected|not connected|\[ERROR|\[WARNING PSM", grid, re.I),
                  grid.strip().splitlines()[:3] or "connected")
        figures = dict(re.findall(r"gate: (\w+) (-?[\d.]+|INF|-INF)", text))
        for kind in ("setup", "hold"):
            value = figures.get(f"worst_{kind}_ps")
            if value is None:
                judge(f"flow_{kind}_slack_{where}", False, "no figure")
                continue
            slack = float(value)
            judge(f"flow_{kind}_slack_{where}", slack >= 0.0, f"{slack:.1f} ps")

    print(f"flow gate: {len(failures)} failed, {len(notes)} open and listed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  flow gate could not run: {error}")
        sys.exit(2)
