# Netlist change of eco1
import argparse
import json
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of the release")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--patch", required=True, help="synthesized read patch of apb_regs")
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--patterns", type=int, default=1 << 16)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def fail(message):
    print(f"derive: {message}: FAIL")
    sys.exit(1)


# Read pin directions and functions of the kit's cells
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if found:
            cell = cells.setdefault(found.group(1), {"outputs": {}, "inputs": set()})
            continue
        found = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
        if found and cell is not None:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if found and pin is not None:
            if found.group(1) == "output":
                cell["outputs"][pin] = None
            else:
                cell["inputs"].add(pin)
            continue
        found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if found and pin is not None and pin in cell["outputs"]:
            cell["outputs"][pin] = found.group(1)
    return cells


LIBRARY = read_liberty(args.liberty)
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dllr|slgcp|lgcp)|^RM_IHPSG13_")


# Read a flat Yosys netlist into cells and net drivers
def read_netlist(path):
    text = open(path).read()
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    cells = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
        if master.startswith("RM_IHPSG13_"):
            macro = LIBRARY.setdefault(master, {"outputs": {}, "inputs": set()})
            for pin in pins:
                if "DOUT" in pin:
                    macro["outputs"][pin] = None
                else:
                    macro["inputs"].add(pin)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;{}]+);", text, re.M):
        aliases[left.lstrip("\\")] = right.strip().lstrip("\\")
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in LIBRARY:
            fail(f"{path}: cell {name} of unknown master {master}")
        for pin, net in pins.items():
            if pin in LIBRARY[master]["outputs"]:
                drivers[net] = (name, pin)
    return {"inputs": inputs, "outputs": outputs, "cells": cells, "drivers": drivers, "aliases": aliases}


old = read_netlist(args.old)
new = read_netlist(args.new)
patch = read_netlist(args.patch)
print(f"derive: {len(old['cells'])} cells in the release netlist, {len(new['cells'])} in the patched one")


def is_sequential(master):
    return bool(SEQUENTIAL.search(master))


# Simulate a netlist's combinational logic over random patterns. Register outputs, macro outputs,
# gated clocks and inputs are the leaves, named by their register or port so that both netlists
# share them.
def leaf_name(netlist, net):
    if net in netlist["inputs"]:
        return "port:" + net
    driver = netlist["drivers"].get(net)
    if driver is None:
        return "undriven:" + net
    name, pin = driver
    return f"pin:{name}/{pin}"


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    return compile(expression, function, "eval")


COMPILED = {}


def evaluate(netlist, values, mask):
    order = []
    state = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values or state.get(current) == 2:
                stack.pop()
                continue
            driver = netlist["drivers"].get(current)
            if driver is None or is_sequential(netlist["cells"][driver[0]][0]):
                values[current] = leaves.setdefault(leaf_name(netlist, current), random.getrandbits(args.patterns))
                stack.pop()
                continue
            master, pins = netlist["cells"][driver[0]]
            pending = [pins[pin] for pin in LIBRARY[master]["inputs"] if pins.get(pin) not in values]
            if state.get(current) == 1 or not pending:
                function = LIBRARY[master]["outputs"][driver[1]]
                if function is None:
                    fail(f"no function for {master}/{driver[1]}")
                if function not in COMPILED:
                    COMPILED[function] = to_python(function)
                scope = {pin: values[pins[pin]] for pin in LIBRARY[master]["inputs"] if pin in pins}
                values[current] = eval(COMPILED[function], {}, scope) & mask
                state[current] = 2
                stack.pop()
            else:
                state[current] = 1
                stack.extend(pending)

    return visit


# Compare every register, clock gate and macro input and every output port of both netlists
random.seed(args.seed)
leaves = {}
mask = (1 << args.patterns) - 1


def compare_points(netlist):
    points = {}
    for name, (master, pins) in netlist["cells"].items():
        if not is_sequential(master):
            continue
        for pin, net in pins.items():
            if pin in LIBRARY[master]["inputs"] and pin not in ("CLK", "A_CLK", "B_CLK"):
                points[f"{name}/{pin}"] = net
    for port in netlist["outputs"]:
        net = netlist["aliases"].get(port, port)
        points["port:" + port] = net
    return points


old_points = compare_points(old)
new_points = compare_points(new)
old_values = {"1'h0": 0, "1'h1": mask, "1'b0": 0, "1'b1": mask}
new_values = dict(old_values)
old_visit = evaluate(old, old_values, mask)
new_visit = evaluate(new, new_values, mask)
changed = []
for point in sorted(set(old_points) & set(new_points)):
    old_visit(old_points[point])
    new_visit(new_points[point])
    if old_values[old_points[point]] != new_values[new_points[point]]:
        changed.append(point)
