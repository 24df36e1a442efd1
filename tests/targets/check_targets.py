#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure: outline, start utilization,
signal layers of the routing, and the testbench figures."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
ROUTING = re.compile(r'\b(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)')


class Report:
    def __init__(self):
        self.misses = []

    def read(self, text):
        print(text)

    def miss(self, text):
        self.misses.append(text)
        print(f'MISS {text}')


def read_lef(paths):
    macros = {}
    site = None
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SITE':
                    name = None
                    site = site or 'reading'
                elif site == 'reading' and words[0] == 'SIZE':
                    site = (float(words[1]), float(words[3]))
                elif words[0] == 'MACRO':
                    name = words[1]
                    macros[name] = {'size': None, 'class': ''}
                elif name and words[0] == 'CLASS':
                    macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif name and words[0] == 'SIZE':
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    if not isinstance(site, tuple):
        raise SystemExit('no site size in the LEFs')
    return macros, site


def read_def(path):
    design = {'units': 1000, 'die': None, 'rows': [], 'components': {}, 'signal_layers': {}, 'nets': 0}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'NETS', 'PINS', 'SPECIALNETS'):
                section = None
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['units'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                    design['die'] = numbers[:4]
                elif words[0] == 'ROW':
                    design['rows'].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                           int(words[11]), int(words[12])))
                elif words[0] in ('COMPONENTS', 'NETS', 'PINS', 'SPECIALNETS'):
                    section = words[0]
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                design['components'][words[1]] = words[2]
            elif section == 'NETS':
                if words[0] == '-':
                    current = words[1]
                    design['nets'] += 1
                for layer in ROUTING.findall(line):
                    design['signal_layers'].setdefault(layer, current)
    return design


def area_of(macros, master):
    width, height = macros[master]['size']
    return width * height


def scan_twin(master):
    match = re.match(r'^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_[A-Z]+)$', master)
    return f'SDF{match.group(1)}x{match.group(3)}_{match.group(4)}' if match else master


def check_outline(report, design, macros, site, netlist, aspect, utilization, tolerance):
    units = design['units']
    if design['die'] is None or not design['rows']:
        report.miss('the DEF has no die area or no rows')
        return
    x0, y0, x1, y1 = (value / units for value in design['die'])
    width, height = x1 - x0, y1 - y0
    # rows span the core
    core_x0 = min(row[0] for row in design['rows']) / units
    core_y0 = min(row[1] for row in design['rows']) / units
    core_x1 = max(row[0] + (row[2] - 1) * row[4] for row in design['rows']) / units + site[0]
    core_y1 = max(row[1] + (row[3] - 1) * row[5] for row in design['rows']) / units + site[1]
    core_width, core_height = core_x1 - core_x0, core_y1 - core_y0
    report.read(f'outline: die {width:.3f} x {height:.3f} um, {width / height:.3f}:1; core {core_width:.3f} x '
                f'{core_height:.3f} um, {core_width / core_height:.3f}:1')
    if width < height:
        report.miss(f'the long axis runs south to north ({width:.3f} x {height:.3f} um)')
    if abs(width / height - aspect) > tolerance:
        report.miss(f'outline {width / height:.3f}:1, not {aspect}:1 within {tolerance}')

    # utilization now, and at the start: the synthesized cells, every flop as its scan twin
    placed = 0.0
    macro_area = 0.0
    unknown = set()
    for master in design['components'].values():
        if master not in macros or macros[master]['size'] is None:
            unknown.add(master)
        elif macros[master]['class'].startswith('BLOCK'):
            macro_area += area_of(macros, master)
        elif macros[master]['class'] not in ('CORE SPACER', 'CORE WELLTAP', 'ENDCAP'):
            placed += area_of(macros, master)
    core_area = core_width * core_height
    report.read(f'DEF: {len(design["components"])} components, cells {placed:.1f} um2 and macros '
                f'{macro_area:.1f} um2 without taps and fill, utilization now {(placed + macro_area) / core_area:.3f}')
    if unknown:
        report.miss(f'{len(unknown)} masters of the DEF are in no LEF, such as {sorted(unknown)[0]}')

    with open(netlist) as handle:
        text = handle.read()
    start_cells = 0.0
    start_macros = 0.0
    flops = 0
    count = 0
    for master, _ in INSTANCE.findall(text):
        twin = scan_twin(master)
        if twin not in macros:
            continue
        count += 1
        flops += twin != master
        if macros[twin]['class'].startswith('BLOCK'):
            start_macros += area_of(macros, twin)
        else:
            start_cells += area_of(macros, twin)
    start = (start_cells + start_macros) / core_area
    report.read(f'start: {count} instances of {os.path.basename(netlist)} ({flops} flops counted as scan flops), '
                f'cells {start_cells:.1f} um2, macros {start_macros:.1f} um2, utilization {start:.4f}')
    if count == 0:
        report.miss(f'no cell of the LEFs in {netlist}')
    elif abs(start - utilization) > 0.01:
        report.miss(f'start utilization {start:.3f}, not {utilization:.2f} within 0.01')


