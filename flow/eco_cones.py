#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, and the new fan-in cones.

Cones are compared at register, macro and port boundaries, with leaves matched by name. Cones of the
same structure are taken as equal; the others are proved equal or different by an SMT solver, because
a change in shared logic alters the structure of many cones whose function stays the same.
"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL eco_cones: {message}")
    sys.exit(1)


# liberty
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


CELL = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
SEQUENTIAL = re.compile(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, match.start())
            body = text[match.start():end]
            pins = {}
            for pin in PIN.finditer(body):
                pin_body = body[pin.start():group_end(body, pin.start())]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": bool(SEQUENTIAL.search(body))}
    missing = wanted - set(cells)
    if missing:
        fail(f"no Liberty view for {sorted(missing)[:5]}")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", int(token)))
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


# netlist
def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs, outputs, instances = [], [], {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "wire"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [name.strip() for name in match.group(5).split(",")]
            bits = []
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            if word == "input":
                inputs += bits
            elif word == "output":
                outputs += bits
            continue
        if word == "assign":
            fail(f"assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        name = match.group(2).lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [bit for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = normal_net(bit)
            elif net:
                connections[pin] = normal_net(net)
        instances[name] = (match.group(1), connections)
    return inputs, outputs, instances


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    constant = re.fullmatch(r"1'[bh]([01])", net)
    if constant:
        return f"1'b{constant.group(1)}"
    if "{" in net or "," in net:
        fail(f"concatenations are not read: {net}")
    return net.replace(" ", "")


def pin_of(cell, pin):
    """Direction and function of a pin or of a bus pin's bit."""
    if pin in cell["pins"]:
        return cell["pins"][pin]
    return cell["pins"].get(pin.split("[")[0], ("", None))


class Netlist:
    def __init__(self, path, cells, skip_empty=False):
        self.inputs, self.outputs, self.instances = parse_netlist(path)
        if skip_empty:
            self.instances = {name: entry for name, entry in self.instances.items() if entry[1]}
        self.cells = cells
        self.driver = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin_of(self.cells[master], pin)[0] == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("inst", name, pin)
        self.key_of = {}
        self.values = {}
        self.support = {}

    def boundary(self, master):
        cell = self.cells[master]
        outputs = [function for direction, function in cell["pins"].values() if direction == "output"]
        return cell["sequential"] or not outputs or any(function is None for function in outputs)

    def sinks(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if self.boundary(master):
                for pin, net in connections.items():
                    if pin_of(self.cells[master], pin)[0] == "input":
                        found[(name, pin)] = net
        for name in self.outputs:
            found[("port", name)] = name
        return found

    def leaf(self, net):
        """A cone's leaf for a net, or None for a net driven by a combinational cell."""
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        master = self.instances[driver[1]][0]
        if self.boundary(master):
            return ("reg", driver[1], driver[2])
        function = self.cells[master]["pins"][driver[2]][1]
        if function.strip() in ("0", "1"):
            return ("const", int(function.strip()))
        return None

    def key(self, net, intern):
        """Structural identity of a net's cone, shared between netlists through intern."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.key_of:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.key_of[current] = intern.setdefault(leaf, len(intern))
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            master, connections = self.instances[name]
            inputs = sorted((p, n) for p, n in connections.items() if pin_of(self.cells[master], p)[0] == "input")
            waiting = [n for _, n in inputs if n not in self.key_of]
            if waiting:
                stack += waiting
                continue
            structure = ("gate", self.cells[master]["pins"][pin][1], tuple((p, self.key_of[n]) for p, n in inputs))
            self.key_of[current] = intern.setdefault(structure, len(intern))
            stack.pop()
        return self.key_of[net]

    def cone(self, net, reuse=None):
        """Combinational instances and leaves of a net's fan-in cone. A net found in the released layout
        (reuse: net to the layout's driver) is taken from there and ends the cone."""
        gates, leaves, seen, stack = set(), {}, set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is None and reuse and current != net and current in reuse:
                leaf = ("gate",) + reuse[current]
            if leaf is not None:
                leaves[current] = leaf
                continue
            name = self.driver[current][1]
            gates.add(name)
            master, connections = self.instances[name]
            stack += [n for p, n in connections.items() if pin_of(self.cells[master], p)[0] == "input"]
        return gates, leaves


def cone_nets(netlist, net):
    """Every net of a fan-in cone, leaves included."""
    nets, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        if netlist.leaf(current) is None:
            master, connections = netlist.instances[netlist.driver[current][1]]
            stack += [n for p, n in connections.items() if pin_of(netlist.cells[master], p)[0] == "input"]
    return nets


# solver
def smt_symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


def smt_tree(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(tree[1], pins)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_tree(tree[1], pins)} {smt_tree(tree[2], pins)})"


def smt_definitions(netlist, prefix, nets, lines, declared, functions):
    done = set()
    order = []
    for net in nets:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                done.add(current)
                symbol = smt_symbol("leaf " + " ".join(str(part) for part in leaf))
                if leaf[0] == "const":
                    lines.append(f"(define-fun {smt_symbol(prefix + current)} () Bool {'true' if leaf[1] else 'false'})")
                else:
                    if symbol not in declared:
                        declared.add(symbol)
                        lines.append(f"(declare-const {symbol} Bool)")
                    lines.append(f"(define-fun {smt_symbol(prefix + current)} () Bool {symbol})")
                continue
            _, name, pin = netlist.driver[current]
            master, connections = netlist.instances[name]
            inputs = [n for p, n in connections.items() if pin_of(netlist.cells[master], p)[0] == "input"]
            if not expanded:
                stack.append((current, True))
                stack += [(n, False) for n in inputs if n not in done]
                continue
            done.add(current)
            function = netlist.cells[master]["pins"][pin][1]
            if function not in functions:
                functions[function] = parse_function(function)
            pins = {p: smt_symbol(prefix + n) for p, n in connections.items()}
            lines.append(f"(define-fun {smt_symbol(prefix + current)} () Bool {smt_tree(functions[function], pins)})")
            order.append(current)


def evaluate(tree, pins, mask):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], pins, mask) & mask
    left, right = evaluate(tree[1], pins, mask), evaluate(tree[2], pins, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


SIGNATURE_BITS = 256


def leaf_value(leaf):
    if leaf[0] == "const":
        return (1 << SIGNATURE_BITS) - 1 if leaf[1] else 0
    return int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest(), "big")


def fold(netlist, nets, found, at_leaf, at_gate):
    """Walk each net's fan-in cone from its leaves, keeping a result for every net in found."""
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                found[current] = at_leaf(leaf)
                stack.pop()
                continue
            _, name, pin = netlist.driver[current]
            master, connections = netlist.instances[name]
            inputs = {p: n for p, n in connections.items() if pin_of(netlist.cells[master], p)[0] == "input"}
            waiting = [n for n in inputs.values() if n not in found]
            if waiting:
                stack += waiting
                continue
            found[current] = at_gate(master, pin, inputs)
            stack.pop()
    return found


def signatures(netlist, nets, functions):
    """Values of nets under the same random leaf values in every netlist."""
    mask = (1 << SIGNATURE_BITS) - 1
    values = netlist.values

    def at_gate(master, pin, inputs):
        function = netlist.cells[master]["pins"][pin][1]
        if function not in functions:
            functions[function] = parse_function(function)
        return evaluate(functions[function], {p: values[n] for p, n in inputs.items()}, mask)

    return fold(netlist, nets, values, leaf_value, at_gate)


SUPPORT_LIMIT = 64


def supports(netlist, nets):
    """Leaves of each net's cone, or None past SUPPORT_LIMIT leaves."""
    found = netlist.support

    def at_leaf(leaf):
        return frozenset() if leaf[0] == "const" else frozenset([leaf])

    def at_gate(master, pin, inputs):
        union = set()
        for n in inputs.values():
            if found[n] is None:
                return None
            union |= found[n]
        return None if len(union) > SUPPORT_LIMIT else frozenset(union)

    return fold(netlist, nets, found, at_leaf, at_gate)


def solve(solver, work, lines, count):
    with open(work, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if count == 0:
        return []
    result = subprocess.run([solver, work], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != count or any(answer not in ("sat", "unsat") for answer in answers):
        fail(f"the solver answered {len(answers)} of {count} points: {' '.join(answers[:5])} {result.stderr[:200]}")
    return answers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--work", required=True, help="file for the solver's input")
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout ECO")
    parser.add_argument("--layout", required=True, help="final netlist of the released layout")
    parser.add_argument("--prefix", required=True)
    arguments = parser.parse_args()

    masters = set()
    for path in (arguments.base, arguments.new):
        masters |= {master for master, _ in parse_netlist(path)[2].values()}
    cells = read_cells(arguments.lib, masters)
    base = Netlist(arguments.base, cells)
    new = Netlist(arguments.new, cells)

    base_sinks, new_sinks = base.sinks(), new.sinks()
    if set(base_sinks) != set(new_sinks):
        fail(f"the netlists' registers, macro pins or ports differ: {sorted(set(base_sinks) ^ set(new_sinks))[:5]}")
    intern = {}
    different = [sink for sink in sorted(new_sinks)
                 if base.key(base_sinks[sink], intern) != new.key(new_sinks[sink], intern)]
    for netlist, sinks in ((base, base_sinks), (new, new_sinks)):
        for sink in different:
            _, leaves = netlist.cone(sinks[sink])
            undriven = [net for net, leaf in leaves.items() if leaf[0] == "undriven"]
            if undriven:
                fail(f"undriven net {undriven[0]} in the cone of {sink}")

    # each structural difference is decided by the solver
    lines, declared, functions = ["(set-option :produce-models false)"], set(), {}
    smt_definitions(base, "b ", [base_sinks[s] for s in different], lines, declared, functions)
    smt_definitions(new, "n ", [new_sinks[s] for s in different], lines, declared, functions)
    for sink in different:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {smt_symbol('b ' + base_sinks[sink])} {smt_symbol('n ' + new_sinks[sink])})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    answers = solve(arguments.solver, arguments.work, lines, len(different))
    changed = [sink for sink, answer in zip(different, answers) if answer == "sat"]
    print(f"eco_cones: {len(new_sinks)} sinks, {len(different)} with another structure, {len(changed)} changed")
    for sink in changed:
        print(f"  changed {sink[0]}/{sink[1]}")
    if any(sink[0] == "port" for sink in changed):
        fail("an output port's cone changed; the ECO script reconnects register and macro pins only")
    if not changed:
        fail("no register changed")

    # the new cones, with their leaves named as the layout names them
    # Nets of the released layout that compute a net of the new cones are read where they stand, so
    # the copy holds only the logic that the change needs and the layout's sized and buffered logic
    # serves the rest. Candidates share a random-simulation signature and are proved by the solver.
    layout_masters = {master for master, connections in parse_netlist(arguments.layout)[2].values() if connections}
    cells.update(read_cells(arguments.lib, layout_masters - set(cells)))
    layout = Netlist(arguments.layout, cells, skip_empty=True)
    functions = {}
    new_nets = set()
    for sink in changed:
        new_nets |= cone_nets(new, new_sinks[sink])
    signatures(new, new_nets, functions)
    supports(new, new_nets)
    driven = [net for net in layout.driver if layout.driver[net][0] == "inst"]
    signatures(layout, driven, functions)
    supports(layout, driven)
    by_value = defaultdict(list)
    for net in driven:
        if layout.support[net] is not None:
            by_value[(layout.values[net], layout.support[net])].append(net)
    roots = {new_sinks[sink] for sink in changed}
    pairs = []
    for net in sorted(new_nets - roots):
        if new.leaf(net) is None and new.support[net] is not None:
            pairs += [(net, candidate) for candidate in sorted(by_value.get((new.values[net], new.support[net]), []))[:64]]
    lines, declared = ["(set-option :produce-models false)"], set()
    smt_definitions(new, "n ", sorted({net for net, _ in pairs}), lines, declared, functions)
    smt_definitions(layout, "l ", sorted({candidate for _, candidate in pairs}), lines, declared, functions)
    for net, candidate in pairs:
        lines += ["(push 1)", f"(assert (not (= {smt_symbol('n ' + net)} {smt_symbol('l ' + candidate)})))", "(check-sat)", "(pop 1)"]
    answers = solve(arguments.solver, arguments.work + ".layout", lines, len(pairs))
    reuse = {}
    for (net, candidate), answer in zip(pairs, answers):
        if answer == "unsat" and net not in reuse:
            reuse[net] = layout.driver[candidate][1:]
    print(f"eco_cones: {len(pairs)} candidate nets of the layout tried, {len(reuse)} nets of the new cones found there")

    gates, leaves = set(), {}
    for sink in changed:
        cone_gates, cone_leaves = new.cone(new_sinks[sink], reuse)
        gates |= cone_gates
        leaves.update(cone_leaves)
    prefix = arguments.prefix
    with open(arguments.plan, "w") as handle:
        handle.write(f"# written by flow/eco_cones.py from {arguments.new}\n")
        handle.write("set eco_leaves {\n")
        for net in sorted(leaves):
            handle.write("  {" + " ".join("{" + str(part) + "}" for part in (net,) + leaves[net]) + "}\n")
        handle.write("}\nset eco_cells {\n")
        for name in sorted(gates):
            master, connections = new.instances[name]
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{{{prefix}{name}}} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_sinks {\n")
        for sink in changed:
            handle.write(f"  {{{{{sink[0]}}} {sink[1]} {{{new_sinks[sink]}}}}}\n")
        handle.write("}\n")
    reused = sum(1 for leaf in leaves.values() if leaf[0] == "gate")
    print(f"eco_cones: {len(gates)} cells in the new cones, {len(leaves)} leaves, {reused} of them released gates")


if __name__ == "__main__":
    main()
