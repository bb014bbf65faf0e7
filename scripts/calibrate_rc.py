"""Wire RC calibration against extracted parasitics"""

import argparse
import os
import re
import sys
import time

import numpy
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CLOCK_NAMES = re.compile(r"^(clk|clknet|clkbuf|clkdly|clksplit|delaynet|pclk)")


def fail(message):
    # Leave with os._exit, because SystemExit under openroad -python prints a traceback
    print(f"calibrate_rc: error: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC to a routed layout's SPEF")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=PATH",
                        help="extracted SPEF of the same layout, once per corner")
    parser.add_argument("--platform", default="$PLATFORM_DIR/setRC.tcl",
                        help="the platform's setRC.tcl, for comparison and unused layers")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--table", help="per-net table to write (tab separated)")
    parser.add_argument("--write", help="corners to write, comma separated (default: every corner read)")
    parser.add_argument("--layout", default="", help="layout named in the output's header")
    arguments = parser.parse_args(sys.argv[1:])
    corners = []
    for item in arguments.spef:
        corner, separator, path = item.partition("=")
        if not separator or not corner or not path:
            fail(f"--spef wants CORNER=PATH, got '{item}'")
        corners.append((corner, path))
    arguments.spef = corners
    arguments.platform = os.path.expandvars(arguments.platform)
    names = [corner for corner, _ in corners]
    arguments.write = arguments.write.split(",") if arguments.write else names
    for corner in arguments.write:
        if corner not in names:
            fail(f"--write names corner '{corner}', which has no --spef")
    return arguments


def read_routes(path):
    if not os.path.isfile(path):
        fail(f"cannot open {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    cut_of_via = {}

    def cut_layer(via):
        name = via.getName()
        if name not in cut_of_via:
            cuts = [box.getTechLayer() for box in via.getBoxes()
                    if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
            if not cuts:
                fail(f"via {name} has no cut shape")
            cut_of_via[name] = (cuts[0].getName(), len(cuts))
        return cut_of_via[name]

    routes = {}
    decoder = odb.dbWireDecoder()
    path_ops = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE)
    point_ops = (decoder.POINT, decoder.POINT_EXT)
    via_ops = (decoder.VIA, decoder.TECH_VIA)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0)
        vias = {}
        multiple = 0
        layer = None
        previous = None
        decoder.begin(wire)
        operation = decoder.next()
        while operation != decoder.END_DECODE:
            if operation in path_ops:
                layer = decoder.getLayer().getName()
                previous = None
            elif operation in point_ops:
                point = decoder.getPoint()
                if previous is not None:
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if layer not in lengths:
                        lengths[layer] = 0
                    lengths[layer] += step
                previous = point
            elif operation in via_ops:
                via = decoder.getTechVia() if operation == decoder.TECH_VIA else decoder.getVia()
                cut, count = cut_layer(via)
                vias[cut] = vias.get(cut, 0) + 1
                multiple += count > 1
                layer = decoder.getLayer().getName()
            operation = decoder.next()
        lengths = {name: value / units for name, value in lengths.items()}
        clock = net.getSigType() == "CLOCK" or bool(CLOCK_NAMES.match(net.getName()))
        routes[plain(net.getName())] = {"lengths": lengths, "vias": vias, "multiple": multiple,
                                        "clock": clock}
    return routes


