#!/usr/bin/env python3
"""Botley hand-off view check"""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {'slow': 'slow_1p08V_125C', 'typical': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
NOMINAL = {'slow': (1.08, 125.0), 'typical': (1.20, 25.0), 'fast': (1.32, -40.0)}
MODES = ('func', 'shift', 'capture')
PORTS = ['FB_DATA[0]', 'FB_ADDR[23]', 'SPI_MOSI', 'SPI_MISO', 'FREEZE', 'IRQ', 'TRIGGERED']
VIEWS = (['botley.gds', 'botley.lef', 'botley.v'] + [f'botley_{corner}.spef' for corner in CORNERS]
         + [f'botley_{corner}.lib' for corner in CORNERS] + [f'botley_{mode}.sdc' for mode in MODES])

# The model is written by the same timer, and sign-off extracts the same routed database with
# the same rules and RC corner scaling, so model and database agree to the Liberty's five
# decimals and the linear reading of the output tables at the board load (run F11: within
# 0.01 ps). 10 ps leaves room for those and is a fifth of the 50 ps hold uncertainty, so a
# model that passes takes little from any hold margin. A model written with another corner's
# delays misses by nanoseconds on the outputs.
TOLERANCE = 0.010
# Each corner's extraction must carry sign-off's capacitance at that corner. 1% of it moves a wire
# delay by about 1%, which stays inside the timing tolerance on the port paths, whose wires
# take well under 1 ns.
CAPACITANCE_TOLERANCE = 0.01

results = []


def report(name, ok, message):
    results.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)


def step(message):
    print(f"step: {message}", flush=True)


class Unreadable(Exception):
    pass


# Run one OpenROAD session and keep its log.
def session(script, log, environment, timeout=1800):
    start = time.time()
    command = ['openroad', '-no_init', '-no_splash', '-threads', '2', '-exit', os.path.join(ROOT, 'scripts', script)]
    with open(log, 'w') as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment},
                                timeout=timeout).returncode
    print(f"step: {script} done in {time.time() - start:.0f} s with status {status}", flush=True)
    if status != 0:
        tail = open(log).read().splitlines()[-5:]
        raise Unreadable(f"{script} stopped with status {status} ({log}): " + ' | '.join(tail))
    return open(log).read()


# Liberty groups as nested dictionaries. Every line must be a group, an attribute or a
# closing brace.
def read_liberty(path):
    root = {'name': 'file', 'args': '', 'attrs': {}, 'groups': []}
    stack = [root]
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        match = re.fullmatch(r'(\w+)\s*\((.*)\)\s*\{', text)
        if match:
            group = {'name': match[1], 'args': match[2].strip('"'), 'attrs': {}, 'groups': []}
            stack[-1]['groups'].append(group)
            stack.append(group)
            continue
        if text == '}':
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: unmatched closing brace")
            stack.pop()
            continue
        # OpenSTA writes the cell area without its semicolon.
        match = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;?', text)
        if match:
            stack[-1]['attrs'][match[1]] = match[2].strip('"')
            continue
        match = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
        if match:
            stack[-1]['attrs'][match[1]] = match[2]
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    libraries = [group for group in root['groups'] if group['name'] == 'library']
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


def liberty_pins(library):
    cells = [group for group in library['groups'] if group['name'] == 'cell']
    if len(cells) != 1:
        raise Unreadable(f"library {library['args']}: {len(cells)} cells")
    pins = {}
    for group in cells[0]['groups']:
        members = group['groups'] if group['name'] == 'bus' else [group]
        for pin in members:
            if pin['name'] == 'pin':
                pins[pin['args']] = pin
    return cells[0], pins


# Arcs of one pin, {(clock pin, timing type, transition): value}, with each output table
# read at the load.
def liberty_arcs(pin, load):
    arcs = {}
    for timing in pin['groups']:
        if timing['name'] != 'timing':
            continue
        related = timing['attrs'].get('related_pin')
        kind = timing['attrs'].get('timing_type')
        for table in timing['groups']:
            match = re.fullmatch(r'(rise|fall)_constraint|cell_(rise|fall)', table['name'])
            if not match:
                continue
            transition = match[1] or match[2]
            values = numbers(table['attrs'].get('values', ''))
            if match[1]:
                if len(values) != 1:
                    raise Unreadable(f"pin {pin['args']}: {kind} {transition} is not a single value")
                arcs[(related, kind, transition)] = values[0]
            else:
                index = numbers(table['attrs'].get('index_1', ''))
                if len(index) != len(values) or len(index) < 2 or not index[0] <= load <= index[-1]:
                    raise Unreadable(f"pin {pin['args']}: {kind} {transition} table does not span {load} pF")
                for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
                    if low <= load <= high:
                        arcs[(related, kind, transition)] = low_value + (high_value - low_value) * (load - low) / (high - low)
                        break
    return arcs


