#!/usr/bin/env python3
# Scan chain tracer

import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|dlxbn)_\d+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip()


def port_width(text, direction, name):
    match = re.search(rf"^\s*{direction}\s+\[(\d+):0\]\s+{name}\s*;", text, re.M)
    return int(match.group(1)) + 1 if match else 0


def read_netlist(path):
    sinks = defaultdict(list)
    drivers = {}
    scan_cells = {}
    aliases = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(2))] = net_name(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        if "SCD" in connections:
            scan_cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("X", "Q", "Q_N", "GCLK"):
                drivers[net] = (name, cell, pin)
            else:
                sinks[net].append((name, cell, pin))
        if PASS_THROUGH.match(cell) and "A" in connections and "X" in connections:
            drivers[connections["X"]] = (name, cell, "X")
    return sinks, scan_cells, aliases


# Walk one chain from its input port, through buffers, to its output port
def trace(index, sinks, scan_cells, aliases):
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    order = []
    while True:
        frontier = [net]
        found = []
        reached_out = False
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if aliases.get(current) == target or current == target:
                reached_out = True
            for name, cell, pin in sinks.get(current, []):
                if pin == "SCD" and name in scan_cells:
                    found.append(name)
                elif PASS_THROUGH.match(cell) and pin == "A":
                    frontier.extend(out for out in buffer_outputs.get(name, []))
        if len(found) > 1:
            fail(f"chain {index} forks after {len(order)} registers into {', '.join(found[:3])}")
        if not found:
            if not reached_out:
                fail(f"chain {index} is cut after {len(order)} registers (net {net})")
            return order
        if reached_out:
            fail(f"chain {index} reaches scan_out and a register after {len(order)} registers")
        name = found[0]
        if name in order:
            fail(f"chain {index} loops at {name}")
        order.append(name)
        net = scan_cells[name][1].get("Q")
        if net is None:
            fail(f"chain {index}: register {name} has no Q")


def read_buffers(path):
    outputs = defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and PASS_THROUGH.match(match.group(1)):
            connections = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            if "X" in connections:
                outputs[net_name(match.group(2))].append(connections["X"])
    return outputs


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: chains.py NETLIST LENGTHS_SVH")
    netlist, header = sys.argv[1:3]
    with open(netlist) as source:
        text = source.read()
    chain_count = port_width(text, "input", "scan_in")
    if chain_count == 0 or chain_count != port_width(text, "output", "scan_out"):
        fail(f"scan_in and scan_out do not match in {netlist}")
    sinks, scan_cells, aliases = read_netlist(netlist)
    buffer_outputs = read_buffers(netlist)
    print(f"scan_shift: {len(scan_cells)} scan registers in {netlist}")

    lengths = []
    on_chain = set()
    for index in range(chain_count):
        order = trace(index, sinks, scan_cells, aliases)
        lengths.append(len(order))
        on_chain.update(order)
        print(f"scan_shift: chain {index}, {len(order)} registers, last {order[-1] if order else '-'}")
        for position, name in enumerate(order, 1):
            if "_reset." in name:
                print(f"scan_shift:   reset synchroniser {name} at position {position}")

    missing = sorted(set(scan_cells) - on_chain)
    if missing:
        fail(f"{len(missing)} scan registers on no chain, such as {missing[0]}")

    with open(header, "w") as output:
        output.write(f"localparam int CHAINS = {chain_count};\n")
        packed = ", ".join(f"32'd{length}" for length in reversed(lengths))
        output.write(f"localparam bit [CHAINS*32-1:0] LENGTHS = {{{packed}}};\n")