added = sorted({point.split("/")[0] for point in set(new_points) - set(old_points)})
removed = sorted({point.split("/")[0] for point in set(old_points) - set(new_points)})
print(f"derive: {len(set(old_points) & set(new_points))} points compared over {args.patterns} random patterns")
print(f"derive: {len(changed)} changed: {' '.join(changed)}")
print(f"derive: {len(added)} new registers: {' '.join(added)}")
if removed:
    fail(f"registers of the release missing from the patched netlist: {' '.join(removed)}")

# The read patch covers the read data and error registers of apb_regs, and nothing else may change
read_regs = {}
for name in old["cells"]:
    found = re.match(r"apb_prdata\[(\d+)\]\$", name)
    if found:
        read_regs[int(found.group(1))] = name
    if re.match(r"apb_pslverr\$", name):
        error_reg = name
covered = {f"{read_regs[bit]}/D" for bit in range(16)} | {f"{error_reg}/D"}
if not set(changed) <= covered:
    fail(f"changed points outside the read patch: {' '.join(sorted(set(changed) - covered))}")
if len(changed) < 3:
    fail("the read data shows no change, so the comparison did not see the new register")


# Copy a new register's fan-in cone, down to registers, ports and ties of the release
def new_leaf(net):
    if net in new["inputs"]:
        return {"port": net}
    driver = new["drivers"].get(net)
    if driver is None:
        fail(f"undriven net {net} in the patched netlist")
    name, pin = driver
    master = new["cells"][name][0]
    if master.startswith("sg13g2_tie"):
        return {"tie": 1 if master == "sg13g2_tiehi" else 0}
    if is_sequential(master) and name in old["cells"]:
        return {"pin": f"{name}/{pin}"}
    return None


# Index the release's gates by master and inputs, so that a copied gate that the release already has
# (the reset bypass mux, the capture enable) is taken from the release instead
def old_ref(net):
    if net in old["inputs"]:
        return ("port", net)
    name, pin = old["drivers"].get(net, (None, None))
    if name is None:
        return ("undriven", net)
    master = old["cells"][name][0]
    if master.startswith("sg13g2_tie"):
        return ("tie", 1 if master == "sg13g2_tiehi" else 0)
    if is_sequential(master):
        return ("pin", f"{name}/{pin}")
    return ("net_name", net)


def gate_key(master, pins, ref):
    inputs = tuple(sorted((pin, ref(net)) for pin, net in pins.items() if pin in LIBRARY[master]["inputs"]))
    return (master, inputs)


release_gates = {}
for name, (master, pins) in old["cells"].items():
    outputs = [pin for pin in pins if pin in LIBRARY[master]["outputs"]]
    if is_sequential(master) or master.startswith("sg13g2_tie") or len(outputs) != 1:
        continue
    release_gates.setdefault(gate_key(master, pins, old_ref), pins[outputs[0]])


def as_tuple(reference):
    (kind, value), = reference.items()
    return (kind, value)


cells = []
copied = {}
nets = {}
reused = []


def net_ref(net):
    if net in nets:
        return nets[net]
    leaf = new_leaf(net)
    if leaf is not None:
        nets[net] = leaf
        return leaf
    name, pin = new["drivers"][net]
    master, pins = new["cells"][name]
    if not is_sequential(master):
        inputs = {pin: net_ref(source) for pin, source in pins.items() if pin in LIBRARY[master]["inputs"]}
        # A loop through a new register may have reached this net already
        if net in nets:
            return nets[net]
        if all("net" not in reference for reference in inputs.values()):
            key = (master, tuple(sorted((pin, as_tuple(reference)) for pin, reference in inputs.items())))
            if key in release_gates:
                nets[net] = {"net_name": release_gates[key]}
                reused.append(release_gates[key])
                return nets[net]
    nets[net] = {"net": f"eco1_net_{len(nets)}"}
    copy(name)
    return nets[net]


def copy(name):
    if name in copied:
        return
    master, pins = new["cells"][name]
    copied[name] = True
    entry = {"name": name if is_sequential(master) else f"eco1_cell_{len(cells)}", "master": master,
             "source": name, "pins": {}}
    cells.append(entry)
    for pin, net in sorted(pins.items()):
        if pin in ("CLK",):
            driver = new["drivers"].get(net)
            entry["pins"][pin] = {"clock": net if driver is None else f"{driver[0]}/{driver[1]}"}
        else:
            entry["pins"][pin] = net_ref(net)


