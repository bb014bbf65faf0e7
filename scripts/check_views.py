#!/usr/bin/env python3
# View check of bfw

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

INTERFACES = [
    ('channel input', r'ch_'),
    ('APB', r'apb_'),
    ('test', r'(test_mode|scan_en|scan_in\[|scan_out\[|mbist_)'),
    ('clocks and resets', r'(clk_core|pclk|rst_core_n|presetn)$'),
    ('sample bus in', r'txs_in_'),
    ('sample bus out', r'txs_out_'),
    ('weight read', r'wgt_'),
]

# Slack columns of check_views.tcl
COLUMNS = ['setup rise', 'setup fall', 'hold rise', 'hold fall']

# Output load of the block's constraints, at which the clock-to-output of the views is read
PORT_LOAD_PF = 0.020


class CheckError(Exception):
    pass


def interface(port):
    found = [name for name, pattern in INTERFACES if re.match(pattern, port)]
    if len(found) != 1:
        raise CheckError(f'port {port} belongs to {len(found)} interfaces')
    return found[0]


def read_slacks(path):
    ports = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 7 or fields[1] not in ('input', 'output') or fields[2] not in ('0', '1'):
                raise CheckError(f'{path}: unparsed line: {line.strip()}')
            values = []
            for text in fields[3:]:
                try:
                    value = float(text)
                except ValueError:
                    raise CheckError(f'{path}: unparsed slack {text} of {fields[0]}')
                values.append(None if math.isinf(value) or abs(value) > 1e20 else value)
            ports[fields[0]] = (fields[1], fields[2] == '1', values)
    if not ports:
        raise CheckError(f'{path}: no ports')
    return ports


