#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain damaged, for the scan check's own failing runs."""

import argparse
import json
import re
import sys

from chains import Netlist, trace


def instance_pattern(name):
    return re.compile(r'(\n\s*)(\S+)(\s+' + re.escape(name) + r'(?:\s+|(?=\())\()([^;]*)(\)\s*;)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--cells', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--damage', choices=('cut', 'enable', 'lockup'), required=True,
                        help='cut: the middle flop of a chain loses its scan input; enable: it loses '
                             'its scan enable; lockup: a lockup latch becomes a buffer')
    parser.add_argument('--chain', type=int, default=0)
    parser.add_argument('--chains', type=int, default=16)
    args = parser.parse_args()

    with open(args.cells) as handle:
        cells = json.load(handle)
    netlist = Netlist(args.netlist, cells)
    with open(args.netlist) as handle:
        text = handle.read()

    if args.damage == 'lockup':
        latches = [name for chain in range(args.chains)
                   for kind, name in trace(netlist, chain)['elements'] if kind == 'latch']
        if not latches:
            print('no lockup latch on any chain')
            return 1
        target = latches[0]
        master, pins = netlist.instances[target]
        info = cells[master]
        suffix = master[master.rindex('_'):]
        buffer = min(name for name, entry in cells.items()
                     if entry['kind'] == 'buffer' and not entry['inverting'] and name.endswith(suffix))
        buffer_info = cells[buffer]
        replacement = f".{buffer_info['inputs'][0]}({pins[info['data']]} ), " \
                      f".{buffer_info['outputs'][0]}({pins[info['output']]} )"
        change = lambda match: f'{match.group(1)}{buffer}{match.group(3)}{replacement}{match.group(5)}'
        what = f'lockup latch {target} replaced by {buffer}'
    else:
        flops = [name for kind, name in trace(netlist, args.chain)['elements'] if kind == 'flop']
        if not flops:
            print(f'chain {args.chain} has no flop')
            return 1
        target = flops[len(flops) // 2]
        pin = 'SI' if args.damage == 'cut' else 'SE'
        change = lambda match: match.group(1) + match.group(2) + match.group(3) + \
            re.sub(r'\.' + pin + r'\s*\((\\\S+\s|[^()]*)\)', f".{pin}(1'b0)", match.group(4)) + match.group(5)
        what = f'{pin} of {target}, flop {len(flops) // 2 + 1} of {len(flops)} on chain {args.chain}, tied low'

    damaged, count = instance_pattern(target).subn(change, text, count=1)
    if count != 1:
        print(f'cannot find {target} in {args.netlist}')
        return 1
    with open(args.out, 'w') as handle:
        handle.write(damaged)
    print(f'damaged copy: {what}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
