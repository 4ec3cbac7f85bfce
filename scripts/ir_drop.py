#!/usr/bin/env python3
"""Botley IR drop report and map of one load"""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy

RAILS = ('VDD', 'VSS')


class Unreadable(Exception):
    pass


def read_sources(folder, net):
    path = os.path.join(folder, f"{net}.sources.txt")
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    sources = []
    for line in open(path):
        name, x, y, size = line.split()
        sources.append((name, float(x), float(y), float(size)))
    if not sources:
        raise Unreadable(f"{path} holds no source")
    return sources


def read_pins(folder, net):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    rows = list(csv.DictReader(open(path)))
    if not rows:
        raise Unreadable(f"{path} holds no pin")
    names = [row['Instance'].replace('\\', '') for row in rows]
    x = numpy.array([float(row['X location']) for row in rows])
    y = numpy.array([float(row['Y location']) for row in rows])
    volts = numpy.array([float(row['Voltage']) for row in rows])
    return names, x, y, volts


def read_log(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    text = open(path).read()
    if not re.search(r'^ir_drop: done', text, re.M):
        raise Unreadable("the analysis did not finish")
    figures = {}
    for net, power, drop in re.findall(r'Net\s+:\s+(\S+)\n.*?Total power\s+:\s+(\S+) W\n.*?Worstcase IR drop:\s+(\S+) V',
                                       text, re.S):
        figures[net] = (float(power), float(drop))
    for net in RAILS:
        if net not in figures:
            raise Unreadable(f"no IR report for {net}")
    match = re.search(r'^load: (\S+) W, of which SRAMs (\S+) W \((\S+) W from the Liberty\)', text, re.M)
    if not match:
        raise Unreadable("no load line in the log")
    load, sram, sram_liberty = map(float, match.groups())
    match = re.search(r'^die: (\S+) (\S+) (\S+) (\S+)', text, re.M)
    if not match:
        raise Unreadable("no die line in the log")
    die = tuple(map(float, match.groups()))
    activity = re.search(r'^activity: (.*)$', text, re.M)
    return figures, load, sram, sram_liberty, die, activity.group(1) if activity else ''


def read_groups(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
            groups[fields[0]] = float(fields[4])
    for name in ('Total', 'Pad', 'Macro'):
        if name not in groups:
            raise Unreadable(f"no {name} line in {path}")
    return groups


def colours(values):
    """blue through cyan, green and yellow to red for 0 to 1"""
    stops = numpy.array([[40, 40, 160], [0, 170, 220], [40, 180, 60], [240, 220, 0], [220, 30, 20]], dtype=float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def draw_map(png, title, die, x, y, drops, sources, worst):
    # Each pin marks the pixels around it with the largest drop that falls on them.
    size = 360
    left, top, right = 10, 30, 110
    width, height = left + size + right, top + size + 30
    x0, y0, x1, y1 = die
    step = max(x1 - x0, y1 - y0) / size
    column = numpy.clip(((x - x0) / step).astype(int), 0, size - 1)
    row = numpy.clip(((y1 - y) / step).astype(int), 0, size - 1)
    peak = drops.max() if drops.max() > 0 else 1.0
    grid = numpy.full((size, size), -1.0)
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            numpy.maximum.at(grid, (numpy.clip(row + dy, 0, size - 1), numpy.clip(column + dx, 0, size - 1)), drops)

    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    area = image[top:top + size, left:left + size]
    area[grid >= 0] = colours(grid[grid >= 0] / peak)
    area[0, :] = area[-1, :] = area[:, 0] = area[:, -1] = 0

    # feed points as black squares, the worst pin as a ring
    for _, sx, sy, _ in sources:
        c, r = int((sx - x0) / step), int((y1 - sy) / step)
        area[max(r - 4, 0):r + 5, max(c - 4, 0):c + 5] = 0
    wc, wr = int((worst[0] - x0) / step), int((y1 - worst[1]) / step)
    for angle in numpy.linspace(0, 2 * math.pi, 120):
        for radius in (7, 8):
            c, r = wc + int(round(radius * math.cos(angle))), wr + int(round(radius * math.sin(angle)))
            if 0 <= c < size and 0 <= r < size:
                area[r, c] = (255, 0, 255)

    # scale bar
    bar_left = left + size + 20
    for r in range(size):
        image[top + r, bar_left:bar_left + 16] = colours(numpy.array([1 - r / (size - 1)]))[0]

    convert = shutil.which('convert')
    if not convert:
        raise Unreadable("convert (ImageMagick) is not on PATH")
    with tempfile.TemporaryDirectory() as work:
        raw = os.path.join(work, 'map.ppm')
        with open(raw, 'wb') as file:
            file.write(f"P6 {width} {height} 255\n".encode())
            file.write(image.tobytes())
        labels = [
            (left, 20, title),
            (bar_left + 20, top + 10, f"{peak * 1e3:.2f} mV"),
            (bar_left + 20, top + size, "0 mV"),
            (left, top + size + 22, "black squares: feed points, ring: worst pin"),
        ]
        command = [convert, raw, '-font', 'DejaVu-Sans', '-pointsize', '12', '-fill', 'black']
        for lx, ly, text in labels:
            command += ['-annotate', f"+{lx}+{ly}", text]
        command += ['-colors', '64', f"PNG8:{png}"]
        subprocess.run(command, check=True, capture_output=True)


def nearest(sources, x, y):
    return min(sources, key=lambda source: math.hypot(source[1] - x, source[2] - y))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('load')
    parser.add_argument('--supply', type=float, default=1.2)
    parser.add_argument('--scale', type=float, default=1.25)
    parser.add_argument('--limit', type=float, default=2.0)
    args = parser.parse_args()
    folder, load = args.folder, args.load

    try:
        figures, watts, sram, sram_liberty, die, activity = read_log(os.path.join(folder, 'ir.log'))
        groups = read_groups(os.path.join(folder, 'power.txt'))
        rails = {}
        for net in RAILS:
            sources = read_sources(folder, net)
            names, x, y, volts = read_pins(folder, net)
            drops = args.supply - volts if net == 'VDD' else volts
            worst = int(numpy.argmax(drops))
            # The solver's worst node may lie off the cell pins, so take the larger figure.
            drop = max(figures[net][1], float(drops[worst]))
            # A bad case may add power, but the grid must carry at least the load.
            if figures[net][0] < 0.99 * watts:
                raise Unreadable(f"{net} was analysed at {figures[net][0]} W, below the load of {watts:.6f} W")
            rails[net] = (sources, names, x, y, drops, worst, drop)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"FAIL {load} report: {error}")
        return 2

    analysed = max(figures[net][0] for net in RAILS)
    lines = [
        f"load {load}: {activity}",
        f"power: {watts * 1e3:.2f} mW at the load, {args.scale * watts * 1e3:.2f} mW at {args.scale} times; "
        f"pads {groups['Pad'] * 1e3:.2f} mW, SRAMs {sram * 1e3:.2f} mW ({sram_liberty * 1e3:.2f} mW as the Liberty's "
        f"state products give it)",
    ]
    if analysed > 1.01 * watts:
        lines.append(f"power: the grid was analysed at {analysed * 1e3:.1f} mW, above the load")
    failed = 0
    worse = None
    for net in RAILS:
        sources, names, x, y, drops, worst, drop = rails[net]
        percent = 100 * drop / args.supply
        scaled = args.scale * percent
        ok = scaled <= args.limit
        failed += not ok
        pad = nearest(sources, x[worst], y[worst])
        lines += [
            f"{'PASS' if ok else 'FAIL'} {load} {net}: worst drop {drop * 1e3:.2f} mV, {percent:.3f}% of {args.supply} V "
            f"at the load, {scaled:.3f}% at {args.scale} times (limit {args.limit}%)",
            f"  worst at ({x[worst]:.1f}, {y[worst]:.1f}) um, {names[worst]}; nearest {net} pad {pad[0]} at "
            f"({pad[1]:.1f}, {pad[2]:.1f}) um, {math.hypot(pad[1] - x[worst], pad[2] - y[worst]):.0f} um away",
            f"  feed points: " + ", ".join(f"{name} ({sx:.1f}, {sy:.1f})" for name, sx, sy, _ in sources)
            + f", {sources[0][3]:.0f} um squares on the pad's top-metal supply pin",
        ]
        if worse is None or drop > rails[worse][6]:
            worse = net

    # map of the worse rail
    sources, names, x, y, drops, worst, drop = rails[worse]
    png = os.path.join(folder, 'drop_map.png')
    try:
        draw_map(png, f"{worse} drop, {load} load ({args.scale * 100 * drop / args.supply:.2f}% at {args.scale}x)",
                 die, x, y, drops, sources, (x[worst], y[worst]))
    except (Unreadable, subprocess.CalledProcessError) as error:
        print(f"FAIL {load} map: {error}")
        return 2
    lines.append(f"map: {png}, {worse}, {os.path.getsize(png) // 1024} KB")

    with open(os.path.join(folder, 'summary.txt'), 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