for name in added:
    copy(name)

# Insert the read patch between each changed register's old data input and its D pin
patch_ports = {}
for bit in range(12):
    patch_ports[f"paddr[{bit}]"] = {"port": f"apb_paddr[{bit}]"}
patch_ports["psel"] = {"port": "apb_psel"}
patch_ports["pwrite"] = {"port": "apb_pwrite"}
valid_reg, valid_pin = old["drivers"].get("stat_valid", (None, None))
if valid_reg is None or not is_sequential(old["cells"][valid_reg][0]):
    fail("stat_valid is not a register output")
patch_ports["stat_valid"] = {"pin": f"{valid_reg}/{valid_pin}"}
for bit in range(16):
    count_net = f"stat_wgt_count[{bit}]"
    name, pin = new["drivers"].get(count_net, (None, None))
    if name not in added:
        fail(f"{count_net} is not driven by a new register")
    patch_ports[f"count[{bit}]"] = net_ref(count_net)
    patch_ports[f"read_d[{bit}]"] = {"old_d": read_regs[bit]}
    patch_ports[f"read_next[{bit}]"] = {"net": f"eco1_read_next_{bit}"}
patch_ports["error_d"] = {"old_d": error_reg}
patch_ports["error_next"] = {"net": "eco1_error_next"}

patch_nets = {}
for name, (master, pins) in patch["cells"].items():
    entry = {"name": f"eco1_read_{len(cells)}", "master": master, "source": "read_patch." + name, "pins": {}}
    for pin, net in sorted(pins.items()):
        if net in patch_ports:
            entry["pins"][pin] = patch_ports[net]
        elif net in patch["aliases"] and patch["aliases"][net] in patch_ports:
            entry["pins"][pin] = patch_ports[patch["aliases"][net]]
        else:
            entry["pins"][pin] = patch_nets.setdefault(net, {"net": f"eco1_read_net_{len(patch_nets)}"})
    cells.append(entry)
for port, net in patch["aliases"].items():
    if port in patch_ports and net in patch_ports:
        fail(f"read patch output {port} is a plain copy of {net}")
rewire = [{"inst": read_regs[bit], "pin": "D", "net": patch_ports[f"read_next[{bit}]"]} for bit in range(16)]
rewire.append({"inst": error_reg, "pin": "D", "net": patch_ports["error_next"]})
driven = {}
for entry in cells:
    for pin, reference in entry["pins"].items():
        if "net" in reference and pin in LIBRARY[entry["master"]]["outputs"]:
            driven[reference["net"]] = driven.get(reference["net"], 0) + 1
for entry in cells:
    for pin, reference in entry["pins"].items():
        if "net" in reference and driven.get(reference["net"]) != 1:
            fail(f"net {reference['net']} at {entry['name']}/{pin} has {driven.get(reference['net'], 0)} drivers")
for item in rewire:
    if item["net"]["net"] not in driven:
        fail(f"read patch output for {item['inst']} has no driver")

# List the release's registers clocked straight from each clock that a new register takes
clock_groups = {}
for entry in cells:
    reference = entry["pins"].get("CLK")
    if reference is None or reference["clock"] in clock_groups:
        continue
    clock = reference["clock"]
    if clock in old["inputs"]:
        clock_net = clock
    else:
        name, pin = clock.split("/")
        clock_net = old["cells"][name][1][pin]
    clock_groups[clock] = sorted(name for name, (master, pins) in old["cells"].items()
                                 if master.startswith("sg13g2_dfrbp") and pins.get("CLK") == clock_net)
    if not clock_groups[clock]:
        fail(f"no register of the release on clock {clock}")
    print(f"derive: clock {clock}: {len(clock_groups[clock])} registers of the release")

json.dump({"cells": cells, "rewire": rewire, "changed": changed, "added": added, "clock_groups": clock_groups},
          open(args.out, "w"), indent=1)
masters = {}
for entry in cells:
    masters[entry["master"]] = masters.get(entry["master"], 0) + 1
print(f"derive: {len(reused)} gates taken from the release: {' '.join(reused)}")
print(f"derive: {len(cells)} cells to add, {len(rewire)} register inputs to move: "
      + " ".join(f"{count} {master}" for master, count in sorted(masters.items())))
print(f"derive: PASS, written {args.out}")
