#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import LayoutError, placed_box, read_def, read_lef
from check_floorplan import Netlist, default_lefs

CLUSTER = re.compile(r"^(gen_spare_(core|loop|lnk|cfg)\[(\d+)\]\.u_spare)[./]")
REVISION = re.compile(r"^u_cfg\.u_revision[./]gen_bit\[(\d+)\]\.u_tie_(hi|lo)$")
LOOP_REGISTER = re.compile(r"^u_(tracker|arbiter)\.")
KIND_CLOCK = {"core": "clk_core", "loop": "clk_core", "lnk": "clk_lnk", "cfg": "clk_cfg"}
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(")


def is_spare(name):
    return bool(CLUSTER.match(name) or REVISION.match(name))


def read_netlist(path, top):
    """Leaf cells of a structural netlist, kept modules expanded with a slash as the layout writes them."""
    modules = defaultdict(list)
    module = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = re.match(r"module\s+([\w$]+)", line.strip()).group(1)
                continue
            if words[0] == "endmodule":
                module = None
                continue
            match = VERILOG_CELL.match(line)
            if module and match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[module].append((match.group(1), match.group(2).lstrip("\\")))
    if top not in modules:
        raise LayoutError(f"{path} holds no module {top}")
    cells = {}

    def expand(name, prefix):
        for master, instance in modules[name]:
            full = prefix + instance
            if master in modules:
                expand(master, full + "/")
            else:
                cells[full] = master
    expand(top, "")
    return cells


def check_cells(report, design, netlist_cells):
    wanted = {name: master for name, master in netlist_cells.items() if is_spare(name)}
    present = {name: c for name, c in design.components.items() if is_spare(name)}
    missing = sorted(set(wanted) - set(present))
    extra = sorted(set(present) - set(wanted))
    changed = []
    loose = []
    for name, master in wanted.items():
        component = present.get(name)
        if component is None:
            continue
        twin = SCAN_TWIN.match(master)
        expected = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}" if twin else master
        if component.master != expected:
            changed.append(f"{name} {master} -> {component.master}")
        if component.status != "FIXED":
            loose.append(name)
    kinds = defaultdict(set)
    for name in present:
        match = CLUSTER.match(name)
        if match:
            kinds[match.group(2)].add(match.group(1))
    report.line(f"spare cells: {len(wanted)} in the netlist, {len(present)} in the layout, "
                f"{len(present) - len(loose)} fixed; clusters " +
                ", ".join(f"{kind} {len(kinds[kind])}" for kind in KIND_CLOCK))
    report.item(not missing and not extra and not changed and not loose, "spare cells",
                f"{len(missing)} missing, {len(extra)} not in the netlist, {len(changed)} of another cell, "
                f"{len(loose)} not fixed" +
                "".join(f"; {text}" for text in (missing[:2] + extra[:2] + changed[:2] + loose[:2])))
    return present


def clusters_of(design, library):
    boxes = defaultdict(list)
    for name, component in design.components.items():
        match = CLUSTER.match(name)
        if match:
            boxes[match.group(1)].append(placed_box(component, library.macros[component.master]))
    centres = {}
    for cluster, parts in boxes.items():
        x1 = min(b[0] for b in parts)
        y1 = min(b[1] for b in parts)
        x2 = max(b[2] for b in parts)
        y2 = max(b[3] for b in parts)
        centres[cluster] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return centres


def registers_of(design, library):
    registers = {}
    for name, component in design.components.items():
        cell = library.macros[component.master]
        if cell.is_block() or is_spare(name) or component.master.startswith("ICG"):
            continue
        if any(pin.use == "CLOCK" for pin in cell.pins.values()):
            box = placed_box(component, cell)
            registers[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return registers


def farthest(registers, centres):
    worst = (0.0, None, None)
    distances = []
    for name, (x, y) in registers.items():
        cluster, distance = min(((c, math.hypot(x - cx, y - cy)) for c, (cx, cy) in centres.items()),
                                key=lambda pair: pair[1])
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name, cluster)
    distances.sort()
    return worst, distances