def write_wrapper(ports, path):
    buses = {}
    scalars = []
    for port, (direction, _, _) in ports.items():
        match = re.fullmatch(r'(\w+)\[(\d+)\]', port)
        if match:
            buses.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            scalars.append((port, direction))
    names = sorted(buses) + sorted(name for name, _ in scalars)
    lines = ['module bfw_top (' + ', '.join(names) + ');']
    for name in sorted(buses):
        direction, bits = buses[name]
        lines.append(f'  {direction} [{max(bits)}:{min(bits)}] {name};')
    for name, direction in sorted(scalars):
        lines.append(f'  {direction} {name};')
    lines.append('  bfw u_bfw (' + ', '.join(f'.{name}({name})' for name in names) + ');')
    lines.append('endmodule')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def read_view_arcs(path, pick=max):
    """Setup and hold of each input and clock-to-output of each output, in ns, the largest or smallest."""
    text = open(path).read()
    arcs = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.groups()
        for timing in re.finditer(r'timing\(\) \{(.*?)\n      \}', body, re.S):
            group = timing.group(1)
            kind = re.search(r'timing_type : (\w+);', group)
            if not kind:
                raise CheckError(f'{path}: {pin} has a timing group with no type')
            kind = kind.group(1)
            if kind.startswith(('setup', 'hold')):
                values = [float(value) for value in re.findall(r'_constraint\(scalar\) \{\s*values\("([^"]+)"\)', group)]
                figure = kind.split('_')[0]
            elif kind in ('rising_edge', 'falling_edge'):
                values = []
                for table in re.finditer(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', group):
                    loads = [float(value) for value in table.group(1).split(',')]
                    delays = [float(value) for value in table.group(2).split(',')]
                    values.append(interpolate(loads, delays, PORT_LOAD_PF))
                figure = 'clock to output'
            else:
                continue
            if not values:
                raise CheckError(f'{path}: {pin} has a {kind} group with no values')
            key = (pin, figure)
            arcs[key] = pick([arcs[key]] + values if key in arcs else values)
    return arcs


def interpolate(loads, delays, load):
    for at in range(1, len(loads)):
        if load <= loads[at] or at == len(loads) - 1:
            share = (load - loads[at - 1]) / (loads[at] - loads[at - 1])
            return delays[at - 1] + share * (delays[at] - delays[at - 1])
    raise CheckError('a table with one load')


def run_session(role, mode, env, log):
    command = ['openroad', '-no_init', '-no_splash', '-exit', '-threads', str(env['threads']), 'scripts/check_views.tcl']
    session = dict(os.environ, CHECK_VIEW_ROLE=role, CHECK_VIEW_MODE=mode, **env['variables'])
    with open(log, 'w') as file:
        try:
            result = subprocess.run(command, env=session, stdout=file, stderr=subprocess.STDOUT, timeout=env['timeout'])
        except subprocess.TimeoutExpired:
            raise CheckError(f'the {role} session timed out, see {log}')
    if result.returncode != 0:
        raise CheckError(f'the {role} session exited {result.returncode}, see {log}')


def check_pair(mode, corner, view, args):
    start = time.time()
    work = os.path.join(args.work, f'{mode}_{corner}')
    os.makedirs(work, exist_ok=True)
    early = view[:-len('.lib')] + '_early.lib'
    for path in (view, early, args.odb, args.lef, os.path.join(args.spef_dir, f'{corner}.spef')):
        if not os.path.isfile(path):
            raise CheckError(f'{path} is missing')
    libs = args.libs[corner]
    threads = max(1, args.threads // args.jobs)
    print(f'check_views: {mode} {corner}: timing the flat block', flush=True)
    flat = os.path.join(work, 'flat.tsv')
    run_session('flat', mode, {'threads': threads, 'timeout': args.timeout, 'variables': {
        'CHECK_VIEW_LIBS': ' '.join(libs), 'CHECK_VIEW_ODB': args.odb,
        'CHECK_VIEW_SPEF': os.path.join(args.spef_dir, f'{corner}.spef'), 'CHECK_VIEW_OUT': flat}},
        os.path.join(work, 'flat.log'))
    flat_ports = read_slacks(flat)
    wrapper = os.path.join(work, 'wrapper.v')
    write_wrapper(flat_ports, wrapper)
    print(f'check_views: {mode} {corner}: timing {os.path.basename(view)} in a wrapper', flush=True)
    wrapped = os.path.join(work, 'view.tsv')
    run_session('view', mode, {'threads': threads, 'timeout': args.timeout, 'variables': {
        'CHECK_VIEW_LEF': args.lef, 'CHECK_VIEW_LIB': view, 'CHECK_VIEW_EARLY': early, 'CHECK_VIEW_WRAPPER': wrapper,
        'CHECK_VIEW_OUT': wrapped}},
        os.path.join(work, 'view.log'))
    view_ports = read_slacks(wrapped)
    return compare(mode, corner, view, early, flat_ports, view_ports, args.tolerance_ps), time.time() - start


def compare(mode, corner, view, early, flat_ports, view_ports, tolerance_ps):
    lines = []
    failures = []
    if set(flat_ports) != set(view_ports):
        failures.append(f'ports differ: {sorted(set(flat_ports) ^ set(view_ports))[:5]}')
    figures = {}
    for port in sorted(set(flat_ports) & set(view_ports)):
        direction, clock, flat = flat_ports[port]
        if clock:
            continue
        name = interface(port)
        _, _, wrapped = view_ports[port]
        for column, flat_slack, view_slack in zip(COLUMNS, flat, wrapped):
            figure = column.split()[0] if direction == 'input' else {'setup': 'clock to output', 'hold': 'output hold'}[column.split()[0]]
            entry = figures.setdefault((name, figure), {'count': 0, 'flat': None, 'view': None, 'worst': (0.0, ''), 'missing': []})
            if flat_slack is None and view_slack is None:
                continue
            if flat_slack is None or view_slack is None:
                entry['missing'].append(f'{port} {column.split()[1]}: flat {flat_slack}, view {view_slack}')
                continue
            entry['count'] += 1
            entry['flat'] = flat_slack if entry['flat'] is None else min(entry['flat'], flat_slack)
            entry['view'] = view_slack if entry['view'] is None else min(entry['view'], view_slack)
            difference = (view_slack - flat_slack) * 1000
            if abs(difference) > abs(entry['worst'][0]):
                entry['worst'] = (difference, f'{port} {column.split()[1]}')
    for figure in ('setup', 'hold', 'clock to output', 'output hold'):
        if not any(entry['count'] for (_, kind), entry in figures.items() if kind == figure):
            failures.append(f'no {figure} slack to compare')
    arcs = read_view_arcs(view)
    arcs.update({(pin, 'output hold'): value for (pin, figure), value in read_view_arcs(early, min).items() if figure == 'clock to output'})
    order = [name for name, _ in INTERFACES]
    for (name, figure), entry in sorted(figures.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        if not entry['count'] and not entry['missing']:
            continue
        difference, where = entry['worst']
        pick = min if figure == 'output hold' else max
        values = [value for (pin, kind), value in arcs.items() if kind == figure and interface(pin) == name]
        label = {'output hold': 'earliest clock to output', 'clock to output': 'latest clock to output'}.get(figure, figure)
        arc = f', view {label} {pick(values):.3f} ns' if values else ''
        verdict = 'FAIL' if abs(difference) > tolerance_ps or entry['missing'] else 'ok'
        worst = '' if entry['flat'] is None else f', worst flat {entry["flat"]:.3f} view {entry["view"]:.3f} ns'
        lines.append(f'check_views: {mode} {corner}   {name:18} {figure:15} {entry["count"]:4} slacks{worst}, '
                     f'largest difference {difference:+.1f} ps at {where}{arc}: {verdict}')
        if verdict == 'FAIL':
            failures.append(f'{name} {figure}: {difference:+.1f} ps at {where}'
                            + (f', unmatched {entry["missing"][:3]}' if entry['missing'] else ''))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description='Compare the Liberty views of bfw with the flat block\'s port timing')
    parser.add_argument('--view-dir', required=True)
    parser.add_argument('--odb', required=True)
    parser.add_argument('--spef-dir', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corner', action='append', required=True, nargs=2, metavar=('NAME', 'LIBS'),
                        help='a corner and its Liberty files, separated by spaces')
    parser.add_argument('--view', help='check this Liberty file in place of the one view named by the mode and corner')
    parser.add_argument('--work', required=True)
    parser.add_argument('--tolerance-ps', type=float, default=5.0)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=900)
    args = parser.parse_args()
    args.libs = {}
    for name, libs in args.corner:
        args.libs[name] = libs.split()
    args.lef = os.path.join(args.view_dir, 'bfw.lef')
    pairs = [(mode, corner) for mode in args.modes for corner in args.libs]
    if args.view and len(pairs) != 1:
        parser.error('--view needs one mode and one corner')

    print(f'check_views: {len(pairs)} views against the flat block, tolerance {args.tolerance_ps:.0f} ps', flush=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for mode, corner in pairs:
            view = args.view or os.path.join(args.view_dir, f'bfw_{mode}_{corner}.lib')
            futures[pool.submit(check_pair, mode, corner, view, args)] = (mode, corner, view)
        for future in concurrent.futures.as_completed(futures):
            mode, corner, view = futures[future]
            try:
                (lines, failures), seconds = future.result()
            except CheckError as error:
                print(f'check_views: {mode} {corner} FAIL, {error}', flush=True)
                failed += 1
                continue
            print(f'check_views: {mode} {corner} against {os.path.basename(view)}, {seconds:.0f} s', flush=True)
            for line in lines:
                print(line, flush=True)
            for failure in failures:
                print(f'check_views: {mode} {corner} disagrees: {failure}', flush=True)
            print(f'check_views: {mode} {corner} {"FAIL" if failures else "PASS"}', flush=True)
            failed += bool(failures)
    print(f'check_views: {len(pairs) - failed} of {len(pairs)} views agree')
    print(f'check_views: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
