# Netlist with SDF delays on its nets
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("sdf")
parser.add_argument("output")
parser.add_argument("--pick", choices=["min", "max"], required=True,
                    help="delay of the SDF triples, and the worst arc for each output")
args = parser.parse_args()

# Cells without timing arcs
PASSIVE = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")


def stop(reason):
    print(f"sdf_netlist: {reason}")
    print("sdf_netlist: FAIL")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pick_value(text):
    fields = text.split(":")
    if len(fields) == 1:
        fields = fields * 3
    if len(fields) != 3:
        raise ValueError(text)
    values = [float(field) for field in fields if field.strip()]
    if not values:
        return None
    return max(values) if args.pick == "max" else min(values)


def worse(old, new):
    if new is None:
        return old
    if old is None:
        return new
    return max(old, new) if args.pick == "max" else min(old, new)


# Read the SDF: cell arcs by instance and output pin, wire delays by load pin
cell_arcs = defaultdict(lambda: defaultdict(list))
wire_delay = {}
instance = None
counts = defaultdict(int)
delay_pattern = re.compile(r"\(([^()]*)\)")
try:
    stream = open(args.sdf)
except OSError as error:
    stop(f"cannot read {args.sdf}: {error}")
with stream:
    for number, line in enumerate(stream, 1):
        text = line.strip()
        try:
            if text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
                counts["cells"] += 1
            elif text.startswith("(INTERCONNECT "):
                words = text[len("(INTERCONNECT "):].split(None, 2)
                delays = [pick_value(value) for value in delay_pattern.findall(words[2])]
                wire_delay[(unescape(words[0]), unescape(words[1]))] = (delays[0], delays[-1])
                counts["interconnect"] += 1
            elif "(IOPATH " in text:
                body = text[text.index("(IOPATH ") + len("(IOPATH "):]
                if body.startswith("("):
                    edge, body = body.split(")", 1)
                    source = edge.split()[-1]
                else:
                    source, body = body.split(None, 1)
                output, body = body.split(None, 1)
                delays = [pick_value(value) for value in delay_pattern.findall(body)]
                cell_arcs[instance][unescape(output)].append((unescape(source), delays[0], delays[-1]))
                counts["iopath"] += 1
        except (IndexError, ValueError) as error:
            stop(f"{args.sdf}:{number}: cannot read '{text[:100]}' ({error})")
if not counts["iopath"]:
    stop(f"no IOPATH in {args.sdf}")
print(f"sdf_netlist: {args.sdf}: {counts['cells']} cells, {counts['iopath']} IOPATH, "
      f"{counts['interconnect']} INTERCONNECT, {args.pick} delays")


# Take the worst arc of each output, and only clock arcs where a cell has them
def output_delay(arcs):
    clocked = [arc for arc in arcs if arc[0].endswith("CLK")]
    rise = fall = None
    for _, arc_rise, arc_fall in clocked or arcs:
        rise = worse(rise, arc_rise)
        fall = worse(fall, arc_fall)
    rise = fall if rise is None else rise
    fall = rise if fall is None else fall
    return rise, fall


# Keep the space that ends an escaped name
def spaced(net):
    return net + " " if net.startswith("\\") else net


# Clamp a negative arc to zero, since Icarus takes no negative delay
def delay_text(rise, fall):
    return f"#({max(rise, 0.0):.3f}, {max(fall, 0.0):.3f})"


# Split a port connection into its bits, MSB first
def connection_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")], True
    return [expression], False


# Collect each load pin's wire delay, keyed by its instance and pin
loads = defaultdict(list)
for (source, load), delay in wire_delay.items():
    if "/" not in load:
        counts["port loads"] += 1
        continue
    load_instance, load_pin = load.rsplit("/", 1)
    loads[(load_instance, load_pin)].append(delay)

# Rewrite the instances, with a delayed wire on every timed output and on every load with a wire delay
try:
    text = open(args.netlist).read()
