#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def strip(text, names):
    for name in names:
        text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*?)\);", lambda m: m.group(1) + drop(m.group(2), name) + ");",
                      text, count=1, flags=re.S)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip_ports: no output {name} in the netlist")
    return text


def drop(ports, name):
    kept = [port for port in ports.split(",") if port.strip() != name]
    if len(kept) == len(ports.split(",")):
        raise SystemExit(f"strip_ports: {name} is not in the port list")
    return ",".join(kept)


if __name__ == "__main__":
    source, target, *names = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(strip(text, names))
