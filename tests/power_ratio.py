#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL_GROUPS = ('Sequential', 'Combinational', 'Clock')
GROUP_ROW = re.compile(r'^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', re.M)
ANNOTATED = re.compile(r'^Annotated (\d+) pin activities', re.M)
ORIGIN_ROW = re.compile(r'^(\w+)\s+(\d+)\s*$', re.M)


class Unparsed(Exception):
    pass


# Standard-cell power in mW and the share of pins that the VCD annotated, from one power log.
def read_report(path, least_annotated):
    text = Path(path).read_text()
    rows = {name: [float(value) for value in values] for name, *values in GROUP_ROW.findall(text)}
    missing = [name for name in CELL_GROUPS + ('Macro', 'Total') if name not in rows]
    if missing:
        raise Unparsed(f'{path}: no {", ".join(missing)} row in the power report')

    cells = sum(rows[name][3] for name in CELL_GROUPS) * 1e3
    rest = (rows['Total'][3] - rows['Macro'][3] - rows.get('Pad', [0.0] * 4)[3]) * 1e3
    if abs(cells - rest) > 1e-3 * max(rest, 1e-6) + 1e-4:
        raise Unparsed(f'{path}: the groups add up to {cells:.4f} mW, the total less SRAMs to {rest:.4f} mW')

    match = ANNOTATED.search(text)
    if match is None:
        raise Unparsed(f'{path}: no activity was read from a VCD')
    tail = text[match.end():text.find('Group', match.end())]
    origins = {name: int(count) for name, count in ORIGIN_ROW.findall(tail)}
    if not origins:
        raise Unparsed(f'{path}: no activity annotation table')
    annotated = origins.get('vcd', 0)
    pins = sum(origins.values())
    share = 100.0 * annotated / pins
    if share < least_annotated:
        raise Unparsed(f'{path}: only {annotated} of {pins} pins ({share:.1f}%) have activity from the VCD')
    return cells, rows['Macro'][3] * 1e3, annotated, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--full', required=True)
    parser.add_argument('--idle', required=True)
    parser.add_argument('--limit', type=float, required=True, help='idle over full load, percent')
    parser.add_argument('--instances', type=int, required=True)
    parser.add_argument('--annotated', type=float, default=95.0, help='least share of pins from the VCD, percent')
    args = parser.parse_args()

    try:
        figures = {case: read_report(path, args.annotated) for case, path in (('full', args.full), ('idle', args.idle))}
    except (Unparsed, OSError) as error:
        print(f'power: cannot check: {error}')
        return 1

    print('case  cells (mW)  SRAMs (mW)  pins from VCD')
    for case, (cells, macros, annotated, pins) in figures.items():
        print(f'{case:4}  {cells:10.3f}  {macros:10.3f}  {annotated} of {pins}')
    full, idle = figures['full'][0], figures['idle'][0]
    if full <= 0.0:
        print('power: cannot check: no full-load power')
        return 1
    ratio = 100.0 * idle / full
    verdict = 'pass' if ratio <= args.limit else 'FAIL'
    print(f'power: idle {idle:.3f} mW over full load {full:.3f} mW is {ratio:.1f}%, limit {args.limit:g}%: {verdict}')
    print(f'power: idle of {args.instances} instances {args.instances * idle:.2f} mW')
    return 0 if verdict == 'pass' else 1


if __name__ == '__main__':
    sys.exit(main())