def read_database(path):
    database = {'ports': {}, 'shapes': collections.defaultdict(set), 'masters': collections.Counter(),
                'routed': set(), 'unrouted': set()}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'block' and len(fields) == 6:
            database['block'] = fields[1]
            database['die'] = tuple(float(value) for value in fields[2:])
        elif fields[0] == 'port' and len(fields) == 4:
            database['ports'][fields[1]] = (fields[2], fields[3])
        elif fields[0] == 'shape' and len(fields) == 7:
            database['shapes'][fields[1]].add((fields[2], *(round(float(value), 3) for value in fields[3:])))
        elif fields[0] == 'master' and len(fields) == 3:
            database['masters'][fields[1]] = int(fields[2])
        elif fields[0] in ('routed', 'unrouted') and len(fields) == 2:
            database[fields[0]].add(fields[1].replace('\\', ''))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line")
    if 'block' not in database or not database['ports'] or not database['masters']:
        raise Unreadable(f"{path}: outline, ports or instances missing")
    return database


def read_timing(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            raise Unreadable(f"{path}:{number}: unparsed line")
        port, kind, clock_pin, timing_type, transition, value, endpoints = fields
        figures[(port, clock_pin, timing_type, transition)] = float(value)
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return figures


def board_load():
    path = os.path.join(ROOT, 'constraints', 'botley_ports.sdc')
    loads = re.findall(r'^set_load\s+(\S+)\s+\[all_outputs\]', open(path).read(), re.M)
    if len(loads) != 1:
        raise Unreadable(f"{path}: {len(loads)} set_load lines on all outputs")
    return float(loads[0])


def check_liberty(corner, path, figures, database, load, ports):
    library = read_liberty(path)
    voltage = float(library['attrs'].get('nom_voltage', 'nan'))
    temperature = float(library['attrs'].get('nom_temperature', 'nan'))
    problems = []
    if library['args'] != f'botley_{corner}':
        problems.append(f"library is named {library['args']}")
    if (voltage, temperature) != NOMINAL[corner]:
        problems.append(f"nominal {voltage} V {temperature} C, not {NOMINAL[corner][0]} V {NOMINAL[corner][1]} C")
    cell, pins = liberty_pins(library)
    if cell['args'] != database['block']:
        problems.append(f"cell is named {cell['args']}")
    for port, (direction, _) in database['ports'].items():
        if port not in pins:
            problems.append(f"no pin {port}")
        elif pins[port]['attrs'].get('direction', '').upper() != direction:
            problems.append(f"pin {port} is {pins[port]['attrs'].get('direction')}, the database has {direction}")
    for pin in pins:
        if pin not in database['ports']:
            problems.append(f"pin {pin} is not a port of the database")

    # timing of the chosen ports against the database
    print(f"liberty {corner}: {'port':<12} {'clock':<5} {'arc':<13} {'edge':<4} {'view':>9} {'database':>9} {'diff':>8}")
    worst = 0.0
    compared = 0
    for port in ports:
        arcs = liberty_arcs(pins[port], load) if port in pins else {}
        timed = {key[1:]: value for key, value in figures.items() if key[0] == port}
        for key in sorted(set(arcs) | set(timed)):
            clock_pin, kind, transition = key
            if key not in arcs:
                problems.append(f"{port} {kind} {transition} from {clock_pin} is timed but not in the view")
                continue
            if key not in timed:
                problems.append(f"{port} {kind} {transition} from {clock_pin} is in the view but not timed")
                continue
            difference = round(arcs[key] - timed[key], 4) + 0.0
            worst = max(worst, abs(difference))
            compared += 1
            mark = '' if abs(difference) <= TOLERANCE else '  over'
            print(f"liberty {corner}: {port:<12} {clock_pin:<5} {kind:<13} {transition:<4} {arcs[key]:9.4f}"
                  f" {timed[key]:9.4f} {difference:+8.4f}{mark}")
            if abs(difference) > TOLERANCE:
                problems.append(f"{port} {kind} {transition} differs by {difference:+.4f} ns")
    if compared == 0:
        problems.append("no arc compared")
    message = (f"{len(pins)} pins, {compared} arcs of {len(ports)} ports against static timing on sign-off's parasitics,"
               f" largest difference {worst:.4f} ns (tolerance {TOLERANCE} ns)")
    report(f"liberty_{corner}", not problems, message + ''.join(f"; {problem}" for problem in problems[:10]))
    return pins


# Every output's clock-to-output at the board load must fall from slow to typical to fast.
def check_corner_order(corner_pins, load):
    steps = []
    problems = []
    for pin_name, pin in corner_pins['slow'].items():
        if pin['attrs'].get('direction') != 'output':
            continue
        arcs = {corner: liberty_arcs(pins[pin_name], load) for corner, pins in corner_pins.items() if pin_name in pins}
        for key, slow in arcs['slow'].items():
            if not key[1].endswith('_edge'):
                continue
            values = [arcs.get(corner, {}).get(key) for corner in CORNERS]
            if None in values:
                problems.append(f"{pin_name} {key[1]} {key[2]} is missing at a corner")
                continue
            slow, typical, fast = values
            steps.append((min(slow - typical, typical - fast), pin_name, key, values))
            if not (slow - typical > TOLERANCE and typical - fast > TOLERANCE):
                problems.append(f"{pin_name} {key[1]} {key[2]}: {slow:.4f} / {typical:.4f} / {fast:.4f} ns")
    if not steps:
        problems.append("no clock-to-output arc")
    else:
        least = min(steps)
        print(f"liberty corners: {len(steps)} clock-to-output arcs at {load} pF, least step {least[0]:.4f} ns"
              f" ({least[1]} {least[2][2]}: {least[3][0]:.4f} / {least[3][1]:.4f} / {least[3][2]:.4f} ns)")
    report('liberty_corners', not problems,
           "clock-to-output falls from slow to typical to fast on every output arc" if not problems
           else '; '.join(problems[:10]))


def read_lef(path):
    macro = None
    pins = collections.defaultdict(lambda: {'shapes': set()})
    obstructions = set()
    current = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        head = words[0]
        if head in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'UNITS', 'DATABASE', 'CLASS', 'SYMMETRY', 'SITE'):
            continue
        if head == 'MACRO' and len(words) == 2:
            macro = {'name': words[1]}
        elif head == 'FOREIGN' and macro is not None:
            macro['foreign'] = tuple(float(value) for value in words[2:4])
        elif head == 'ORIGIN' and macro is not None:
            macro['origin'] = (float(words[1]), float(words[2]))
        elif head == 'SIZE' and len(words) == 4 and words[2] == 'BY':
            macro['size'] = (float(words[1]), float(words[3]))
        elif head == 'PIN' and len(words) == 2:
            current = words[1]
            pins[current]
        elif head in ('DIRECTION', 'USE', 'SHAPE') and current and len(words) == 2:
            pins[current][head] = words[1]
        elif head == 'PORT' or head == 'OBS':
            layer = None
            if head == 'OBS':
                current = 'OBS'
        elif head == 'LAYER' and len(words) == 2:
            layer = words[1]
        elif head == 'RECT' and len(words) == 5 and layer:
            box = (layer, *(round(float(value), 3) for value in words[1:]))
            if current == 'OBS':
                obstructions.add(box)
            else:
                pins[current]['shapes'].add(box)
        elif head == 'END':
            if len(words) == 2 and words[1] == current:
                current = None
            elif len(words) == 1 and current == 'OBS':
                current = None
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro is None or 'size' not in macro:
        raise Unreadable(f"{path}: no macro with a size")
    return macro, pins, obstructions


