# Port timing of bfw
import argparse
import re
import sys
from pathlib import Path

INTERFACES = [
    ("Clocks and resets", r"clk_core|rst_core_n|pclk|presetn"),
    ("Test", r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|mbist_.*"),
    ("APB", r"apb_.*"),
    ("Channel input", r"ch_.*"),
    ("Sample bus in", r"txs_in_.*"),
    ("Sample bus out", r"txs_out_.*"),
    ("Weight read", r"wgt_.*"),
    ("VDD taps", r"VDD"),
    ("VSS taps", r"VSS"),
]

# Rows in the order of the integration guide, with the sample bus merged
RESETS = "Clocks and resets"
ROW_OF = {
    "Channel input": "Channel input",
    "Weight read": "Weight read",
    "Sample bus in": "Sample bus",
    "Sample bus out": "Sample bus",
    "APB": "APB",
    "Test": "Test",
    RESETS: "Resets, recovery",
}
ROWS = list(dict.fromkeys(ROW_OF.values()))

# Views and columns
VIEWS = {
    "slow": "bfw_func_slow_1p08V_125C.lib",
    "fast": "bfw_func_fast_1p32V_m40C.lib",
    "early": "bfw_func_fast_1p32V_m40C_early.lib",
}
COLUMNS = [
    ("setup", "Setup, slow"),
    ("hold_slow", "Hold, slow"),
    ("hold_fast", "Hold, fast"),
    ("latest", "Latest clock-to-output, slow"),
    ("earliest", "Earliest clock-to-output, fast"),
]

# Table axes and arcs
LOAD_FF = 20.0
LOAD_AXIS = "total_output_net_capacitance"
TRANSITION_AXES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition",
                   "input_transition_time"}
IGNORED_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}
CHOICE = ("checks are read at the smallest index of each transition axis (a sharp edge), and "
          "clock-to-output at 20 fF, interpolated over the load index, at the smallest clock transition")


def fail(message):
    sys.exit(f"port_timing: {message}")