except OSError as error:
    stop(f"cannot read {args.netlist}: {error}")
instance_pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
statements = text.split(";")
annotated = set()
passive = set()
missing = []
output_count = 0
open_outputs = 0
load_count = 0
load_matched = 0
for index, statement in enumerate(statements):
    found = instance_pattern.match(statement)
    if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    master, instance_name, body = found.groups()
    name = unescape(instance_name[1:] if instance_name.startswith("\\") else instance_name)
    if master.startswith(PASSIVE):
        passive.add(name)
        continue
    annotated.add(name)
    outputs = cell_arcs.get(name)
    if outputs is None:
        missing.append(name)
        outputs = {}
    added = []
    parts = []
    written = set()
    for pin, expression in pin_pattern.findall(body):
        bits, is_concat = connection_bits(expression)
        for position, bit in enumerate(bits):
            bit_pin = f"{pin}[{len(bits) - 1 - position}]" if is_concat else pin
            written.add(bit_pin)
            if not bit or "'" in bit:
                open_outputs += bit_pin in outputs
                continue
            if bit_pin in outputs:
                rise, fall = output_delay(outputs[bit_pin])
                wire = f"sdf_out_{output_count}"
                output_count += 1
                added.append(f" wire {wire};\n assign {delay_text(rise, fall)} {spaced(bit)} = {wire};")
                bits[position] = wire
                continue
            delays = loads.get((name, bit_pin))
            if not delays:
                continue
            load_matched += 1
            rise = fall = None
            for delay_rise, delay_fall in delays:
                rise = worse(rise, delay_rise)
                fall = worse(fall, delay_fall)
            rise = fall if rise is None else rise
            fall = rise if fall is None else fall
            if rise is None or round(rise * 1000) == 0 and round(fall * 1000) == 0:
                continue
            wire = f"sdf_in_{load_count}"
            load_count += 1
            added.append(f" wire {wire};\n assign {delay_text(rise, fall)} {wire} = {spaced(bit)};")
            bits[position] = wire
        joined = "{" + ", ".join(spaced(bit) for bit in bits) + "}" if is_concat else spaced(bits[0])
        parts.append(f".{pin}({joined})")
    # A spare cell's output drives nothing, and the netlist leaves the pin out
    if name.startswith("spare_"):
        open_outputs += sum(1 for output in outputs if output not in written)
    statements[index] = ("\n" + "\n".join(added) + "\n " if added else "\n ") + \
        f"{master} {instance_name} (" + ",\n    ".join(parts) + ")"

if missing:
    stop(f"{len(missing)} cells have no IOPATH, for example {missing[0]}")
unknown = [name for name in cell_arcs if name not in annotated]
if unknown:
    stop(f"{len(unknown)} SDF cells are not in the netlist, for example {unknown[0]}")
timed_outputs = sum(len(outputs) for outputs in cell_arcs.values())
if output_count + open_outputs != timed_outputs:
    stop(f"{timed_outputs - output_count - open_outputs} SDF outputs are not in the netlist")
passive_loads = sum(1 for load_instance, _ in loads if load_instance in passive)
if load_matched + passive_loads != len(loads):
    stop(f"{len(loads) - load_matched - passive_loads} SDF load pins are not in the netlist")

# Write the new netlist
with open(args.output, "w") as stream:
    stream.write("// Netlist with SDF delays, written by scripts/sdf_netlist.py\n")
    stream.write(f"// from {args.netlist} and {args.sdf}, {args.pick} delays\n")
    stream.write("`timescale 1ns/1ps\n")
    stream.write(";".join(statements))

print(f"sdf_netlist: {len(annotated)} cells, {output_count} delayed outputs, {load_count} delayed loads "
      f"of {len(loads)} load pins, {passive_loads} antenna diode and {counts['port loads']} output-port loads left out")
print(f"sdf_netlist: wrote {args.output}")
print("sdf_netlist: PASS")