def check_lef(path, database):
    macro, pins, obstructions = read_lef(path)
    x0, y0, x1, y1 = database['die']
    problems = []
    if macro['name'] != database['block']:
        problems.append(f"macro is named {macro['name']}")
    if abs(macro['size'][0] - (x1 - x0)) > 0.0005 or abs(macro['size'][1] - (y1 - y0)) > 0.0005:
        problems.append(f"size {macro['size'][0]} x {macro['size'][1]} um, die {x1 - x0:.3f} x {y1 - y0:.3f} um")
    if macro.get('origin', (0.0, 0.0)) != (x0, y0):
        problems.append(f"origin {macro.get('origin')} against die corner ({x0}, {y0})")
    for port, (direction, use) in database['ports'].items():
        if port not in pins:
            problems.append(f"no pin {port}")
            continue
        pin = pins[port]
        if pin.get('DIRECTION') != direction:
            problems.append(f"pin {port} is {pin.get('DIRECTION')}, the database has {direction}")
        if pin.get('USE') != use:
            problems.append(f"pin {port} is used as {pin.get('USE')}, the database has {use}")
        if pin['shapes'] != database['shapes'][port]:
            problems.append(f"pin {port}: {len(pin['shapes'] - database['shapes'][port])} shapes not in the database,"
                            f" {len(database['shapes'][port] - pin['shapes'])} database shapes missing")
    for pin in pins:
        if pin not in database['ports']:
            problems.append(f"pin {pin} is not a port of the database")
    shapes = sum(len(pin['shapes']) for pin in pins.values())
    layers = sorted({box[0] for box in obstructions})
    report('lef', not problems,
           f"macro {macro['name']} {macro['size'][0]} x {macro['size'][1]} um, {len(pins)} pins with {shapes} shapes,"
           f" obstructions on {', '.join(layers) or 'no layer'}" + ''.join(f"; {problem}" for problem in problems[:10]))


