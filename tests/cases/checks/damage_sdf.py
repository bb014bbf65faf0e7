# SDF fault for the shift run with layout delays
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("damaged")
parser.add_argument("--late", type=float, default=5.0, help="extra clock delay in ns")
args = parser.parse_args()

lines = open(args.sdf).read().split("\n")
interconnect = re.compile(r"^(\s*\(INTERCONNECT )(\S+) (\S+) (.*)\)$")

# Find a scan flop whose scan input comes straight from another flop's Q
victim = None
for line in lines:
    found = interconnect.match(line)
    if found and found.group(2).endswith("/Q") and found.group(3).endswith("/SCD"):
        victim = found.group(3)[:-len("/SCD")]
        source = found.group(2)[:-len("/Q")]
        break
if victim is None:
    sys.exit("damage_sdf: no flop-to-flop scan link")

# Delay the clock at that flop, so that its scan input changes before it samples
count = 0
for number, line in enumerate(lines):
    found = interconnect.match(line)
    if found and found.group(3) == victim + "/CLK":
        delays = re.sub(r"\(([-\d.]+)(?::([-\d.]*):([-\d.]+))?\)",
                        lambda value: "({0:.3f}:{0:.3f}:{0:.3f})".format(float(value.group(1)) + args.late),
                        found.group(4))
        lines[number] = f"{found.group(1)}{found.group(2)} {found.group(3)} {delays})"
        count += 1
if count != 1:
    sys.exit(f"damage_sdf: {count} clock wires into {victim}")
open(args.damaged, "w").write("\n".join(lines))
print(f"damage_sdf: clock of {victim} {args.late:.1f} ns late, behind {source}")