def interface_of(name, where):
    for interface, pattern in INTERFACES:
        if re.fullmatch(pattern, name):
            return interface
    fail(f"{where}: no interface for port {name}")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def values(self, name):
        return self.attributes.get(name, [])

    def single(self, name, where):
        found = self.values(name)
        if len(found) > 1:
            raise LibertyError(f"{where}: {self.kind} at line {self.line} has {len(found)} {name} attributes")
        return found[0] if found else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Split Liberty text into words, strings and punctuation
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\/]+(?:/[^\s(){}:;,"\\/*]+)*)
""", re.S | re.X)


def tokenize(text, where):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise LibertyError(f"{where}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = found.lastgroup
        value = found.group()
        if kind == "string":
            tokens.append(("string", value[1:-1].replace("\\\n", ""), line))
        elif kind in ("punct", "word"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = found.end()
    return tokens


# Parse groups, simple attributes and complex attributes
class Parser:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.where = where
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", "end of file", self.tokens[-1][2] if self.tokens else 1)

    def take(self):
        token = self.peek()
        if token[0] == "end":
            raise LibertyError(f"{self.where}:{token[2]}: unexpected end of file, a group is not closed")
        self.index += 1
        return token

    def skip_semicolon(self):
        if self.peek()[:2] == ("punct", ";"):
            self.index += 1

    def arguments(self):
        arguments = []
        current = []
        while True:
            token = self.take()
            if token[0] == "punct" and token[1] == ")":
                break
            if token[0] == "punct" and token[1] == ",":
                arguments.append(" ".join(current))
                current = []
                continue
            if token[0] == "punct":
                raise LibertyError(f"{self.where}:{token[2]}: unexpected '{token[1]}' in an argument list")
            current.append(token[1])
        if current or arguments:
            arguments.append(" ".join(current))
        return arguments

    def body(self, group):
        while True:
            token = self.peek()
            if token[0] == "punct" and token[1] == "}":
                self.index += 1
                return
            if token[0] == "end":
                raise LibertyError(f"{self.where}:{group.line}: {group.kind} group is not closed")
            self.statement(group)

    def statement(self, parent):
        kind, name, line = self.take()
        if kind not in ("word", "string"):
            raise LibertyError(f"{self.where}:{line}: expected an attribute or group name, found '{name}'")
        token = self.take()
        if token[:2] == ("punct", ":"):
            value = []
            while True:
                following = self.peek()
                if following[0] == "end" or following[:2] == ("punct", ";"):
                    break
                if value and following[2] > self.tokens[self.index - 1][2]:
                    break
                if following[0] == "punct":
                    raise LibertyError(f"{self.where}:{following[2]}: unexpected '{following[1]}' in {name}")
                value.append(self.take()[1])
            if not value:
                raise LibertyError(f"{self.where}:{line}: attribute {name} has no value")
            self.skip_semicolon()
            parent.attributes.setdefault(name, []).append(" ".join(value))
        elif token[:2] == ("punct", "("):
            arguments = self.arguments()
            if self.peek()[:2] == ("punct", "{"):
                self.index += 1
                group = Group(name, arguments, line)
                self.body(group)
                parent.groups.append(group)
            else:
                self.skip_semicolon()
                parent.attributes.setdefault(name, []).append(arguments)
        else:
            raise LibertyError(f"{self.where}:{token[2]}: expected ':' or '(' after {name}, found '{token[1]}'")

    def library(self):
        top = Group("file", [], 1)
        while self.peek()[0] != "end":
            self.statement(top)
        libraries = top.children("library")
        if len(libraries) != 1 or top.attributes or len(top.groups) != 1:
            raise LibertyError(f"{self.where}: expected one library group and nothing else")
        return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{where}: unreadable numbers {text[:40]!r}") from None


# Read a table as its axes and values, each axis a variable and its index
def read_table(table, templates, where):
    if len(table.names) != 1:
        raise LibertyError(f"{where}: {table.kind} at line {table.line} names no single template")
    template_name = table.names[0]
    if template_name == "scalar":
        template = Group("lu_table_template", ["scalar"], 0)
    elif template_name in templates:
        template = templates[template_name]
    else:
        raise LibertyError(f"{where}: {table.kind} at line {table.line} uses unknown template {template_name}")
    axes = []
    for number in (1, 2, 3):
        variable = template.single(f"variable_{number}", where)
        index = table.single(f"index_{number}", where) or template.single(f"index_{number}", where)
        if variable is None and index is None:
            break
        if variable is None or index is None:
            raise LibertyError(f"{where}: {table.kind} at line {table.line} has index_{number} "
                               f"or variable_{number} without the other")
        points = [value for item in index for value in numbers(item, where)]
        if not points or any(b <= a for a, b in zip(points, points[1:])):
            raise LibertyError(f"{where}: {table.kind} at line {table.line} has index_{number} "
                               "that is empty or not increasing")
        axes.append((variable, points))
    if len(axes) > 2:
        raise LibertyError(f"{where}: {table.kind} at line {table.line} has a 3-D table")
    rows = table.single("values", where)
    if rows is None:
        raise LibertyError(f"{where}: {table.kind} at line {table.line} has no values")
    flat = [value for row in rows for value in numbers(row, where)]
    size = 1
    for _, points in axes:
        size *= len(points)
    if len(flat) != size:
        raise LibertyError(f"{where}: {table.kind} at line {table.line} has {len(flat)} values "
                           f"for a {'x'.join(str(len(points)) for _, points in axes) or 'scalar'} table")
    for variable, _ in axes:
        if variable != LOAD_AXIS and variable not in TRANSITION_AXES:
            raise LibertyError(f"{where}: {table.kind} at line {table.line} has an axis over {variable}")
    return axes, flat


def interpolate(points, values, target, where):
    tolerance = 1e-9 * max(abs(points[0]), abs(points[-1]))
    if target < points[0] - tolerance or target > points[-1] + tolerance:
        raise LibertyError(f"{where}: load index {points[0]:g} to {points[-1]:g} does not hold "
                           f"{target:g}, and port_timing does not extrapolate")
    for i in range(len(points) - 1):
        if target <= points[i + 1] + tolerance:
            low, high = points[i], points[i + 1]
            share = min(max((target - low) / (high - low), 0.0), 1.0)
            return values[i] + share * (values[i + 1] - values[i])
    return values[-1]


# Take one figure from a table: checks at the sharp edge, delays at 20 fF
def table_figure(table, templates, load, where):
    axes, flat = read_table(table, templates, where)
    where = f"{where}: {table.kind} at line {table.line}"
    variables = [variable for variable, _ in axes]
    if not table.kind.startswith("cell_"):
        if LOAD_AXIS in variables:
            raise LibertyError(f"{where} is a check over the load")
        position = [min(range(len(points)), key=points.__getitem__) for _, points in axes]
        offset = 0
        for (_, points), step in zip(axes, position):
            offset = offset * len(points) + step
        return flat[offset], "scalar" if not axes else f"{len(axes)}-D"
    if LOAD_AXIS not in variables:
        raise LibertyError(f"{where} has no load index, so it has no {LOAD_FF:g} fF point")
    load_axis = variables.index(LOAD_AXIS)
    if len(axes) == 1:
        line = flat
    else:
        other = axes[1 - load_axis][1]
        sharp = min(range(len(other)), key=other.__getitem__)
        width = len(axes[1][1])
        if load_axis == 0:
            line = [flat[i * width + sharp] for i in range(len(axes[0][1]))]
        else:
            line = flat[sharp * width:(sharp + 1) * width]
    return interpolate(axes[load_axis][1], line, load, where), f"{len(axes)}-D"


def time_scale(library, where):
    unit = library.single("time_unit", where)
    found = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(ns|ps)\s*", unit or "")
    if not found:
        raise LibertyError(f"{where}: time_unit {unit!r} is not in ns or ps")
    return float(found.group(1)) * (1.0 if found.group(2) == "ns" else 1e-3)


def load_in_unit(library, where):
    unit = library.single("capacitive_load_unit", where)
    if unit is None or len(unit) != 2:
        raise LibertyError(f"{where}: no capacitive_load_unit in the library header")
    scale = {"pf": 1000.0, "ff": 1.0}.get(unit[1].strip().lower())
    if scale is None:
        raise LibertyError(f"{where}: capacitive_load_unit in {unit[1]} is neither pF nor fF")
    return LOAD_FF / (float(unit[0]) * scale)


# Collect the largest and smallest figures of each row in one view
def read_view(path):
    where = str(path)
    if not path.is_file():
        fail(f"no view {path}")
    print(f"port_timing: reading {path}")
    text = path.read_text()
    library = Parser(tokenize(text, where), where).library()
    scale = time_scale(library, where)
    load = load_in_unit(library, where)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.names[0] if template.names else ""] = template
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{where}: {len(cells)} cell groups, expected one")

    # Gather the pins, bus members included
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.children("timing"):
                raise LibertyError(f"{where}: bus {group.names} at line {group.line} has timing of its own")
            pins += group.children("pin")
    if not pins:
        raise LibertyError(f"{where}: the cell has no pins")

    # Fold each arc into the figures of its row
    summary = {row: {"ports": 0, "clocks": set(), "setup": None, "hold": None,
                     "latest": None, "earliest": None} for row in ROWS}
    shapes = set()
    arcs = 0
    for pin in pins:
        for name in pin.names:
            interface = interface_of(name, where)
            row = ROW_OF.get(interface)
            timings = pin.children("timing")
            if row is None:
                if timings:
                    raise LibertyError(f"{where}: {name} of {interface} has timing arcs")
                continue
            entry = summary[row]
            entry["ports"] += 1
            for timing in timings:
                arc_where = f"{where}: {name} timing at line {timing.line}"
                arc = timing.single("timing_type", arc_where)
                if arc is None:
                    raise LibertyError(f"{arc_where} has no timing_type")
                if arc in IGNORED_ARCS:
                    continue
                if arc in ("recovery_rising", "removal_rising") and interface != RESETS:
                    raise LibertyError(f"{arc_where} is a {arc} arc outside the resets")

                # Count a reset's setup_rising as recovery and hold_rising as removal, because
                # write_timing_model writes every check with the plain setup or hold role.
                if arc in ("setup_rising", "recovery_rising"):
                    figure, tables = "setup", ("rise_constraint", "fall_constraint")
                elif arc in ("hold_rising", "removal_rising"):
                    figure, tables = "hold", ("rise_constraint", "fall_constraint")
                elif arc == "rising_edge":
                    figure, tables = "delay", ("cell_rise", "cell_fall")
                else:
                    raise LibertyError(f"{arc_where} is a {arc} arc, which the table has no column for")
                related = timing.single("related_pin", arc_where)
                if related is None:
                    raise LibertyError(f"{arc_where} has no related_pin")
                found = [table for table in timing.groups if table.kind in tables]
                if not found:
                    raise LibertyError(f"{arc_where} has no {' or '.join(tables)} table")
                for table in found:
                    value, shape = table_figure(table, templates, load, where)
                    value *= scale
                    shapes.add(f"{'delays' if figure == 'delay' else 'checks'} {shape}")
                    if figure == "delay":
                        keys = [("latest", max), ("earliest", min)]
                    else:
                        keys = [(figure, max)]
                    for key, pick in keys:
                        entry[key] = value if entry[key] is None else pick(entry[key], value)
                entry["clocks"].update(related.split())
                arcs += 1
    print(f"port_timing: {path.name}: {len(pins)} ports, {arcs} arcs, {', '.join(sorted(shapes))}")
    return summary


# Combine the three views of a folder into the columns of the table
def read_folder(folder):
    try:
        slow, fast, early = (read_view(folder / VIEWS[corner]) for corner in ("slow", "fast", "early"))
    except LibertyError as error:
        fail(str(error))
    table = {}
    for row in ROWS:
        if not slow[row]["ports"]:
            fail(f"{folder}: no port of {row}")
        table[row] = {
            "clocks": sorted(slow[row]["clocks"] | fast[row]["clocks"] | early[row]["clocks"]),
            "setup": slow[row]["setup"],
            "hold_slow": slow[row]["hold"],
            "hold_fast": fast[row]["hold"],
            "latest": slow[row]["latest"],
            "earliest": early[row]["earliest"],
        }
    return table


def figure_text(value):
    return "none" if value is None else f"{value:.3f}"


def clocks_text(clocks, quote=""):
    names = [f"{quote}{clock}{quote}" for clock in clocks]
    if not names:
        return "none"
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def print_table(label, folder, table):
    widths = [18, 18] + [9] * len(COLUMNS)
    heads = [("Interface", ""), ("Clock", ""), ("Setup", "slow"), ("Hold", "slow"), ("Hold", "fast"),
             ("Latest", "slow"), ("Earliest", "fast")]
    print(f"port_timing: {label} ({folder}), ns from the clock pin, outputs at {LOAD_FF:g} fF")
    for part in (0, 1):
        cells = [f"{head[part]:{width}s}" for head, width in zip(heads, widths)]
        print(f"port_timing: {' '.join(cells).rstrip()}")
    for row in ROWS:
        entry = table[row]
        cells = [f"{row:18s}", f"{clocks_text(entry['clocks']):18s}"]
        cells += [f"{figure_text(entry[key]):>9s}" for key, _ in COLUMNS]
        print(f"port_timing: {' '.join(cells)}")


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", type=Path)
parser.add_argument("--label", action="append", default=[])
parser.add_argument("--rst", type=Path)
args = parser.parse_intermixed_args()
if args.label and len(args.label) != len(args.folders):
    fail(f"{len(args.label)} labels for {len(args.folders)} folders")
labels = args.label or [str(folder) for folder in args.folders]

# Check every view is there before the long read
for folder in args.folders:
    if not folder.is_dir():
        fail(f"no folder {folder}")
    for view in VIEWS.values():
        if not (folder / view).is_file():
            fail(f"no view {folder / view}")

# Read each folder and print its table
print(f"port_timing: {CHOICE}")
tables = []
for label, folder in zip(labels, args.folders):
    tables.append(read_folder(folder))
    print_table(label, folder, tables[-1])

# Refuse a figure that one folder has and another lacks
for row in ROWS:
    for keys, title in [([key for key, _ in COLUMNS], "arc at all")] + [([key], f"{title} arc") for key, title in COLUMNS]:
        present = [any(table[row][key] is not None for key in keys) for table in tables]
        if any(present) and not all(present):
            missing = [label for label, here in zip(labels, present) if not here]
            found = [label for label, here in zip(labels, present) if here]
            fail(f"{row} has no {title} in {', '.join(missing)}, but has in {', '.join(found)}")

# Write the folders side by side, one row per interface and label
if args.rst:
    lines = [f".. Generated by scripts/port_timing.py from {', '.join(str(folder) for folder in args.folders)}",
             f".. In ns from the clock pin; {CHOICE}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Interface", "     - Release", "     - Clock"]
    lines += [f"     - {title}" for _, title in COLUMNS]
    for row in ROWS:
        for number, (label, table) in enumerate(zip(labels, tables)):
            entry = table[row]
            lines.append(f"   * - {row}" if number == 0 else "   * -")
            lines += [f"     - {label}", f"     - {clocks_text(entry['clocks'], '``')}"]
            lines += [f"     - {figure_text(entry[key])}" for key, _ in COLUMNS]
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    args.rst.write_text("\n".join(lines) + "\n")
    print(f"port_timing: table written to {args.rst}")