# Net names of a SPEF and the total of their capacitance in pF.
def read_spef(path):
    names = {}
    nets = set()
    total = 0.0
    header = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                fields = line.split()
                if len(fields) != 3:
                    raise Unreadable(f"{path}: unparsed net line {line.strip()}")
                nets.add(names.get(fields[1], fields[1]))
                total += float(fields[2])
                in_map = False
            elif in_map and line.startswith('*') and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*PORTS'):
                in_map = False
            elif not nets and line.startswith('*') and ' ' in line:
                key, value = line.split(None, 1)
                header[key] = value.strip().strip('"')
    match = re.fullmatch(r'([\d.]+)\s+PF', header.get('*C_UNIT', ''))
    if not match or not nets:
        raise Unreadable(f"{path}: no capacitance unit in pF or no nets")
    divider = header.get('*DIVIDER', '/')
    nets = {name.replace('\\', '').replace(divider, '/') for name in nets}
    return header.get('*DESIGN'), nets, total * float(match[1])


def check_spef(name, path, reference, database):
    design, nets, capacitance = read_spef(path)
    _, reference_nets, reference_capacitance = read_spef(reference)
    problems = []
    if design != database['block']:
        problems.append(f"design is named {design}")
    missing = database['routed'] - nets
    extra = nets - database['routed']
    if missing or extra:
        problems.append(f"{len(missing)} routed nets missing ({', '.join(sorted(missing)[:3])}),"
                        f" {len(extra)} nets not routed in the database ({', '.join(sorted(extra)[:3])})")
    if nets != reference_nets:
        problems.append(f"net names differ from sign-off's extraction in {len(nets ^ reference_nets)} nets")
    share = abs(capacitance - reference_capacitance) / reference_capacitance
    if share > CAPACITANCE_TOLERANCE:
        problems.append(f"capacitance differs by {100 * share:.2f}%")
    report(name, not problems,
           f"{len(nets)} nets, the routed nets of the database ({len(database['unrouted'])} port nets have no wire);"
           f" {capacitance:.1f} pF in all, sign-off's extraction {reference_capacitance:.1f} pF"
           f" ({100 * share:.3f}%, tolerance {100 * CAPACITANCE_TOLERANCE:.0f}%)"
           + ''.join(f"; {problem}" for problem in problems))


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r'^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule', text, re.M | re.S)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules")
    name, port_list, body = modules[0]
    ports = {port.strip() for port in port_list.split(',')}
    masters = collections.Counter()
    for statement in body.split(';'):
        words = statement.split()
        if not words or words[0] in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        if len(words) < 2 or '(' not in statement:
            raise Unreadable(f"{path}: unparsed statement {statement.strip()[:80]}")
        masters[words[0]] += 1
    return name, ports, masters


