#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (LayoutError, finish_rows, overlap, placed_box, placed_rect,
                       read_def, read_lef)
from flow_settings import read_settings

# targets of the specification
UTILIZATION_PCT = 62.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
PIN_LAYER = "M5"
SCAN_CHAINS = 16
MACROS = {"fakeregfile_128x64": 8, "fakeregfile_64x64": 18}

# the routed design must land within one point of the target, because the outline is locked at
# RTL freeze while each repair round still moves the routed cell area by a few hundred um2
ROUTED_BAND = (UTILIZATION_PCT - 1.0, UTILIZATION_PCT + 1.0)

# the tree, hold and timing repair come after placement and only add cells (8 to 24% of cell
# area on this kit), so a placed design may sit below the routed band, but not so far below
# that the routed one could never reach it
PLACED_BAND = (ROUTED_BAND[0] / 1.24, ROUTED_BAND[1])

# a pin edge needs room for bank select logic and about five hold buffers for each of some
# 200 inputs along 33.6 um, which is about 4 um at placement density
CHANNEL_UM = 5.0

CLOCK_CENTRE_SHARE = 0.05

NORTH_GROUPS = [("clk_lnk", "rst_lnk_n"), ("lnk_*",), ("tok_count",), ("req_*",), ("crd_*",), ("amo_*",)]
SOUTH_GROUPS = [("clk_core",), ("rst_core_n", "rst_cfg_n"), ("axi_*",), ("cfg_phase",), ("scan_*",)]

BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d|CKINVDC|CKBUF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SPARE_CELL = re.compile(r"^gen_spare_(core|loop|lnk|cfg)\[\d+\]\.u_spare[./]")


class Report:
    def __init__(self):
        self.misses = []

    def item(self, ok, name, text):
        print(f"  {'ok  ' if ok else 'MISS'} {name}: {text}")
        if not ok:
            self.misses.append(name)
        return ok


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def group_rank(name, groups):
    base = bus_base(name)
    for rank, patterns in enumerate(groups):
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return rank
    return None


def check_outline(report, design):
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    ratio = width / height
    report.item(abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "outline",
                f"die {width:.3f} x {height:.3f} um, {ratio:.4f}:1 (target {ASPECT}:1 "
                f"within {ASPECT_TOLERANCE * 100:.1f}%, north edge the long one)")


def check_utilization(report, design, library, core, stage):
    cell_area = 0.0
    macro_area = 0.0
    skipped = 0
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise LayoutError(f"cell {component.master} of {component.name} is not in the LEF files")
        if macro.is_block():
            macro_area += macro.area
        elif macro.is_physical_only():
            skipped += 1
        else:
            cell_area += macro.area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (cell_area + macro_area) / core_area
    low, high = ROUTED_BAND if stage == "routed" else PLACED_BAND
    report.item(low <= percent <= high, "utilization",
                f"{percent:.2f}% = ({cell_area:.1f} cells + {macro_area:.1f} macros) / {core_area:.1f} um2 core, "
                f"{skipped} fill, decap and tap cells left out (band {low:.1f} to {high:.1f}% at {stage} stage)")
    return percent


def macro_list(report, design, library):
    macros = []
    for component in design.components.values():
        macro = library.macros[component.master]
        if macro.is_block():
            if component.status not in ("PLACED", "FIXED", "COVER"):
                raise LayoutError(f"macro {component.name} is not placed")
            macros.append((component, macro, placed_box(component, macro)))
    counts = defaultdict(int)
    for component, macro, _ in macros:
        counts[macro.name] += 1
    report.item(dict(counts) == MACROS, "macros",
                ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none" +
                f" (plan: {', '.join(f'{count} {name}' for name, count in sorted(MACROS.items()))})")
    return macros


def check_halos(report, design, library, macros, settings_halo):
    if not macros:
        report.item(False, "keep-outs", "no macro placed")
        return
    missing = [component.name for component, _, _ in macros
               if component.halo is None and settings_halo is None]
    if missing:
        report.item(False, "keep-outs", f"no keep-out known for {len(missing)} macros ({missing[0]})")
        return
    zones = []
    for component, macro, box in macros:
        if component.halo is not None:
            left, bottom, right, top = component.halo
        else:
            left = right = settings_halo[0]
            bottom = top = settings_halo[1]
        zones.append((component.name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))

    intruders = []
    for component in design.components.values():
        macro = library.macros[component.master]
        if macro.is_block() or component.status == "UNPLACED":
            continue
        box = (component.x, component.y, component.x + macro.width, component.y + macro.height)
        for name, zone in zones:
            if overlap(box, zone):
                intruders.append((component.name, name))
    shown = ", ".join(f"{cell} in {zone}" for cell, zone in intruders[:3])
    report.item(not intruders, "keep-outs",
                f"{len(intruders)} cells inside the keep-outs of {len(zones)} macros" + (f" ({shown})" if shown else ""))