def check_layers(report, design, top_layer):
    layers = design['signal_layers']
    top = int(top_layer[1:])
    if not layers:
        report.read(f'signal routing: none in the DEF ({design["nets"]} nets unrouted), only the '
                    f'floorplan check\'s pin layers and router limit apply')
        return
    report.read(f'signal routing: {design["nets"]} nets on {", ".join(sorted(layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99))}')
    for layer, net in sorted(layers.items()):
        if not re.match(r'^M\d+$', layer) or int(layer[1:]) > top:
            report.miss(f'signal wiring on {layer}, such as net {net}, above {top_layer}')


def sha256(path):
    with open(path, 'rb') as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def latest_bench_report(folder):
    found = []
    for path in glob.glob(os.path.join(folder, '*', 'report.json')):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError):
            continue
        if 'bench' in data.get('checks', {}):
            found.append((os.path.getmtime(path), path))
    return max(found)[1] if found else None


def check_bench(report, path, limits, root, sources_root):
    if path is None or not os.path.exists(path):
        report.miss('no sign-off report of a bench run')
        return
    with open(path) as handle:
        data = json.load(handle)
    bench = data.get('checks', {}).get('bench', {})
    report.read(f'bench report: {path}, verdict {data.get("verdict")}, bench {bench.get("status", "not run")}')
    if bench.get('status') != 'pass':
        report.miss(f'the bench of {path} did not pass')

    # the run must be of the sources in the tree now
    inputs = data.get('inputs', {})
    sources = sorted(set(glob.glob(os.path.join(sources_root, 'rtl', '**', '*.v'), recursive=True)) |
                     set(glob.glob(os.path.join(sources_root, 'tb', '*.v'))))
    changed = []
    for source in sources:
        key = os.path.relpath(source, root)
        if key not in inputs or inputs[key] != sha256(source):
            changed.append(key)
    if changed:
        report.miss(f'{len(changed)} sources changed since that bench run, such as {changed[0]}')

    with open(limits, 'rb') as handle:
        goals = [goal for goal in tomllib.load(handle).get('goal', []) if goal['figure'].startswith('bench_')]
    if not goals:
        report.miss(f'no bench figure among the goals of {limits}')
    figures = data.get('figures', {})
    for goal in goals:
        name = goal['figure']
        if name not in figures:
            report.miss(f'{name} is not in the report')
            continue
        value = figures[name]
        bounds = []
        if 'max' in goal:
            bounds.append(f'<= {goal["max"]}')
            if value > goal['max']:
                report.miss(f'{name} {value:g} over {goal["max"]}')
        if 'min' in goal:
            bounds.append(f'>= {goal["min"]}')
            if value < goal['min']:
                report.miss(f'{name} {value:g} under {goal["min"]}')
        report.read(f'{name} {value:g} ({", ".join(bounds)})')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', help='placed or routed DEF')
    parser.add_argument('--lef', nargs='+', default=[])
    parser.add_argument('--netlist', help='synthesized netlist, the start of the layout')
    parser.add_argument('--aspect', type=float, default=1.6)
    parser.add_argument('--aspect-tolerance', type=float, default=0.03)
    parser.add_argument('--utilization', type=float, default=0.50)
    parser.add_argument('--top-layer', default='M7', help='highest signal routing layer')
    parser.add_argument('--report', help='sign-off report.json of a bench run')
    parser.add_argument('--reports', help='folder of sign-off runs, whose newest bench report is read')
    parser.add_argument('--limits', required=True, help='limits file with the goals')
    parser.add_argument('--root', default='.')
    parser.add_argument('--sources', help='folder of the rtl/ and tb/ that the bench ran, under the root '
                                          '(default: the root)')
    args = parser.parse_args()

    report = Report()
    if args.def_file:
        macros, site = read_lef(args.lef)
        design = read_def(args.def_file)
        report.read(f'DEF: {args.def_file}')
        check_outline(report, design, macros, site, args.netlist, args.aspect, args.utilization,
                      args.aspect_tolerance)
        check_layers(report, design, args.top_layer)
    if args.report or args.reports:
        path = args.report or latest_bench_report(args.reports)
        check_bench(report, path, args.limits, args.root, args.sources or args.root)

    if report.misses:
        print(f'TARGETS CHECK FAIL: {len(report.misses)} misses')
        return 1
    print('TARGETS CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
