#!/usr/bin/env python3
"""Cell models from Liberty"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL models: {message}")
    sys.exit(1)


# Liberty groups and attributes
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"'):
        return re.sub(r'\\\n', '', token[1:-1])
    return token


def parse(path):
    stream = list(tokens(open(path).read()))
    root = Group('root', [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        if token == ';':
            index += 1
            continue
        following = stream[index + 1] if index + 1 < len(stream) else ''
        if following == ':':
            value = []
            index += 2
            while stream[index] not in (';', '}') and not (len(value) and stream[index + 1:index + 2] == [':']):
                value.append(unquote(stream[index]))
                index += 1
            stack[-1].attributes[token] = ' '.join(value)
        elif following == '(':
            args = []
            index += 2
            while stream[index] != ')':
                if stream[index] != ',':
                    args.append(unquote(stream[index]))
                index += 1
            index += 1
            if index < len(stream) and stream[index] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            fail(f"{path}: unparsed Liberty token {token!r} near token {index}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


# Liberty boolean expressions to Verilog
def expression(text, names):
    out = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()&|']|\S", text.replace(' ', '')):
        if token in ('!', '*', '+', '^', '(', ')', '&', '|'):
            out.append({'!': '~', '*': '&', '+': '|'}.get(token, token))
        elif token in names:
            out.append(token)
        elif token in ('0', '1'):
            out.append("1'b" + token)
        else:
            fail(f"unparsed term {token!r} in function {text!r}")
    return ' '.join(out).replace('~ ', '~')


def edge_of(condition, names):
    """Sensitivity of an asynchronous clear or preset: 'X' or '!X' only."""
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*', condition)
    if not match or match.group(2) not in names:
        fail(f"asynchronous condition {condition!r} is not a single pin")
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


def model(cell, delay):
    name = cell.args[0]
    pins = [(pin.args[0], pin.attributes.get('direction', ''), pin) for pin in cell.find('pin')]
    signal_pins = [(p, d, g) for p, d, g in pins if d in ('input', 'output', 'inout')]
    inputs = [p for p, d, _ in signal_pins if d == 'input']
    outputs = [(p, g) for p, d, g in signal_pins if d == 'output']
    ports = ', '.join([f'output wire {p}' for p, _ in outputs] + [f'input wire {p}' for p in inputs])
    lines = [f'module {name}({ports});']
    names = set(inputs)
    storage = set()

    # flip-flops
    for ff in cell.find('ff'):
        state, *inverse = ff.args
        clock = ff.attributes['clocked_on']
        nxt = ff.attributes['next_state']
        clear = ff.attributes.get('clear')
        preset = ff.attributes.get('preset')
        if clear and preset:
            fail(f"{name}: flip-flop with both clear and preset")
        clock_match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*', clock)
        if not clock_match or clock_match.group(2) not in names:
            fail(f"{name}: clock {clock!r} is not a single pin")
        sensitivity = [('negedge ' if clock_match.group(1) else 'posedge ') + clock_match.group(2)]
        lines.append(f'  logic {state};')
        if clear or preset:
            condition = clear or preset
            sensitivity.append(edge_of(condition, names))
            value = "1'b0" if clear else "1'b1"
            lines.append(f"  always @({' or '.join(sensitivity)}) if ({expression(condition, names)}) {state} <= {value};"
                         f" else {state} <= {expression(nxt, names)};")
        else:
            lines.append(f"  always @({sensitivity[0]}) {state} <= {expression(nxt, names)};")
        storage.add(state)
        if inverse:
            lines.append(f'  wire {inverse[0]} = ~{state};')
            storage.add(inverse[0])

    # latches
    for latch in cell.find('latch'):
        state, *inverse = latch.args
        enable = expression(latch.attributes['enable'], names)
        data = expression(latch.attributes['data_in'], names)
        lines.append(f'  logic {state};')
        if 'clear' in latch.attributes or 'preset' in latch.attributes:
            condition = latch.attributes.get('clear') or latch.attributes.get('preset')
            value = "1'b0" if 'clear' in latch.attributes else "1'b1"
            lines.append(f"  always_latch if ({expression(condition, names)}) {state} = {value};"
                         f" else if ({enable}) {state} = {data};")
        else:
            lines.append(f'  always_latch if ({enable}) {state} = {data};')
        storage.add(state)
        if inverse:
            lines.append(f'  wire {inverse[0]} = ~{state};')
            storage.add(inverse[0])

    # statetables (clock gates): rows of inputs, current state, next state
    for table in cell.find('statetable'):
        columns = table.args[0].split()
        internal = table.args[1].split()
        if len(internal) != 1:
            fail(f"{name}: statetable with {len(internal)} internal nodes")
        state = internal[0]
        for column in columns:
            if column not in names:
                fail(f"{name}: statetable column {column} is no input pin")
        branches = []
        for row in table.attributes['table'].split(','):
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(columns) or fields[1] != ['-']:
                fail(f"{name}: unparsed statetable row {row.strip()!r}")
            terms = []
            for column, level in zip(columns, fields[0]):
                if level == 'L':
                    terms.append(f'~{column}')
                elif level == 'H':
                    terms.append(column)
                elif level != '-':
                    fail(f"{name}: unparsed statetable level {level!r}")
            action = {'L': f"{state} = 1'b0;", 'H': f"{state} = 1'b1;", 'N': ';'}.get(fields[2][0])
            if action is None or len(fields[2]) != 1:
                fail(f"{name}: unparsed statetable output {fields[2]!r}")
            branches.append(f"if ({' & '.join(terms) or '1'}) {action}")
        lines.append(f'  logic {state};')
        lines.append('  always_latch ' + ' else '.join(branches))
        storage.add(state)

    # Delay storage outputs a little, so that flip-flops behind zero-delay clock buffers all
    # sample before any of them changes. Clock gate outputs stay undelayed.
    for pin, group in outputs:
        function = group.attributes.get('function') or group.attributes.get('state_function')
        if function is None:
            fail(f"{name}: output {pin} has no function")
        uses_storage = any(term in storage for term in re.findall(r'[A-Za-z_][A-Za-z0-9_]*', function))
        text = expression(function, names | storage)
        if uses_storage and cell.find('statetable'):
            lines.append(f'  assign {pin} = {text};')
        elif uses_storage:
            lines.append(f'  assign #{delay} {pin} = {text};')
        else:
            lines.append(f'  assign {pin} = {text};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--skip', action='append', default=[], help='cells modelled elsewhere')
    parser.add_argument('--delay', default='0.1', help='storage output delay in ns')
    args = parser.parse_args()

    text = open(args.netlist).read()
    used = set(re.findall(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(', text, re.M))
    used -= {'module', 'input', 'output', 'wire', 'assign'}
    used -= set(args.skip)

    # Pad corners and fillers have no pins and no Liberty, so they get empty modules.
    connected = set(re.findall(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(\s*[^\s)]', text, re.M))

    cells = {}
    for path in args.liberty:
        for library in parse(path).find('library'):
            for cell in library.find('cell'):
                cells.setdefault(cell.args[0], cell)

    empty = sorted(used - cells.keys() - connected)
    missing = sorted((used - cells.keys()) & connected)
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    with open(args.output, 'w') as file:
        file.write('// Cell models generated by tests/scan_shift/liberty_models.py from the kit Liberty\n')
        file.write('`timescale 1ns/1ps\n')
        for name in sorted(used - set(empty)):
            file.write(model(cells[name], args.delay) + '\n')
        for name in empty:
            file.write(f'module {name}();\nendmodule\n')
    print(f"models: {len(used) - len(empty)} cells and {len(empty)} without pins ({', '.join(empty) or 'none'})"
          f" written to {args.output}")


if __name__ == '__main__':
    main()
