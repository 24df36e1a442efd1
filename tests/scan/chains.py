#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from each scan_in bit to its scan_out bit."""

import argparse
import json
import re
import sys

STATEMENT = re.compile(r'^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$', re.S)


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.alias = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*', '', text)
        for statement in text.split(';'):
            self.read_statement(statement)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            info = cells[master]
            for pin, net in pins.items():
                net = self.find(net)
                if pin in info['outputs']:
                    self.drivers[net] = (name, pin)
                elif pin in info['inputs']:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_loads = {}
        for port, direction in self.ports.items():
            if direction == 'output':
                self.port_loads.setdefault(self.find(port), []).append(port)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def read_statement(self, statement):
        statement = statement.strip()
        if statement.startswith('module'):
            statement = statement[statement.index(')') + 1:] if ')' in statement else ''
            statement = statement.strip()
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement:
            return
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(','):
                name = name.strip()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f'{name}[{bit}]'] = direction
            return
        if statement.startswith('wire') or statement.startswith('supply'):
            return
        if statement.startswith('assign'):
            left, right = statement[len('assign'):].split('=')
            left, right = self.find(left.strip()), self.find(right.strip())
            if left != right:
                self.alias[left] = right
            return
        instance = STATEMENT.match(statement)
        if not instance:
            return
        master, name, body = instance.groups()
        if master not in self.cells:
            return
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net}
        self.instances[name] = (master, pins)

    def kind(self, name):
        return self.cells[self.instances[name][0]]['kind']

    def info(self, name):
        return self.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None else self.find(net)

    # scan loads of a net, through buffers and inverters: (kind, object, inverted)
    def scan_loads(self, net, inverted=False, depth=0):
        found = []
        if net is None or depth > 32:
            return found
        for name, pin in self.loads.get(net, []):
            info = self.info(name)
            if info['kind'] == 'scan_flop' and pin == 'SI':
                found.append(('flop', name, inverted))
            elif info['kind'] == 'latch' and pin == info['data']:
                found.append(('latch', name, inverted))
            elif info['kind'] == 'buffer':
                found += self.scan_loads(self.pin_net(name, info['outputs'][0]),
                                         inverted ^ info['inverting'], depth + 1)
        for port in self.port_loads.get(net, []):
            if port.startswith('scan_out'):
                found.append(('port', port, inverted))
        return found

    # the port that a clock pin comes from, through buffers, inverters and clock gates
    def clock_source(self, net):
        inverted = False
        for _ in range(64):
            if net in self.ports and self.ports[net] == 'input':
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return 'undriven', inverted
            name = driver[0]
            info = self.info(name)
            if info['kind'] == 'buffer':
                inverted ^= info['inverting']
                net = self.pin_net(name, info['inputs'][0])
            elif info['kind'] == 'clock_gate':
                net = self.pin_net(name, info['clock'])
            else:
                return name, inverted
        return 'loop', inverted

    def domain(self, name):
        info = self.info(name)
        source, inverted = self.clock_source(self.pin_net(name, info['clock']))
        return source, 'falling' if inverted ^ info['falling'] else 'rising'


def trace(netlist, chain):
    """Follow one chain: its flops and latches in order, polarity, misses."""
    result = {'elements': [], 'length': 0, 'inversions': 0, 'ended': False, 'domains': [], 'misses': []}
    port = f'scan_in[{chain}]'
    if port not in netlist.ports:
        result['misses'].append(f'no port {port}')
        return result
    net = netlist.find(port)
    previous = None
    latch_clock = None
    seen = set()
    while True:
        loads = netlist.scan_loads(net)
        if len(loads) != 1:
            result['misses'].append(f'chain {chain} {"stops" if not loads else "forks"} after '
                                    f'{result["length"]} flops ({len(loads)} scan loads)')
            break
        kind, name, inverted = loads[0]
        result['inversions'] += inverted
        if kind == 'port':
            if name != f'scan_out[{chain}]':
                result['misses'].append(f'chain {chain} ends at {name}')
            result['ended'] = True
            break
        info = netlist.info(name)
        result['elements'].append((kind, name))
        if kind == 'latch':
            latch_clock = netlist.clock_source(netlist.pin_net(name, info['clock'][0]))[0]
            net = netlist.pin_net(name, info['output'])
            continue
        if name in seen:
            result['misses'].append(f'chain {chain} loops at {name}')
            break
        seen.add(name)
        domain = netlist.domain(name)
        if previous is not None and domain != netlist.domain(previous) and \
                latch_clock != netlist.domain(previous)[0]:
            result['misses'].append(f'chain {chain} changes clock at {name} without a lockup latch')
        if not result['domains'] or result['domains'][-1][0] != domain:
            result['domains'].append([domain, 0])
        result['domains'][-1][1] += 1
        latch_clock = None
        previous = name
        result['length'] += 1
        result['inversions'] += info['inverting']
        net = netlist.pin_net(name, info['output'])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--cells', required=True, help='cell summary written with the models')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--table', help='chain lengths and polarities for the shift testbench')
    args = parser.parse_args()

    with open(args.cells) as handle:
        cells = json.load(handle)
    netlist = Netlist(args.netlist, cells)
    flops = sorted(name for name in netlist.instances if netlist.kind(name) == 'scan_flop')
    plain = sorted(name for name in netlist.instances if netlist.kind(name) == 'flop')
    misses = []
    print(f'netlist: {len(netlist.instances)} cells, {len(flops)} scan flops, {len(plain)} other flops')
    for name in plain[:5]:
        misses.append(f'{name} is no scan flop ({netlist.instances[name][0]})')

    owner = {}
    lengths = []
    table = []
    for chain in range(args.chains):
        result = trace(netlist, chain)
        misses += result['misses']
        for kind, name in result['elements']:
            if kind == 'flop':
                if name in owner:
                    misses.append(f'{name} is on chain {owner[name]} and chain {chain}')
                owner[name] = chain
        latches = sum(kind == 'latch' for kind, _ in result['elements'])
        path = ', '.join(f'{count} on {source} {edge}' for (source, edge), count in result['domains'])
        print(f'chain {chain}: {result["length"]} flops ({path}), {latches} lockup latches, '
              f'{"inverting" if result["inversions"] % 2 else "non-inverting"}, '
              f'{"ends at scan_out[%d]" % chain if result["ended"] else "open"}')
        lengths.append(result['length'])
        table.append((result['inversions'] % 2, result['length'] if result['ended'] else 0))

    # spare flops stand on no chain until a change takes them in
    spares = [name for name in flops if name.startswith('spare_')]
    design = [name for name in flops if not name.startswith('spare_')]
    unchained = [name for name in design if name not in owner]
    if unchained:
        misses.append(f'{len(unchained)} of {len(design)} scan flops are on no chain, such as {unchained[0]}')
    chained_spares = [name for name in spares if name in owner]
    if chained_spares:
        misses.append(f'{len(chained_spares)} spare flops are on a chain, such as {chained_spares[0]}')
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f'chain lengths run from {min(lengths)} to {max(lengths)}')
    print(f'chains: {len(lengths)} of {min(lengths, default=0)} to {max(lengths, default=0)} flops, '
          f'{len(owner)} of {len(design)} scan flops chained, {len(spares)} spare flops on no chain')

    if args.table:
        with open(args.table, 'w') as handle:
            for inverting, length in table:
                handle.write(f'{inverting:01x}{length:05x}\n')
    for miss in misses:
        print(f'MISS {miss}')
    if misses:
        print(f'CHAIN TRACE FAIL: {len(misses)} misses')
        return 1
    print('CHAIN TRACE PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