def check_netlist(path, database):
    name, ports, masters = read_netlist(path)
    problems = []
    if name != database['block']:
        problems.append(f"module is named {name}")
    signals = {re.sub(r'\[\d+\]$', '', port) for port, (_, use) in database['ports'].items() if use == 'SIGNAL'}
    if ports != signals:
        problems.append(f"ports differ from the database's signal ports: {', '.join(sorted(ports ^ signals)[:5])}")
    differences = {master: masters[master] - database['masters'][master]
                   for master in set(masters) | set(database['masters']) if masters[master] != database['masters'][master]}
    if differences:
        problems.append('instance counts differ: ' + ', '.join(f"{master} {count:+d}"
                                                               for master, count in sorted(differences.items())[:8]))
    report('netlist', not problems,
           f"module {name}, {len(ports)} ports, {sum(masters.values())} instances of {len(masters)} masters"
           f" (database {sum(database['masters'].values())})" + ''.join(f"; {problem}" for problem in problems))


def check_gds(path, database):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable("no klayout.db module in this Python (run it with $PYTHON_EXE)")
    layout = kdb.Layout()
    layout.read(path)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [database['block']]:
        problems.append(f"top cells {', '.join(tops)}")
    top = layout.cell(database['block'])
    if top is None:
        report('gds', False, f"no cell {database['block']}")
        return
    box = top.bbox().to_dtype(layout.dbu)
    outline = tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
    if outline != database['die']:
        problems.append(f"outline {outline} against the die {database['die']}")
    references = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        references[layout.cell(instance.cell_index).name] += count
    differences = {master: references[master] - count for master, count in database['masters'].items()
                   if references[master] != count}
    if differences:
        problems.append('placements differ: ' + ', '.join(f"{master} {count:+d}"
                                                          for master, count in sorted(differences.items())[:8]))

    # The kit's seal ring is on EdgeSeal (39/0), and the fill cells are the fill step's own.
    seal = layout.find_layer(39, 0)
    seal_shapes = 0
    if seal is not None:
        iterator = top.begin_shapes_rec(seal)
        while not iterator.at_end():
            seal_shapes += 1
            iterator.next()
    fill = sum(count for name, count in references.items() if name.startswith(f"{database['block']}_fill_"))
    if seal_shapes == 0:
        problems.append("no seal ring shape on EdgeSeal")
    if fill == 0:
        problems.append("no fill cell")
    report('gds', not problems,
           f"top cell {', '.join(tops)}, outline {outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um,"
           f" every database instance placed, {seal_shapes} seal ring shapes, {fill} fill cells"
           + ''.join(f"; {problem}" for problem in problems))


def sdc_figures(log):
    lines = log.splitlines()
    if 'sdc: read' not in lines or 'sdc: done' not in lines:
        raise Unreadable("the constraints were not read to the end")
    start = lines.index(next(line for line in lines if line.startswith('sdc: reading')))
    messages = [line for line in lines[start:lines.index('sdc: read')] if re.match(r'\[(WARNING|ERROR)', line)]
    figures = [line for line in lines if re.match(r'sdc: (setup|clock)', line)]
    return messages, figures


def check_sdc(mode, own_log, view_log):
    own_messages, own = sdc_figures(own_log)
    messages, view = sdc_figures(view_log)
    problems = [f"reading gave {message}" for message in messages[:5]]
    if own != view:
        changed = [line for line in view if line not in own] + [line for line in own if line not in view]
        problems.append(f"{len(changed)} figures differ from the mode's own constraints: {changed[0]}")
    slack = next((line[5:] for line in view if line.startswith('sdc: setup')), 'no slack')
    clocks = sum(line.startswith('sdc: clock') for line in view)
    report(f"sdc_{mode}", not problems,
           f"read without message, {clocks} clocks and {slack} (no parasitics) as with the mode's own constraints"
           if not problems else '; '.join(problems))