def check_distances(report, design, library, netlist, limits, loop_limits):
    centres = clusters_of(design, library)
    if not centres:
        report.item(False, "spare distance", "the layout holds no spare cluster")
        return
    registers = registers_of(design, library)
    loop_registers = {name: xy for name, xy in registers.items() if LOOP_REGISTER.match(name)}

    def of_kind(kinds):
        return {c: xy for c, xy in centres.items() if CLUSTER.match(c + ".").group(2) in kinds}

    def of_clock(clock):
        return {name: xy for name, xy in registers.items() if clock_of(netlist, name) == clock}

    rows = [("every register", registers, centres, limits),
            ("tracker and arbiter registers", loop_registers, centres, loop_limits),
            ("tracker and arbiter registers, SLVT clusters", loop_registers, of_kind(("loop",)), (0, 0)),
            ("clk_lnk registers, clk_lnk clusters", of_clock("clk_lnk"), of_kind(("lnk",)), (0, 0)),
            ("clk_cfg registers, clk_cfg clusters", of_clock("clk_cfg"), of_kind(("cfg",)), (0, 0))]
    report.line("")
    report.line(f"{'registers':46s} {'count':>6s} {'median_um':>9s} {'p99_um':>7s} {'max_um':>7s} "
                f"{'target':>11s}  farthest register and its nearest cluster")
    checked = []
    for title, members, targets, (p99_bound, max_bound) in rows:
        if not members or not targets:
            report.item(False, "spare distance", f"{title}: none in the layout")
            continue
        (worst, name, cluster), distances = farthest(members, targets)
        p99 = distances[int(0.99 * (len(distances) - 1))]
        target = "/".join(f"{bound:.1f}" if bound else "-" for bound in (p99_bound, max_bound))
        report.line(f"{title:46s} {len(members):6d} {distances[len(distances) // 2]:9.2f} "
                    f"{p99:7.2f} {worst:7.2f} {target:>11s}  {name} -> {cluster}")
        if p99_bound:
            checked.append((p99 <= p99_bound, f"{title}: 99% within {p99:.2f} um, limit {p99_bound:.1f}"))
        if max_bound:
            checked.append((worst <= max_bound, f"{title}: {worst:.2f} um at most, limit {max_bound:.1f}"))
    for ok, text in checked:
        report.item(ok, "spare distance", text)


def clock_of(netlist, instance):
    net = netlist.pin_net.get((instance, "CLK"))
    if net not in netlist.clock_cache:
        netlist.clock_cache[net] = clock_through(netlist, net)
    return netlist.clock_cache[net]


def clock_through(netlist, net):
    for _ in range(200):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, pin = drivers[0]
        if driver == "PIN":
            return pin
        if driver.endswith("u_clk_mux"):
            return "clk_cfg"
        cell = netlist.cell(driver)
        clocks = [name for name, p in cell.pins.items() if p.use == "CLOCK" and p.direction == "INPUT"]
        if netlist.master(driver).startswith(("SDF", "DFF")):
            return None
        inputs = clocks or netlist.signal_pins(driver, "INPUT")
        net = netlist.pin_net.get((driver, inputs[0]))
    return None


def tied(netlist, instance, pin, kind):
    drivers = netlist.drivers.get(netlist.pin_net.get((instance, pin)), [])
    return len(drivers) == 1 and drivers[0][0] != "PIN" and netlist.master(drivers[0][0]).startswith(kind)


