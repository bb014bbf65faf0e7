# View faults for port_timing
import argparse
import re
import shutil
import sys
from pathlib import Path

FAULTS = ["missing_file", "stray_port", "broken_group", "truncated", "no_arcs", "short_index"]
SLOW = "bfw_func_slow_1p08V_125C.lib"
EARLY = "bfw_func_fast_1p32V_m40C_early.lib"

parser = argparse.ArgumentParser()
parser.add_argument("good", type=Path)
parser.add_argument("damaged", type=Path)
parser.add_argument("--fault", choices=FAULTS, required=True)
args = parser.parse_args()

if not (args.good / SLOW).is_file():
    sys.exit(f"damage_views: no {SLOW} in {args.good}")
if args.damaged.exists():
    shutil.rmtree(args.damaged)
shutil.copytree(args.good, args.damaged)


def edit(name, old, new):
    path = args.damaged / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"damage_views: {old!r} is not found once in {path}")
    path.write_text(text.replace(old, new))


# Drop every timing group of the ports whose names match a pattern
def drop_timing(name, pattern):
    path = args.damaged / name
    kept = []
    port = None
    depth = 0
    dropped = 0
    for line in path.read_text().split("\n"):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            port = found.group(1)
        if depth == 0 and re.match(r"\s*timing\(\) \{$", line) and re.fullmatch(pattern, port or ""):
            depth = 1
            dropped += 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        kept.append(line)
    if not dropped:
        sys.exit(f"damage_views: no timing group of {pattern} in {path}")
    path.write_text("\n".join(kept))
    return dropped


if args.fault == "missing_file":
    (args.damaged / EARLY).unlink()
    print(f"damage_views: {EARLY} removed")
elif args.fault == "stray_port":
    edit(SLOW, 'pin("test_mode")', 'pin("dbg_probe")')
    print("damage_views: test_mode renamed dbg_probe in the slow view")
elif args.fault == "broken_group":
    edit(SLOW, 'values("1.16, 1.40", "1.30, 1.50");', 'values("1.16, 1.40", "1.30, 1.50";')
    print("damage_views: ch_valid setup table left without its closing parenthesis")
elif args.fault == "truncated":
    path = args.damaged / SLOW
    text = path.read_text()
    path.write_text(text[:len(text) // 2])
    print("damage_views: slow view cut in half, as if still being written")
elif args.fault == "no_arcs":
    total = sum(drop_timing(name.name, r"wgt_.*") for name in sorted(args.damaged.glob("*.lib")))
    print(f"damage_views: {total} timing groups of the weight read ports removed")
elif args.fault == "short_index":
    edit(SLOW, 'index_1("0.001, 0.0234, 0.039");', 'index_1("0.021, 0.0234, 0.039");')
    print("damage_views: 1-D load index of the slow view starts at 21 fF")