def main():
    parser = argparse.ArgumentParser(description='Check the hand-off views against the database they came from.')
    parser.add_argument('--database', required=True)
    parser.add_argument('--views', required=True, help='folder of the hand-off views')
    parser.add_argument('--parasitics', required=True, help="folder of sign-off's parasitics, one SPEF per corner")
    parser.add_argument('--out', required=True, help='work folder')
    parser.add_argument('--figures', help='take the database figures from this earlier work folder')
    parser.add_argument('--ports', nargs='+', default=PORTS)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    figures_dir = arguments.figures or arguments.out
    environment = {'DATABASE': os.path.abspath(arguments.database)}
    for variable in ('FLOW_HOME', 'BUILD_DIR'):
        if variable not in os.environ:
            print(f"FAIL setup: {variable} is not set")
            return 1
    print(f"check_handoff: views {arguments.views}, database {arguments.database}, sign-off parasitics"
          f" {arguments.parasitics}, work folder {arguments.out}", flush=True)

    # views present
    missing = [view for view in VIEWS if not os.path.isfile(os.path.join(arguments.views, view))]
    report('views', not missing, f"{len(VIEWS) - len(missing)} of {len(VIEWS)} views present"
           + (f"; missing {', '.join(missing)}" if missing else ''))
    view = lambda name: os.path.join(arguments.views, name)
    present = lambda name: name not in missing

    # database figures, one corner in each timing session
    try:
        load = board_load()
        if not arguments.figures:
            for path in [arguments.database] + [os.path.join(arguments.parasitics, f'{name}.spef')
                                                 for name in CORNERS.values()]:
                if not os.path.isfile(path):
                    raise Unreadable(f"{path} is missing")
            step("database outline, ports, instances and nets")
            session('handoff_database.tcl', os.path.join(arguments.out, 'database.log'),
                    {**environment, 'OUT': os.path.join(arguments.out, 'database.txt')})
            for corner, name in CORNERS.items():
                step(f"port timing at the {corner} corner on {name}.spef")
                session('handoff_timing.tcl', os.path.join(arguments.out, f'timing_{corner}.log'),
                        {**environment, 'CORNER': corner, 'SPEF': os.path.abspath(os.path.join(arguments.parasitics, f'{name}.spef')),
                         'PORTS': ' '.join(arguments.ports), 'LOAD': str(load),
                         'OUT': os.path.join(arguments.out, f'timing_{corner}.txt')})
            for mode in MODES:
                step(f"{mode} mode with its own constraints")
                session('handoff_sdc.tcl', os.path.join(arguments.out, f'sdc_own_{mode}.log'),
                        {**environment, 'SDC': os.path.join(ROOT, 'constraints', f'botley_{mode}.sdc')})
        database = read_database(os.path.join(figures_dir, 'database.txt'))
        timing = {corner: read_timing(os.path.join(figures_dir, f'timing_{corner}.txt')) for corner in CORNERS}
        own_sdc = {mode: open(os.path.join(figures_dir, f'sdc_own_{mode}.log')).read() for mode in MODES}
        report('database', True, f"block {database['block']}, {len(database['ports'])} ports,"
               f" {sum(database['masters'].values())} instances, {len(database['routed'])} routed nets")
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        report('database', False, str(error))
        return 1

    # each view against the database
    checks = [(f'liberty_{corner}', f'botley_{corner}.lib') for corner in CORNERS] + [
        ('lef', 'botley.lef')] + [(f'spef_{corner}', f'botley_{corner}.spef') for corner in CORNERS] + [
        ('netlist', 'botley.v'), ('gds', 'botley.gds')] + [
        (f'sdc_{mode}', f'botley_{mode}.sdc') for mode in MODES]
    corner_pins = {}
    for name, file in checks:
        if not present(file):
            report(name, False, f"{file} is missing")
            continue
        step(f"{name}: {view(file)}")
        try:
            if name.startswith('liberty_'):
                corner = name.split('_')[1]
                corner_pins[corner] = check_liberty(corner, view(file), timing[corner], database, load, arguments.ports)
            elif name == 'lef':
                check_lef(view(file), database)
            elif name.startswith('spef_'):
                corner = name.split('_')[1]
                check_spef(name, view(file), os.path.join(arguments.parasitics, f"{CORNERS[corner]}.spef"), database)
            elif name == 'netlist':
                check_netlist(view(file), database)
            elif name == 'gds':
                check_gds(view(file), database)
            else:
                mode = name.split('_')[1]
                log = session('handoff_sdc.tcl', os.path.join(arguments.out, f'sdc_view_{mode}.log'),
                              {**environment, 'SDC': os.path.abspath(view(file))})
                check_sdc(mode, own_sdc[mode], log)
        except (Unreadable, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            report(name, False, f"cannot be checked: {error}")
    if len(corner_pins) == len(CORNERS):
        try:
            check_corner_order(corner_pins, load)
        except Unreadable as error:
            report('liberty_corners', False, f"cannot be checked: {error}")
    else:
        report('liberty_corners', False, "a corner's Liberty could not be read")

    failed = [name for name, ok in results if not ok]
    if failed:
        print(f"FAIL check_handoff: {', '.join(failed)}")
        return 1
    print(f"PASS check_handoff: all {len(results)} checks")
    return 0


if __name__ == '__main__':
    sys.exit(main())