def read_spef(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    pin_cap = None
    section = None
    current = None
    worst_sum = 0.0
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*"):
                words = line.split()
                key = words[0]
                if key == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        fail(f"{path}:{number}: *D_NET before the *C_UNIT and *R_UNIT header")
                    if current is not None:
                        fail(f"{path}:{number}: *D_NET inside the previous net")
                    name = words[1]
                    if name.startswith("*"):
                        name = names.get(name[1:])
                        if name is None:
                            fail(f"{path}:{number}: unknown name index {words[1]}")
                    current = {"cap": float(words[2]) * cap_scale, "res": 0.0, "caps": 0.0}
                    nets[plain(name)] = current
                    section = None
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key in ("*CONN", "*INDUC"):
                    section = None
                elif key == "*END":
                    if current["cap"] > 0:
                        worst_sum = max(worst_sum, abs(current["caps"] / current["cap"] - 1))
                    current = None
                    section = None
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*C_UNIT":
                    cap_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
                elif key == "*DESIGN_FLOW":
                    pin_cap = re.search(r'"PIN_CAP\s+(\w+)"', line)
                    pin_cap = pin_cap.group(1) if pin_cap else None
                elif section == "names" and key[1:].isdigit():
                    names[key[1:]] = words[1]
                elif section in ("cap", "res"):
                    fail(f"{path}:{number}: unexpected line '{line.strip()}'")
                continue
            words = line.split()
            if not words:
                continue
            try:
                if section == "cap":
                    if len(words) not in (3, 4):
                        raise ValueError
                    current["caps"] += float(words[-1]) * cap_scale
                elif section == "res":
                    if len(words) != 4:
                        raise ValueError
                    current["res"] += float(words[3]) * res_scale
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if current is not None:
        fail(f"{path}: the file ends inside a net")
    if cap_scale is None or res_scale is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT header")
    if not nets:
        fail(f"{path}: no *D_NET found")
    return nets, cap_scale, pin_cap, worst_sum


def read_platform(path):
    values = {"layer": {}, "via": {}, "wire": {}}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        kind = "clock" if "-clock" in words else "signal"
        pairs = [word for word in words[1:] if word not in ("-clock", "-signal")]
        options = dict(zip(pairs[::2], pairs[1::2]))
        if words[0] == "set_wire_rc":
            values["wire"][kind] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif "-layer" in options:
            values["layer"][options["-layer"]] = (float(options["-resistance"]),
                                                  float(options["-capacitance"]))
        elif "-via" in options:
            values["via"][options["-via"]] = float(options["-resistance"])
    missing = [layer for layer in LAYERS if layer not in values["layer"]]
    if missing:
        fail(f"{path}: no set_layer_rc for {' '.join(missing)}")
    return values


def nonnegative_least_squares(matrix, target, iterations=500):
    # Lawson-Hanson active set, numpy only because the OpenROAD Python has no scipy
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-12 * max(1.0, numpy.abs(gradient).max())
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= tolerance:
            break
        candidates = numpy.where(~passive, gradient, -numpy.inf)
        passive[int(numpy.argmax(candidates))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            negative = passive & (trial <= 0)
            steps = solution[negative] / (solution[negative] - trial[negative])
            step = steps.min()
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def weighted_percentile(values, weights, fraction):
    order = numpy.argsort(values)
    cumulative = numpy.cumsum(weights[order])
    index = numpy.searchsorted(cumulative, fraction * cumulative[-1])
    return values[order][min(index, len(values) - 1)]


def quality(predicted, measured, weights):
    error = numpy.abs(predicted - measured) / measured
    total = predicted.sum() / measured.sum() - 1
    return (weighted_percentile(error, weights, 0.5), weighted_percentile(error, weights, 0.9), total)


def main():
    arguments = parse_arguments()
    started = time.time()

    # Read the routed wire
    print(f"calibrate_rc: reading routes of {arguments.odb}", flush=True)
    routes = read_routes(arguments.odb)
    if not routes:
        fail(f"{arguments.odb}: no routed nets")
    print(f"calibrate_rc: {len(routes)} routed nets, "
          f"{sum(route['clock'] for route in routes.values())} of them clock nets "
          f"({time.time() - started:.0f} s)", flush=True)
    extra = sorted({layer for route in routes.values() for layer in route["lengths"]} - set(LAYERS))
    cuts = sorted({cut for route in routes.values() for cut in route["vias"]})
    if extra:
        print(f"calibrate_rc: wire on {' '.join(extra)} is left out of the fit")
    if set(cuts) - set(CUTS):
        print(f"calibrate_rc: vias on {' '.join(sorted(set(cuts) - set(CUTS)))} are left out of the fit")
    print(f"calibrate_rc: cut layers used {' '.join(cuts)}, "
          f"{sum(route['multiple'] for route in routes.values())} multi-cut vias")

    platform = read_platform(arguments.platform)

    # Read the extraction of every corner
    extracted = {}
    for corner, path in arguments.spef:
        print(f"calibrate_rc: reading {path}", flush=True)
        nets, cap_scale, pin_cap, worst_sum = read_spef(path)
        if pin_cap is None:
            fail(f"{path}: the header does not say whether pin capacitance is included")
        if pin_cap.upper() != "NONE":
            fail(f"{path}: PIN_CAP {pin_cap}, and pin capacitance cannot be told apart from wire")
        if worst_sum > 1e-3:
            fail(f"{path}: a net's capacitors differ from its total by {worst_sum * 100:.2f}%")
        print(f"calibrate_rc: {corner}: {len(nets)} nets, C_UNIT scale {cap_scale:g}, "
              f"PIN_CAP {pin_cap}, totals match the capacitors within {worst_sum * 100:.3f}%",
              flush=True)
        extracted[corner] = nets

    # Match nets
    common = sorted(set(routes).intersection(*[set(nets) for nets in extracted.values()]))
    unmatched = len(routes) - len(common)
    print(f"calibrate_rc: {len(common)} nets in the layout and every SPEF, {unmatched} routed nets unmatched")
    if len(common) < 0.95 * len(routes):
        fail("fewer than 95% of the routed nets were found in the SPEF")
    lengths = numpy.array([[routes[name]["lengths"].get(layer, 0.0) for layer in LAYERS] for name in common])
    vias = numpy.array([[routes[name]["vias"].get(cut, 0) for cut in CUTS] for name in common], dtype=float)
    clock = numpy.array([routes[name]["clock"] for name in common])
    total_length = lengths.sum(axis=1)
    used = (total_length > 0) & numpy.array([all(extracted[corner][name]["cap"] > 0 and
                                                 extracted[corner][name]["res"] > 0
                                                 for corner in extracted) for name in common])
    print(f"calibrate_rc: {int(used.sum())} nets with wire and nonzero extracted R and C")

    # Report the layer mix
    mixes = {}
    for group, members in (("signal", used & ~clock), ("clock", used & clock)):
        share = lengths[members].sum(axis=0) / lengths[members].sum()
        per_um = vias[members].sum(axis=0) / lengths[members].sum()
        mixes[group] = (share, per_um)
        print(f"calibrate_rc: {group} nets {int(members.sum())}, {lengths[members].sum() / 1e3:.0f} mm, "
              "length share " + " ".join(f"{layer} {value:.3f}" for layer, value in zip(LAYERS, share))
              + ", vias per um " + " ".join(f"{cut} {value:.4f}" for cut, value in zip(CUTS, per_um)))

    # Fit each corner
    fits = {}
    platform_r = numpy.array([platform["layer"][layer][0] for layer in LAYERS])
    platform_c = numpy.array([platform["layer"][layer][1] for layer in LAYERS])
    platform_v = numpy.array([platform["via"].get(cut, 0.0) for cut in CUTS])
    for corner in extracted:
        capacitance = numpy.array([extracted[corner][name]["cap"] for name in common])
        resistance = numpy.array([extracted[corner][name]["res"] for name in common])
        fits[corner] = {}
        for group, members in (("signal", used & ~clock), ("clock", used & clock)):
            # Weight each net by one over the square root of its length, because the error grows with length
            weight = 1 / numpy.sqrt(total_length[members])
            c_fit = nonnegative_least_squares(lengths[members] * weight[:, None], capacitance[members] * weight)
            features = numpy.hstack([lengths[members], vias[members]])
            r_fit = nonnegative_least_squares(features * weight[:, None], resistance[members] * weight)
            c_quality = quality(lengths[members] @ c_fit, capacitance[members], total_length[members])
            r_quality = quality(features @ r_fit, resistance[members], total_length[members])
            c_platform = quality(lengths[members] @ platform_c, capacitance[members], total_length[members])
            r_platform = quality(features @ numpy.concatenate([platform_r, platform_v]),
                                 resistance[members], total_length[members])
            fits[corner][group] = {"c": c_fit, "r": r_fit[:len(LAYERS)], "via": r_fit[len(LAYERS):],
                                   "c_quality": c_quality, "r_quality": r_quality,
                                   "c_platform": c_platform, "r_platform": r_platform,
                                   "c_per_um": capacitance[members].sum() / total_length[members].sum(),
                                   "r_per_um": resistance[members].sum() / total_length[members].sum()}
            print(f"calibrate_rc: {corner} {group}: C pF/um " + " ".join(f"{value:.4e}" for value in c_fit))
            print(f"calibrate_rc: {corner} {group}: R kohm/um " +
                  " ".join(f"{value:.4e}" for value in r_fit[:len(LAYERS)]) +
                  ", via kohm " + " ".join(f"{value:.4e}" for value in r_fit[len(LAYERS):]))
            for label, (median, p90, total) in (("C fit", c_quality), ("R fit", r_quality),
                                                ("C platform", c_platform), ("R platform", r_platform)):
                print(f"calibrate_rc: {corner} {group}: {label} error median {median * 100:.1f}%, "
                      f"90th percentile {p90 * 100:.1f}%, sum {total * 100:+.1f}% (length weighted)")
    if any(not numpy.isfinite(fit[group][key]).all() for fit in fits.values()
           for group in fit for key in ("c", "r", "via")):
        fail("the fit did not converge")

    # Per-net table
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("net\tclock\t" + "\t".join(LAYERS + CUTS) + "".join(
                f"\tc_{corner}\tr_{corner}" for corner in extracted) + "\n")
            for index, name in enumerate(common):
                table.write(f"{name}\t{int(clock[index])}\t" +
                            "\t".join(f"{value:.3f}" for value in lengths[index]) + "\t" +
                            "\t".join(f"{int(value)}" for value in vias[index]) + "".join(
                    f"\t{extracted[corner][name]['cap']:.6e}\t{extracted[corner][name]['res']:.6e}"
                    for corner in extracted) + "\n")
        print(f"calibrate_rc: wrote {arguments.table}")

    # Write the Tcl file
    bare_layers = [layer for index, layer in enumerate(LAYERS) if mixes["signal"][0][index] < 1e-3]
    bare_cuts = [cut for index, cut in enumerate(CUTS) if mixes["signal"][1][index] == 0]
    bare_cuts += [cut for cut in platform["via"] if cut not in CUTS]
    lines = [
        "# Wire RC per layer and corner",
        "# Generated by scripts/calibrate_rc.py, do not edit. Fitted to the sign-off extraction of "
        + (arguments.layout or arguments.odb) + " with",
        "#   openroad -python " + " ".join(sys.argv),
        "# Resistance in kohm/um and kohm per via, capacitance in pF/um. The routes hold no wire on "
        + (", ".join(bare_layers) or "no layer"),
        "# and no via on " + (", ".join(bare_cuts) or "no cut layer") + ", so these keep the platform's values.",
    ]
    for corner in arguments.write:
        signal = fits[corner]["signal"]
        clock_fit = fits[corner]["clock"]
        layer_r = numpy.array([platform["layer"][layer][0] if layer in bare_layers else signal["r"][index]
                               for index, layer in enumerate(LAYERS)])
        layer_c = numpy.array([platform["layer"][layer][1] if layer in bare_layers else signal["c"][index]
                               for index, layer in enumerate(LAYERS)])
        via_r = numpy.array([platform["via"].get(cut, 0.0) if cut in bare_cuts else signal["via"][index]
                             for index, cut in enumerate(CUTS)])
        lines.append("")
        lines.append(f"# {corner.capitalize()} corner")
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {layer_r[index]:.5e} -capacitance {max(layer_c[index], 1e-10):.5e}")
        for index, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {via_r[index]:.5e}")
        for cut, value in platform["via"].items():
            if cut not in CUTS:
                lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {value:.5e}")

        # Spread the vias' resistance over the wire, because the placement estimate counts no vias
        for group, fit in (("signal", signal), ("clock", clock_fit)):
            share, per_um = mixes[group]
            resistance_value = share @ layer_r + per_um @ via_r
            capacitance_value = share @ layer_c
            lines.append(f"set_wire_rc -corner {corner} -{group} "
                         f"-resistance {resistance_value:.5e} -capacitance {capacitance_value:.5e}")
            print(f"calibrate_rc: {corner} set_wire_rc -{group}: {resistance_value:.4e} kohm/um, "
                  f"{capacitance_value:.4e} pF/um; the {group} nets' own totals give "
                  f"{fit['r_per_um']:.4e} kohm/um, {fit['c_per_um']:.4e} pF/um")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"calibrate_rc: wrote {arguments.out} ({time.time() - started:.0f} s)")


main()