def check_macro_edges(report, core, macros):
    faults = []
    for component, macro, box in macros:
        edges = set()
        for pin in macro.pins.values():
            if pin.use not in ("SIGNAL", "CLOCK") or not pin.rects:
                continue
            for rect in pin.rects:
                x1, y1, x2, y2 = placed_rect(component, macro, rect[1:])
                near = {"west": x1 - box[0], "east": box[2] - x2, "south": y1 - box[1], "north": box[3] - y2}
                edges.add(min(near, key=near.get))
        if len(edges) != 1:
            faults.append(f"{component.name} has signal pins on {sorted(edges) or 'no edge'}")
            continue
        edge = edges.pop()
        strip = {
            "west": (box[0] - CHANNEL_UM, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + CHANNEL_UM, box[3]),
            "south": (box[0], box[1] - CHANNEL_UM, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + CHANNEL_UM),
        }[edge]
        inside = strip[0] >= core[0] - 1e-6 and strip[2] <= core[2] + 1e-6 and \
            strip[1] >= core[1] - 1e-6 and strip[3] <= core[3] + 1e-6
        if not inside:
            faults.append(f"{component.name} ({component.orient}) faces the core edge with its {edge} pins")
            continue
        for other, _, other_box in macros:
            if other is not component and overlap(strip, other_box):
                faults.append(f"{component.name} ({component.orient}) faces {other.name} with its {edge} pins")
                break
    shown = "; ".join(faults[:3])
    report.item(not faults, "macro orientation",
                f"{len(macros) - len(faults)} of {len(macros)} macros face a channel of {CHANNEL_UM} um "
                f"with their pin edge" + (f" ({shown})" if shown else ""))


def pin_centre(pin):
    if pin.x is None:
        raise LayoutError(f"pin {pin.name} is not placed")
    if not pin.rects:
        return pin.x, pin.y
    _, x1, y1, x2, y2 = pin.rects[0]
    return pin.x + (x1 + x2) / 2, pin.y + (y1 + y2) / 2


def check_pins(report, design, library, order_file):
    die_x1, die_y1, die_x2, die_y2 = design.die
    width = die_x2 - die_x1
    placed = {"north": [], "south": []}
    faults = []
    layers = defaultdict(int)
    top = library.layer_index(TOP_SIGNAL_LAYER)
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        x, y = pin_centre(pin)
        distance = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(distance, key=distance.get)
        if distance[edge] > 1.0:
            faults.append(f"{pin.name} is {distance[edge]:.2f} um inside the die")
            continue
        for layer in pin.layers:
            layers[layer] += 1
            if library.layer_index(layer) > top:
                faults.append(f"{pin.name} is on {layer}")
        north_rank = group_rank(pin.name, NORTH_GROUPS)
        south_rank = group_rank(pin.name, SOUTH_GROUPS)
        if north_rank is None and south_rank is None:
            faults.append(f"{pin.name} belongs to no edge of the plan")
        elif north_rank is not None and edge != "north":
            faults.append(f"{pin.name} is on the {edge} edge, not the north")
        elif south_rank is not None and edge != "south":
            faults.append(f"{pin.name} is on the {edge} edge, not the south")
        else:
            placed[edge].append((x, pin.name, north_rank if edge == "north" else south_rank))
    count = sum(len(pins) for pins in placed.values())
    report.item(not faults, "pin sides",
                f"{len(placed['north'])} north, {len(placed['south'])} south, layers "
                f"{', '.join(f'{k} {v}' for k, v in sorted(layers.items()))}" +
                (f"; {len(faults)} faults ({'; '.join(faults[:3])})" if faults else ""))
    report.item(set(layers) == {PIN_LAYER}, "pin layer", f"signal pins on {sorted(layers)}, plan {PIN_LAYER}")

    north = sorted(placed["north"])
    backwards = [(a[1], b[1]) for a, b in zip(north, north[1:]) if b[2] < a[2]]
    report.item(not backwards, "north order",
                "clk_lnk and rst_lnk_n, flits, tokens, requests, credits, atomic returns from west to east" +
                (f"; {backwards[0][1]} lies west of {backwards[0][0]}" if backwards else ""))

    clock = [x for x, name, _ in placed["south"] if name == "clk_core"]
    if clock:
        offset = clock[0] - (die_x1 + width / 2)
        report.item(abs(offset) <= CLOCK_CENTRE_SHARE * width, "clk_core",
                    f"{offset:+.2f} um from the south centre (allowed {CLOCK_CENTRE_SHARE * width:.1f})")
    else:
        report.item(False, "clk_core", "no clk_core pin on the south edge")

    if order_file:
        wanted = read_order(order_file)
        for edge in ("north", "south"):
            present = [name for _, name, _ in sorted(placed[edge])]
            listed = [name for side, name in wanted if side == edge]
            if not listed:
                report.item(False, f"{edge} pin order", f"{os.path.basename(order_file)} lists no {edge} pin")
                continue
            first = next((index for index, (a, b) in enumerate(zip(listed, present)) if a != b), None)
            detail = f"{len(present)} pins against {len(listed)} listed in {os.path.basename(order_file)}"
            if first is not None:
                detail += f"; position {first} holds {present[first]} where {listed[first]} is listed"
            elif len(listed) != len(present):
                detail += "; the lists differ in length"
            report.item(first is None and len(listed) == len(present), f"{edge} pin order", detail)
    return count


