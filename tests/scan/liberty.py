#!/usr/bin/env python3
"""Logic of standard cells from Liberty: simulation models and a summary for the chain trace."""

import argparse
import gzip
import json
import re
import sys
from concurrent.futures import ProcessPoolExecutor

TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
                   r'|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|(\})|([^;{}]*;))', re.S)
KEPT = {'library', 'cell', 'pin', 'ff', 'latch', 'statetable'}


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return text.replace('\\\n', ' ')


def parse_groups(text):
    """Nested groups of interest as dicts: kind, name, attributes, children."""
    root = {'kind': 'root', 'name': '', 'attributes': {}, 'children': []}
    stack = [root]
    skipping = 0
    for match in TOKEN.finditer(text):
        group, args, key, value, _, _, close, _ = match.groups()
        if group is not None:
            if skipping or group not in KEPT:
                skipping += 1
                continue
            node = {'kind': group, 'name': args.strip().strip('"'), 'attributes': {}, 'children': []}
            stack[-1]['children'].append(node)
            stack.append(node)
        elif close is not None:
            if skipping:
                skipping -= 1
            elif len(stack) > 1:
                stack.pop()
        elif key is not None and not skipping:
            stack[-1]['attributes'][key] = value.strip().strip('"')
    return root


# boolean functions: ' and ! bind first, then ^, then * & or a space, then + |
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'cannot read function "{text}"')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ('+', '|'):
            self.take()
            node = ('or', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            node = ('and', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == '^':
            self.take()
            node = ('xor', node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == '!':
            node = ('not', self.parse_unary())
        elif token == '(':
            node = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token is not None and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise ValueError(f'unexpected {token}')
        while self.peek() == "'":
            self.take()
            node = ('not', node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == 'var':
            return {node[1]}
        if node[0] == 'const':
            return set()
        return set().union(*(self.names(child) for child in node[1:]))


def verilog(node):
    kind = node[0]
    if kind == 'var':
        return node[1]
    if kind == 'const':
        return f"1'b{node[1]}"
    if kind == 'not':
        return f'~{verilog(node[1])}'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({verilog(node[1])} {operator} {verilog(node[2])})'


def evaluate(node, values):
    kind = node[0]
    if kind == 'var':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def cells_of(path):
    cells = {}
    for library in parse_groups(read_text(path))['children']:
        for cell in library['children']:
            if cell['kind'] != 'cell':
                continue
            entry = {'pins': {}, 'ff': [], 'latch': [], 'statetable': []}
            for child in cell['children']:
                attributes = child['attributes']
                if child['kind'] == 'pin':
                    entry['pins'][child['name']] = {
                        'direction': attributes.get('direction', ''),
                        'function': attributes.get('function') or attributes.get('state_function'),
                        'internal': attributes.get('internal_node')}
                elif child['kind'] in ('ff', 'latch'):
                    names = [name.strip() for name in child['name'].split(',')]
                    entry[child['kind']].append({'state': names, **attributes})
                elif child['kind'] == 'statetable':
                    inputs, state = [part.strip().strip('"') for part in child['name'].split(',')]
                    entry['statetable'].append({'inputs': inputs.split(), 'state': state,
                                                'table': attributes.get('table', '')})
            cells[cell['name']] = entry
    return cells


def sum_of_products(names, on, dont_care):
    """A short sum of prime implicants, so that an unknown input that cannot matter stays harmless."""
    count = len(names)
    allowed = on | dont_care

    def minterms(cube):
        found = [()]
        for literal in cube:
            found = [term + (bit,) for term in found for bit in ((0, 1) if literal is None else (literal,))]
        return found

    cubes = [()]
    for _ in range(count):
        cubes = [cube + (literal,) for cube in cubes for literal in (0, 1, None)]
    implicants = [cube for cube in cubes if set(minterms(cube)) <= allowed and set(minterms(cube)) & on]
    primes = [cube for cube in implicants
              if not any(cube[index] is not None and cube[:index] + (None,) + cube[index + 1:] in implicants
                         for index in range(count))]
    chosen = []
    left = set(on)
    while left:
        best = max(primes, key=lambda cube: len(set(minterms(cube)) & left))
        chosen.append(best)
        left -= set(minterms(best))
    if not chosen:
        return "1'b0"
    terms = []
    for cube in chosen:
        literals = [name if bit else f'~{name}' for name, bit in zip(names, cube) if bit is not None]
        terms.append(' & '.join(literals) if literals else "1'b1")
    return ' | '.join(f'({term})' for term in terms)


def statetable_logic(table):
    names = table['inputs']
    rows = []
    for row in table['table'].split(','):
        parts = [part.split() for part in row.split(':')]
        if len(parts) == 3:
            rows.append((parts[0], parts[2][0]))
    every = set()
    loaded = set()
    high = set()
    for index in range(2 ** len(names)):
        bits = tuple((index >> (len(names) - 1 - position)) & 1 for position in range(len(names)))
        every.add(bits)
        for levels, result in rows:
            if all(level in ('-', 'H' if bit else 'L') for level, bit in zip(levels, bits)):
                if result in ('L', 'H'):
                    loaded.add(bits)
                if result == 'H':
                    high.add(bits)
                break
    return sum_of_products(names, loaded, set()), sum_of_products(names, high, every - loaded)


def sensitivity(expressions):
    names = set()
    for text in expressions:
        names |= Expression(text).names()
    return ' or '.join(sorted(names))


def model(name, cell):
    pins = cell['pins']
    outputs = [pin for pin, info in pins.items() if info['direction'] == 'output' and info['function']]
    inputs = [pin for pin, info in pins.items() if info['direction'] == 'input']
    if not outputs:
        return None
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f'  output {pin};' for pin in outputs]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    # state updates are nonblocking, so a clock that reaches flops through gates and buffers in
    # zero delay still finds every flop's old value
    for ff in cell['ff']:
        state, inverse = ff['state'][0], ff['state'][1]
        lines += [f'  reg {state};', f'  wire {inverse} = ~{state};',
                  f"  wire clock_{state} = {verilog(Expression(ff['clocked_on']).tree)};"]
        events = [f'posedge clock_{state}']
        body = f"{state} <= {verilog(Expression(ff['next_state']).tree)};"
        for kind, level in (('preset', "1'b1"), ('clear', "1'b0")):
            if kind in ff:
                lines.append(f'  wire {kind}_{state} = {verilog(Expression(ff[kind]).tree)};')
                events.append(f'posedge {kind}_{state}')
                body = f'if ({kind}_{state}) {state} <= {level}; else {body}'
        lines.append(f"  always @({' or '.join(events)}) {body}")
    for latch in cell['latch']:
        state, inverse = latch['state'][0], latch['state'][1]
        lines += [f'  reg {state};', f'  wire {inverse} = ~{state};']
        body = f"if ({verilog(Expression(latch['enable']).tree)}) {state} <= " \
               f"{verilog(Expression(latch['data_in']).tree)};"
        watched = [latch['enable'], latch['data_in']]
        for kind, level in (('preset', "1'b1"), ('clear', "1'b0")):
            if kind in latch:
                watched.append(latch[kind])
                body = f"if ({verilog(Expression(latch[kind]).tree)}) {state} <= {level}; else {body}"
        lines.append(f'  always @({sensitivity(watched)}) {body}')
    for table in cell['statetable']:
        load, value = statetable_logic(table)
        lines.append(f"  reg {table['state']};")
        lines.append(f"  always @({' or '.join(table['inputs'])}) if ({load}) {table['state']} <= {value};")

    for pin in outputs:
        lines.append(f"  assign {pin} = {verilog(Expression(pins[pin]['function']).tree)};")
    lines.append('endmodule')
    return '\n'.join(lines)


# chain roles: buffers and inverters, scan flops with their polarity from SI to the output,
# latches, and clock gates with the clock pin that their output follows
def summary(cell):
    pins = cell['pins']
    inputs = [pin for pin, info in pins.items() if info['direction'] == 'input']
    outputs = [pin for pin, info in pins.items() if info['direction'] == 'output' and info['function']]
    entry = {'inputs': inputs, 'outputs': outputs, 'kind': 'logic'}
    if len(outputs) == 1 and len(inputs) == 1 and not (cell['ff'] or cell['latch'] or cell['statetable']):
        tree = Expression(pins[outputs[0]]['function']).tree
        values = [evaluate(tree, {inputs[0]: bit}) for bit in (0, 1)]
        if values in ([0, 1], [1, 0]):
            entry.update(kind='buffer', inverting=values == [1, 0])
    elif cell['ff'] and {'SI', 'SE'} <= set(inputs):
        ff = cell['ff'][0]
        polarity = set()
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update(SE=1, D=data, SI=scan_in)
                state = evaluate(Expression(ff['next_state']).tree, values)
                states = {ff['state'][0]: state, ff['state'][1]: 1 - state}
                output = evaluate(Expression(pins[outputs[0]]['function']).tree, {**values, **states})
                polarity.add(output ^ scan_in)
        clock = Expression(ff['clocked_on'])
        if len(polarity) == 1 and len(clock.names()) == 1:
            entry.update(kind='scan_flop', output=outputs[0], inverting=polarity == {1},
                         clock=clock.names().pop(), falling=clock.tree[0] == 'not')
    elif cell['ff']:
        entry.update(kind='flop', clock=sorted(Expression(cell['ff'][0]['clocked_on']).names()))
    elif cell['latch'] and len(outputs) == 1:
        latch = cell['latch'][0]
        data = Expression(latch['data_in'])
        if data.tree[0] == 'var':
            entry.update(kind='latch', data=data.tree[1], output=outputs[0],
                         clock=sorted(Expression(latch['enable']).names()))
    elif cell['statetable'] and len(outputs) == 1:
        followed = Expression(pins[outputs[0]]['function']).names() & set(inputs)
        if len(followed) == 1:
            entry.update(kind='clock_gate', clock=followed.pop(), output=outputs[0])
    return entry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('libs', nargs='+')
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--physical', help='fill, decap and tap cells, one a line, which get empty models')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    cells = {}
    with ProcessPoolExecutor(args.jobs) as pool:
        for found in pool.map(cells_of, args.libs):
            cells.update(found)

    models = []
    summaries = {}
    for name in sorted(cells):
        text = model(name, cells[name])
        if text is None:
            continue
        models.append(text)
        summaries[name] = summary(cells[name])
    if args.physical:
        with open(args.physical) as handle:
            for name in handle.read().split():
                if name not in cells:
                    models.append(f'module {name};\nendmodule')
    with open(args.verilog, 'w') as handle:
        handle.write('\n\n'.join(models) + '\n')
    with open(args.summary, 'w') as handle:
        json.dump(summaries, handle, indent=1, sort_keys=True)
    kinds = {}
    for entry in summaries.values():
        kinds[entry['kind']] = kinds.get(entry['kind'], 0) + 1
    print(f"cell models: {len(models)} cells from {len(args.libs)} Liberty files "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    return 0


if __name__ == '__main__':
    sys.exit(main())
