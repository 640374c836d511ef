import argparse
import fnmatch
import json
import re

# the logic that a functional ECO copies from the patched netlist into the released database: every register
# that the released design lacks, and the fan-in cone of every register whose cone reaches one of them
parser = argparse.ArgumentParser()
parser.add_argument("patched")
parser.add_argument("released")
parser.add_argument("out")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--also", action="append", default=[], help="registers whose cones are copied as well")
arguments = parser.parse_args()
patched_file, released_file, out_file, lef_files = arguments.patched, arguments.released, arguments.out, arguments.lefs

identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)"
part_select = re.compile(r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def read_lef_directions(files):
    directions = {}
    for file in files:
        master = None
        pin = None
        for line in open(file):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def read_netlist(file):
    text = open(file).read()
    module = text[text.index("module "):]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", module, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    vectors = {}
    for high, low, names in re.findall(r"^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+([^;]+);", module, re.M):
        for name in names.split(","):
            vectors[net_name(name)] = (int(high), int(low))
    if re.search(r"^\s*assign\s", module, re.M):
        raise SystemExit(f"eco_cones: {file} has assign statements, which this reader does not take")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.([A-Za-z0-9_]+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", value):
                raise SystemExit(f"eco_cones: constant {value} on {name}/{pin} in {file}")
            elif part_select.fullmatch(value):
                base, high, low = part_select.fullmatch(value).groups()
                for bit in range(int(low), int(high) + 1):
                    pins[f"{pin}[{bit - int(low)}]"] = f"{net_name(base)}[{bit}]"
            elif net_name(value) in vectors:
                high, low = vectors[net_name(value)]
                for bit in range(low, high + 1):
                    pins[f"{pin}[{bit - low}]"] = f"{net_name(value)}[{bit}]"
            else:
                pins[pin] = net_name(value)
        cells[net_name(name)] = (master, pins)
    return ports, cells


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_register(master):
    return re.match(r"^(S?DFFHQN|SDFH|DFFH)", master) is not None


directions = read_lef_directions(lef_files)
patched_ports, patched = read_netlist(patched_file)
released_ports, released = read_netlist(released_file)

for name, (master, pins) in patched.items():
    if master not in directions:
        raise SystemExit(f"eco_cones: no LEF for {master} ({name})")

# drivers and loads of the patched netlist
driver = {}
for port, direction in patched_ports.items():
    if direction == "input":
        driver[port] = ("port", port)
for name, (master, pins) in patched.items():
    for pin, net in pins.items():
        direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            raise SystemExit(f"eco_cones: {master} has no pin {pin}")
        if direction == "OUTPUT":
            if net in driver:
                raise SystemExit(f"eco_cones: net {net} has two drivers")
            driver[net] = ("cell", name, pin)

# registers by name, without the suffix that synthesis gives each register's cell type
released_registers = {}
released_others = set()
for name, (master, pins) in released.items():
    if is_register(master):
        released_registers[register_name(name)] = name
    else:
        released_others.add(name)

patched_registers = {name for name, (master, pins) in patched.items() if is_register(master)}
new_registers = sorted(name for name in patched_registers if register_name(name) not in released_registers)
kept = {register_name(name) for name in patched_registers}
missing = sorted(name for name in released_registers if name not in kept)


def boundary(name):
    master = patched[name][0]
    return is_register(master) or master.startswith(("ICG", "fakeram", "hpt_lane"))


def cone(net):
    cells = set()
    leaves = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        if source[0] == "port" or boundary(source[1]):
            leaves.add(net)
            continue
        cells.add(source[1])
        master, pins = patched[source[1]]
        for pin, input_net in pins.items():
            if directions[master].get(pin) == "INPUT":
                pending.append(input_net)
    return cells, leaves


new_outputs = {pins["QN"] for name, (master, pins) in patched.items() if name in new_registers}

# every register whose cone reaches a new register is changed; other endpoints must not change
copied = set()
changed = []
for name in sorted(patched_registers):
    cells, leaves = cone(patched[name][1]["D"])
    also = any(fnmatch.fnmatchcase(register_name(name), pattern) for pattern in arguments.also)
    if name in new_registers or leaves & new_outputs or also:
        copied |= cells
        if name not in new_registers:
            changed.append(name)
for name, (master, pins) in patched.items():
    if is_register(master) or name in copied:
        continue
    if boundary(name) or master.startswith("ICG"):
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT" and cone(net)[1] & new_outputs:
                raise SystemExit(f"eco_cones: input {name}/{pin} changes, which this ECO does not take")
for port, direction in patched_ports.items():
    if direction == "output" and cone(port)[1] & new_outputs:
        raise SystemExit(f"eco_cones: output {port} changes, which this ECO does not take")

# each net by where it comes from in the released database
nets = {}


def describe(net):
    if net in nets:
        return
    source = driver[net]
    if source[0] == "port":
        nets[net] = {"kind": "port", "name": net}
    elif source[1] in copied or source[1] in new_registers:
        nets[net] = {"kind": "new"}
    elif is_register(patched[source[1]][0]):
        nets[net] = {"kind": "existing", "inst": released_registers[register_name(source[1])], "pin": source[2]}
    elif source[1] in released_others:
        nets[net] = {"kind": "existing", "inst": source[1], "pin": source[2]}
    else:
        raise SystemExit(f"eco_cones: {net} comes from {source[1]}, which the released database lacks")


cells = []
for name in sorted(copied):
    master, pins = patched[name]
    connections = []
    for pin, net in sorted(pins.items()):
        describe(net)
        connections.append([pin, net])
    cells.append({"name": name, "master": master, "pins": connections})
registers = []
for name in new_registers:
    master, pins = patched[name]
    describe(pins["D"])
    describe(pins["QN"])
    registers.append({"name": name, "master": master, "d": pins["D"], "qn": pins["QN"]})
endpoints = []
for name in changed:
    net = patched[name][1]["D"]
    describe(net)
    endpoints.append({"inst": released_registers[register_name(name)], "d": net})

json.dump({"registers": registers, "changed": endpoints, "cells": cells, "nets": nets, "missing": missing},
          open(out_file, "w"), indent=1)
print(f"eco_cones: {len(new_registers)} new registers {new_registers}")
print(f"eco_cones: {len(changed)} changed registers, {len(cells)} cells in their cones, {len(nets)} nets")
print(f"eco_cones: {len(missing)} released registers not in the patched netlist {missing[:10]}")
if missing:
    raise SystemExit("eco_cones: the patched netlist lacks released registers")