def read_order(path):
    try:
        with open(path) as handle:
            names = []
            for line in handle:
                words = line.split("#", 1)[0].split()
                if len(words) == 2 and words[0] in ("north", "south", "east", "west"):
                    names.append((words[0], words[1]))
                elif words:
                    raise LayoutError(f"cannot read the pin order line: {line.strip()}")
    except OSError as error:
        raise LayoutError(f"cannot read the pin order: {error}")
    if not names:
        raise LayoutError(f"the pin order {path} lists no pin")
    return names


def check_layers(report, design, library, settings):
    top = library.layer_index(TOP_SIGNAL_LAYER)
    faults = []
    found = []
    for name in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if name in settings.values:
            found.append(name)
            if library.layer_index(settings.values[name]) > top:
                faults.append(f"{name} = {settings.values[name]}")
    for kind, low, high in settings.routing_layers:
        found.append(f"set_routing_layers -{kind}")
        if library.layer_index(high) > top:
            faults.append(f"-{kind} {low}-{high}")
    if not found:
        report.item(False, "routing layers", "the settings give no top routing layer")
        return

    supply_layers = defaultdict(set)
    for net in design.special_nets.values():
        metal = set(net.layers)
        if net.use not in ("POWER", "GROUND") and metal & set(SUPPLY_ONLY_LAYERS):
            faults.append(f"special net {net.name} ({net.use}) on {sorted(metal & set(SUPPLY_ONLY_LAYERS))}")
        if net.use in ("POWER", "GROUND"):
            supply_layers[net.use].update(metal)
    for use in ("POWER", "GROUND"):
        missing = [layer for layer in SUPPLY_ONLY_LAYERS if layer not in supply_layers[use]]
        if missing:
            faults.append(f"no {use.lower()} straps on {', '.join(missing)}")
    report.item(not faults, "routing layers",
                f"signal up to {TOP_SIGNAL_LAYER} by {', '.join(found)}; supply on "
                f"{', '.join(sorted(supply_layers['POWER'] | supply_layers['GROUND'])) or 'nothing'}" +
                (f"; {'; '.join(faults[:4])}" if faults else ""))


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_net = {pin.name: pin.net for pin in design.pins.values()}
        self.port_direction = {pin.name: pin.direction for pin in design.pins.values()}
        for net in design.nets.values():
            for instance, pin in net.connections:
                if instance == "PIN":
                    if self.port_direction.get(pin) == "INPUT":
                        self.drivers[net.name].append(("PIN", pin))
                    else:
                        self.loads[net.name].append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise LayoutError(f"net {net.name} names the unknown instance {instance}")
                cell = library.macros.get(component.master)
                if cell is None or pin not in cell.pins:
                    raise LayoutError(f"pin {pin} of {instance} ({component.master}) is not in the LEF files")
                self.pin_net[(instance, pin)] = net.name
                if cell.pins[pin].direction == "OUTPUT":
                    self.drivers[net.name].append((instance, pin))
                elif cell.pins[pin].direction == "INPUT":
                    self.loads[net.name].append((instance, pin))
        self.root_cache = {}

    def master(self, instance):
        return self.design.components[instance].master

    def cell(self, instance):
        return self.library.macros[self.master(instance)]

    def is_buffer(self, instance):
        return bool(BUFFER_CELL.match(self.master(instance)))

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.cell(instance).pins.items()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

    def output_net(self, instance):
        outputs = self.signal_pins(instance, "OUTPUT")
        return self.pin_net.get((instance, outputs[0])) if len(outputs) == 1 else None

    def chain_successors(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif self.is_buffer(instance):
                    stack.append(self.output_net(instance))
                elif pin == "SI":
                    found.append((instance, pin))
        return found

    def clock_roots(self, net, depth=0):
        if net in self.root_cache:
            return self.root_cache[net]
        if depth > 200:
            raise LayoutError(f"the clock trace from {net} does not end")
        roots = set()
        for instance, pin in self.drivers.get(net, []):
            if instance == "PIN":
                roots.add(pin)
                continue
            cell = self.cell(instance)
            clocks = [name for name, pin in cell.pins.items() if pin.use == "CLOCK"]
            inputs = clocks if clocks else self.signal_pins(instance, "INPUT")
            for name in inputs:
                source = self.pin_net.get((instance, name))
                if source is not None:
                    roots |= self.clock_roots(source, depth + 1)
        self.root_cache[net] = frozenset(roots)
        return self.root_cache[net]

    def driven_from(self, net, port):
        inversions = 0
        for _ in range(200):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return inversions if pin == port else None
            if not self.is_buffer(instance):
                return None
            if self.master(instance).startswith(("INV", "CKINV")):
                inversions += 1
            inputs = self.signal_pins(instance, "INPUT")
            net = self.pin_net.get((instance, inputs[0]))
        return None


def check_scan(report, design, library):
    netlist = Netlist(design, library)
    registers = []
    clock_gates = []
    for name, component in design.components.items():
        cell = library.macros[component.master]
        if cell.is_block():
            continue
        if any(pin.use == "CLOCK" for pin in cell.pins.values()):
            if CLOCK_GATE_CELL.match(component.master):
                clock_gates.append(name)
            else:
                registers.append(name)
    scan_flops = [name for name in registers if "SI" in library.macros[design.components[name].master].pins]
    plain = sorted(set(registers) - set(scan_flops))
    report.item(not plain and scan_flops, "scan flops",
                f"{len(scan_flops)} of {len(registers)} registers have a scan input" +
                (f"; plain: {', '.join(plain[:3])}" if plain else ""))

    chained = {}
    chains = []
    faults = []
    for index in range(SCAN_CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in netlist.port_net or end not in netlist.port_net:
            faults.append(f"port {start} or {end} is missing")
            chains.append([])
            continue
        members = []
        net = netlist.port_net[start]
        while True:
            successors = netlist.chain_successors(net)
            if len(successors) != 1:
                where = members[-1] if members else start
                names = ", ".join(f"{i}/{p}" if i != "PIN" else p for i, p in successors[:3])
                faults.append(f"chain {index} forks or ends after {where}: {len(successors)} successors ({names})")
                break
            instance, pin = successors[0]
            if instance == "PIN":
                if pin != end:
                    faults.append(f"chain {index} ends at {pin}")
                elif not members:
                    faults.append(f"chain {index} holds no flop")
                break
            if instance in chained:
                faults.append(f"{instance} is in chains {chained[instance]} and {index}")
                break
            chained[instance] = index
            members.append(instance)
            outputs = netlist.signal_pins(instance, "OUTPUT")
            net = netlist.pin_net.get((instance, outputs[0])) if outputs else None
        chains.append(members)
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain ({unchained[0]})")
    lengths = [len(members) for members in chains]
    report.item(not faults, "scan chains",
                f"{sum(1 for n in lengths if n)} chains scan_in[i] to scan_out[i], lengths {min(lengths)} to "
                f"{max(lengths)}, {len(chained)} flops" + (f"; {'; '.join(faults[:3])}" if faults else ""))

    link_chains = []
    mixed = []
    unknown = []
    for index, members in enumerate(chains):
        roots = set()
        for instance in members:
            clock = netlist.pin_net.get((instance, "CLK"))
            found = netlist.clock_roots(clock) & {"clk_core", "clk_lnk"} if clock else set()
            if len(found) != 1:
                unknown.append(instance)
            roots |= found
        if "clk_lnk" in roots:
            link_chains.append(index)
            if roots != {"clk_lnk"}:
                mixed.append(index)
    report.item(link_chains and not mixed and not unknown, "clk_lnk chains",
                f"clk_lnk flops in chains {link_chains or 'none'}" +
                (f"; chains {mixed} mix clk_lnk with clk_core" if mixed else "") +
                (f"; {len(unknown)} flops reach no single clock port ({unknown[0]})" if unknown else ""))

    # an SRAM gate, whose clock output drives a macro, takes scan_mode; a spare cluster's gate is held open by
    # its own ties (enable high, test enable low); every other gate and flop takes scan_en
    def drives_macro(gate):
        clock = netlist.pin_net.get((gate, "GCLK"))
        return any(instance != "PIN" and netlist.cell(instance).is_block()
                   for instance, pin in netlist.loads.get(clock, []))

    def tied(instance, pin, cell):
        drivers = netlist.drivers.get(netlist.pin_net.get((instance, pin)), [])
        return len(drivers) == 1 and drivers[0][0] != "PIN" and netlist.master(drivers[0][0]).startswith(cell)

    sram_gates = [name for name in clock_gates if drives_macro(name)]
    spare_gates = [name for name in clock_gates if SPARE_CELL.match(name)]
    wrong = []
    for instance in scan_flops + clock_gates:
        if instance in spare_gates:
            if not (tied(instance, "ENA", "TIEHI") and tied(instance, "SE", "TIELO")):
                wrong.append(instance)
            continue
        net = netlist.pin_net.get((instance, "SE"))
        port = "scan_mode" if instance in sram_gates else "scan_en"
        inversions = netlist.driven_from(net, port) if net is not None else None
        if inversions is None or inversions % 2:
            wrong.append(instance)
    checked = len(scan_flops) + len(clock_gates) - len(sram_gates) - len(spare_gates)
    report.item(scan_flops and not wrong, "scan enable",
                f"{checked - len([name for name in wrong if name not in spare_gates])} of {checked} scan flops and "
                f"clock gates take SE from scan_en and the {len(sram_gates)} SRAM gates from scan_mode, through "
                f"buffers; {len(spare_gates) - len([name for name in wrong if name in spare_gates])} of "
                f"{len(spare_gates)} spare gates are tied open" +
                (f"; not {', '.join(wrong[:3])}" if wrong else ""))


def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise LayoutError("FLOW_HOME is not set and no --lef was given")
    base = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
    return [os.path.join(base, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--settings", action="append", default=[], help="flow settings, make or Tcl")
    parser.add_argument("--pin-order", help="lines of edge and pin name, west to east on each edge")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    args = parser.parse_args()

    report = Report()
    try:
        library = read_lef(args.lef or default_lefs())
        design = read_def(args.def_file)
        finish_rows(design, library)
        settings = read_settings(args.settings)
        core = settings.core_area() or design.core_box()
        rows = design.core_box()
        if rows[0] < core[0] - 1e-3 or rows[1] < core[1] - 1e-3 or rows[2] > core[2] + 1e-3 or rows[3] > core[3] + 1e-3:
            raise LayoutError(f"rows {rows} reach outside the core area {core} of the settings")

        die = settings.die_area()
        if die and any(abs(a - b) > 1e-3 for a, b in zip(die, design.die)):
            raise LayoutError(f"the die {design.die} is not the DIE_AREA {die} of the settings")

        print(f"check_floorplan: {args.def_file} ({args.stage}), {len(design.components)} instances")
        check_outline(report, design)
        percent = check_utilization(report, design, library, core, args.stage)
        macros = macro_list(report, design, library)
        check_halos(report, design, library, macros, settings.macro_halo())
        check_macro_edges(report, core, macros)
        check_pins(report, design, library, args.pin_order)
        check_layers(report, design, library, settings)
        check_scan(report, design, library)
    except (LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_floorplan: cannot check: {error}")
        return 2

    if report.misses:
        print(f"FAIL check_floorplan: utilization {percent:.2f}%, {len(report.misses)} misses: {', '.join(report.misses)}")
        return 1
    print(f"PASS check_floorplan: utilization {percent:.2f}%, outline, keep-outs, macros, pins, layers and scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
