#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import numpy

import route_overflow

SCALE = 5                      # pixels per um
GROUPS = [                     # instance name pattern, colour
    (r'^u_dispatch_port\.lanes_q', (60, 140, 255)),
    (r'^u_quad_port\.', (255, 170, 0)),
    (r'^u_save_restore\.', (200, 90, 255)),
    (r'^u_halt_unit\.', (255, 230, 80)),
]
SRAM = (150, 200, 120)
CELL = (90, 90, 90)
PIN = (255, 255, 255)
REGION = (0, 200, 200)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    die = [int(v) / units for v in re.search(r'^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text, re.M).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    cells = [(name, master, int(x) / units, int(y) / units) for name, master, x, y in
             re.findall(r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)', section, re.M)]
    pins = [(int(x) / units, int(y) / units) for x, y in
            re.findall(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text[text.index('\nPINS'):text.index('\nEND PINS')])]
    regions = []
    if '\nREGIONS' in text:
        block = text[text.index('\nREGIONS'):text.index('\nEND REGIONS')]
        regions = [[int(v) / units for v in box] for box in re.findall(r'\( (\d+) (\d+) \) \( (\d+) (\d+) \)', block)]
    return die, cells, pins, regions


def overflow(path):
    """Overflowing gcell edges of a congestion report: (x1, y1, x2, y2, tracks over)."""
    text = open(path).read()
    found = [(float(x1), float(y1), float(x2), float(y2), int(over)) for over, x1, y1, x2, y2 in
             re.findall(r'congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text)]
    if 'violation type' in text and not found:
        raise ValueError(f'no overflow read from {path}')
    return found


def main():
    parser = argparse.ArgumentParser(description='Map of a placed DEF with the overflow of a global route.')
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--log', required=True, help='stage log with the congestion tables')
    parser.add_argument('--table', type=int, default=-1, help='which table of the log, from 1; default the last')
    parser.add_argument('--report', help='congestion report of that route')
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    # The router leaves its last report in place when a later route ends without overflow, so the table
    # decides whether the report belongs to the route drawn.
    found = route_overflow.tables(open(args.log).read().splitlines())
    if not found:
        raise SystemExit(f'map: no congestion table in {args.log}')
    tracks = found[args.table if args.table < 0 else args.table - 1].get('Total')
    if tracks is None:
        raise SystemExit(f'map: table {args.table} of {args.log} cannot be read')
    if tracks and not args.report:
        raise SystemExit(f'map: {tracks} tracks of overflow and no report')

    die, cells, pins, regions = read_def(args.def_file)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    image = numpy.zeros((height, width, 3), numpy.uint8)

    def fill(x1, y1, x2, y2, colour):
        image[height - int(y2 * SCALE) - 1:height - int(y1 * SCALE), int(x1 * SCALE):int(x2 * SCALE) + 1] = colour

    def outline(x1, y1, x2, y2, colour):
        fill(x1, y1, x2, y1 + 0.2, colour)
        fill(x1, y2 - 0.2, x2, y2, colour)
        fill(x1, y1, x1 + 0.2, y2, colour)
        fill(x2 - 0.2, y1, x2, y2, colour)

    groups = [(re.compile(pattern), colour) for pattern, colour in GROUPS]
    for name, master, x, y in cells:
        if master.startswith('fake'):
            # Outlines of the two SRAM views, as their LEFs give them; every SRAM stands upright (R0 or MY).
            w, h = (16.72, 42.0) if master.startswith('fakeram') else (8.36, 33.6)
            fill(x, y, x + w, y + h, SRAM)
            continue
        colour = next((c for pattern, c in groups if pattern.search(name.replace('\\', ''))), CELL)
        size = 0.6 if colour != CELL else 0.2
        fill(x, y, x + size, y + size, colour)
    for box in regions:
        outline(*box, REGION)
    for x, y in pins:
        fill(x - 0.3, y - 0.3, x + 0.3, y + 0.3, PIN)

    edges = overflow(args.report) if tracks else []
    if tracks and sum(edge[4] for edge in edges) != tracks:
        raise SystemExit(f'map: the report gives {sum(edge[4] for edge in edges)} tracks, the table {tracks}')
    for x1, y1, x2, y2, over in edges:
        fill(x1 - 0.6, y1 - 0.6, x2 + 0.6, y2 + 0.6, (255, min(255, 40 * over), 0) if over > 1 else (255, 0, 0))
    total = sum(edge[4] for edge in edges)

    ppm = args.png + '.ppm'
    with open(ppm, 'wb') as stream:
        stream.write(f'P6 {width} {height} 255\n'.encode())
        stream.write(image.tobytes())
    label = f'{args.title}: {total} tracks of overflow on {len(edges)} gcell edges'
    subprocess.run(['magick', ppm, '-resize', '900x', '-gravity', 'North', '-background', 'black', '-splice', '0x24',
                    '-font', 'DejaVu-Sans', '-fill', 'white', '-pointsize', '13', '-annotate', '+0+3', label, '-colors', '64', args.png],
                   check=True)
    os.remove(ppm)
    print(f'map: {label}, {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