def check_scan(report, design, netlist, used):
    chains = {}
    count = sum(1 for name in design.pins if name.startswith("scan_in["))
    for index in range(count):
        members = []
        net = netlist.port_net.get(f"scan_in[{index}]")
        while net is not None:
            successors = netlist.chain_successors(net)
            if len(successors) != 1 or successors[0][0] == "PIN":
                break
            instance = successors[0][0]
            if instance in members:
                break
            members.append(instance)
            net = netlist.output_net(instance)
        for position, instance in enumerate(members, 1):
            chains[instance] = (index, position, len(members))

    link_chains = {index for instance, (index, position, _) in chains.items()
                   if position == 1 and clock_of(netlist, instance) == "clk_lnk"}
    listing = []
    faults = []
    gates = 0
    for name, component in sorted(design.components.items()):
        match = CLUSTER.match(name)
        if not match:
            continue
        kind = match.group(2)
        if component.master.startswith("ICG"):
            gates += 1
            if not tied(netlist, name, "ENA", "TIEHI") or not tied(netlist, name, "SE", "TIELO"):
                faults.append(f"{name} is not tied open (ENA high, SE low)")
            if clock_of(netlist, name) != KIND_CLOCK[kind]:
                faults.append(f"{name} is clocked from {clock_of(netlist, name)}, not {KIND_CLOCK[kind]}")
            continue
        if not component.master.startswith(("SDF", "DFF")):
            continue
        clock = clock_of(netlist, name)
        chain, position, length = chains.get(name, (None, 0, 0))
        if clock != KIND_CLOCK[kind]:
            faults.append(f"{name} is clocked from {clock}, not {KIND_CLOCK[kind]}")
        if chain is None:
            faults.append(f"{name} is in no chain")
        elif (chain in link_chains) != (clock == "clk_lnk"):
            faults.append(f"{name} ({clock}) is in chain {chain}")
        if name in used:
            if tied(netlist, name, "D", "TIELO"):
                faults.append(f"{name} is listed as used but its D input is still tied low")
        elif not tied(netlist, name, "D", "TIELO"):
            faults.append(f"{name} has its D input untied")
        listing.append((clock or "none", match.group(1), name[len(match.group(1)) + 1:], chain, position, length,
                        component.x, component.y))
    flops_used = sum(1 for row in listing if f"{row[1]}.{row[2]}" in used)
    report.item(not faults and listing, "spare scan",
                f"{len(listing)} spare flops in the chains of their own clock, {len(listing) - flops_used} with D "
                f"tied low and {flops_used} used by a metal change, {gates} spare gates tied open"
                + "".join(f"; {text}" for text in faults[:3]))
    report.line("")
    report.line(f"{'clock':9s} {'cluster':28s} {'flop':22s} {'chain':>5s} {'position':>8s} {'length':>6s} "
                f"{'x_um':>8s} {'y_um':>8s}")
    for clock, cluster, flop, chain, position, length, x, y in sorted(listing, key=lambda row: (row[0], row[3] or 0, row[4])):
        report.line(f"{clock:9s} {cluster:28s} {flop:22s} {chain if chain is not None else '-':>5} {position:8d} "
                    f"{length:6d} {x:8.2f} {y:8.2f}")


class Report:
    def __init__(self, path):
        self.misses = []
        self.handle = open(path, "w") if path else None

    def line(self, text):
        print(text)
        if self.handle:
            self.handle.write(text + "\n")

    def item(self, ok, name, text):
        self.line(f"  {'ok  ' if ok else 'MISS'} {name}: {text}")
        if not ok:
            self.misses.append(name)


def main():
    parser = argparse.ArgumentParser(description="spare cells of a placed or routed DEF: count, distance and scan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--top", default="vru")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--report", help="the report file")
    parser.add_argument("--limit-um", type=float, default=0.0,
                        help="fail where a register lies farther from its nearest cluster")
    parser.add_argument("--p99-limit-um", type=float, default=0.0,
                        help="fail where more than 1%% of registers lie farther from their nearest cluster")
    parser.add_argument("--loop-limit-um", type=float, default=0.0,
                        help="fail where a tracker or arbiter register lies farther from its nearest cluster")
    parser.add_argument("--used", help="edit list of a metal change (instance,pin,net): the spare flops that it rewires")
    args = parser.parse_args()

    report = Report(args.report)
    try:
        library = read_lef(args.lef or default_lefs())
        design = read_def(args.def_file)
        netlist_cells = read_netlist(args.netlist, args.top)
        report.line(f"spare_report: {args.def_file} against {args.netlist}")
        netlist = Netlist(design, library)
        netlist.clock_cache = {}
        check_cells(report, design, netlist_cells)
        check_distances(report, design, library, netlist, (args.p99_limit_um, args.limit_um), (0, args.loop_limit_um))
        used = set()
        if args.used:
            with open(args.used) as handle:
                if handle.readline().strip() != "instance,pin,net":
                    raise ValueError(f"{args.used} has no instance,pin,net header")
                used = {line.split(",")[0] for line in handle if line.strip()}
            unknown = sorted(name for name in used if name not in design.components)
            if unknown:
                raise ValueError(f"cells of the edit list not in the layout: {' '.join(unknown[:3])}")
        check_scan(report, design, netlist, used)
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        report.line(f"FAIL spare_report: cannot check: {error}")
        return 2
    if report.misses:
        report.line(f"FAIL spare_report: {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    limited = any((args.limit_um, args.p99_limit_um, args.loop_limit_um))
    report.line("PASS spare_report: spare cells kept as synthesized and fixed, tied open, in the chains of their own clock"
                + (", every register within the distance limits" if limited else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
