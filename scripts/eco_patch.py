#!/usr/bin/env python3
"""Logic of a functional ECO, taken from the resynthesized netlist.

The registers that the new netlist adds to one module, with the gates of
their fan-in cones, are written as a Tcl file for the ECO stage. A cone ends
at a register or at a port of the module. Nets that the released layout
already has are named by how the stage finds them there: the output of a
register that both netlists share, an input pin of a released gate on the
same port net, or a port of the top.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "module"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def module_text(path, module):
    text = Path(path).read_text()
    found = re.search(r"^module " + re.escape(module) + r"\(.*?^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"eco_patch: no module {module} in {path}")
    return found.group(0)


def read_cells(path, module):
    body = module_text(path, module)
    if re.search(r"^\s+assign ", body, re.M):
        sys.exit(f"eco_patch: {module} in {path} has assign statements, which the patch does not carry")
    cells = {}
    for master, name, connections in CELL.findall(body):
        if master in DECLARATIONS:
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(connections)}
        cells[clean(name)] = (master, pins)
    return cells


def instance_ports(path, module, instance):
    """Port bit of an instance -> the net of the parent that it is on."""
    body = module_text(path, module)
    found = re.search(r"^\s+\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", body, re.S | re.M)
    if not found:
        sys.exit(f"eco_patch: no instance {instance} in {module}")
    ports = {}
    for pin, net in PIN.findall(found.group(1)):
        pin = clean(pin)
        if net.startswith("{"):
            bits = [clean(bit) for bit in net.strip("{} ").split(",")]
            for index, bit in enumerate(reversed(bits)):
                ports[f"{pin}[{index}]"] = bit
        else:
            ports[pin] = clean(net)
    return ports


def is_register(master):
    return master.startswith("DFF")


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driven:
                    sys.exit(f"eco_patch: net {net} has two drivers")
                driven[net] = name
    return driven


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL, synthesized again")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="hierarchical name of the module in the layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the new gates and nets")
    parser.add_argument("--by-hand", action="append", default=[],
                        help="a new register whose D input the stage builds itself")
    parser.add_argument("--port-net", action="append", default=[],
                        help="a port of the module whose nets the stage needs in full")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    released = read_cells(args.released, args.module)
    patched = read_cells(args.patched, args.module)
    driven = drivers(patched)
    released_loads = {}
    for name, (master, pins) in sorted(released.items()):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                released_loads.setdefault(net, (name, pin))
    released_registers = {name for name, (master, _) in released.items() if is_register(master)}
    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and name not in released_registers)
    gone = sorted(released_registers - {n for n, (m, _) in patched.items() if is_register(m)})
    if gone:
        sys.exit(f"eco_patch: the patched netlist lost registers: {' '.join(gone)}")
    if not new_registers:
        sys.exit("eco_patch: the patched netlist adds no register")

    # fan-in cones of the new registers
    gates = set()
    unknown = sorted(set(args.by_hand) - set(new_registers))
    if unknown:
        sys.exit(f"eco_patch: {' '.join(unknown)} is not a new register")
    stack = [patched[name][1]["D"] for name in new_registers if name not in args.by_hand]
    while stack:
        net = stack.pop()
        cell = driven.get(net)
        if cell is None or cell in gates or is_register(patched[cell][0]):
            continue
        gates.add(cell)
        stack.extend(net for pin, net in patched[cell][1].items() if pin not in OUTPUT_PINS)

    # how the stage finds each net
    parent_ports = instance_ports(args.patched, args.top, args.instance)
    sources = {}
    for cell in sorted(gates) + new_registers:
        for pin, net in patched[cell][1].items():
            if cell in args.by_hand and pin == "D":
                continue
            if net in sources:
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                sys.exit(f"eco_patch: {cell} pin {pin} is tied to {net}, which the patch does not carry")
            driver = driven.get(net)
            if driver in gates or driver in new_registers:
                sources[net] = ("new", f"{args.instance}/{args.prefix}{net.lstrip('_')}")
            elif driver is not None:
                if driver not in released_registers:
                    sys.exit(f"eco_patch: net {net} comes from {driver}, neither new nor a released register")
                sources[net] = ("register", f"{args.instance}/{escaped(driver)}")
            elif net in released_loads:
                load, load_pin = released_loads[net]
                sources[net] = ("load", f"{args.instance}/{escaped(load)}", load_pin)
            elif net in parent_ports:
                sources[net] = ("port", parent_ports[net])
            else:
                sys.exit(f"eco_patch: no source for the port net {net}")

    for port in args.port_net:
        bits = sorted(net for net in released_loads if net == port or net.startswith(port + "["))
        if not bits:
            sys.exit(f"eco_patch: no released gate reads {port}")
        for net in bits:
            load, load_pin = released_loads[net]
            sources.setdefault(net, ("load", f"{args.instance}/{escaped(load)}", load_pin))

    def net_name(net):
        return sources[net][1] if sources[net][0] == "new" else net

    lines = [
        f"# Generated by scripts/eco_patch.py from {args.patched}",
        f"# against {args.released}; do not edit.",
        "set eco_registers {",
    ]
    for name in new_registers:
        master, pins = patched[name]
        connections = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in sorted(pins.items())
                               if not (name in args.by_hand and pin == "D"))
        lines.append(f"  {{{{{args.instance}/{escaped(name)}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for name in sorted(gates):
        master, pins = patched[name]
        connections = " ".join(f"{pin} {{{net_name(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{args.instance}/{args.prefix}{name.lstrip('_')}}} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net, source in sorted(sources.items()):
        if source[0] == "new":
            lines.append(f"  {{{{{source[1]}}} new}}")
        else:
            lines.append(f"  {{{{{net}}} {source[0]} " + " ".join(f"{{{part}}}" for part in source[1:]) + "}")
    lines.append("}")
    args.out.write_text("\n".join(lines) + "\n")

    kinds = Counter(source[0] for source in sources.values())
    masters = Counter(patched[name][0] for name in gates)
    print(f"eco_patch: {len(new_registers)} registers, {len(gates)} gates, nets: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("eco_patch: gates by master: " + ", ".join(f"{m} {c}" for m, c in masters.most_common()))


if __name__ == "__main__":
    main()
