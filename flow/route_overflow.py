#!/usr/bin/env python3
import argparse
import re
import sys

TABLE = re.compile(r'GRT-0096\] Final congestion report')
ROW = re.compile(r'^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$')


def tables(lines):
    """Each final congestion table of the log as {layer: total overflow}, with the Total row last."""
    found = []
    for index, line in enumerate(lines):
        if not TABLE.search(line):
            continue
        rows = {}
        for row in lines[index + 1:index + 40]:
            match = ROW.match(row.strip())
            if match:
                rows[match.group(1)] = int(match.group(7))
                if match.group(1) == 'Total':
                    break
        found.append(rows)
    return found


def main():
    parser = argparse.ArgumentParser(description='Global-route overflow by layer from a stage log.')
    parser.add_argument('log')
    parser.add_argument('--tables', type=int, default=1, help='congestion tables the stage must print')
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f'overflow: cannot read {args.log}: {error}')
        return 1

    found = tables(lines)
    if len(found) != args.tables:
        print(f'overflow: {len(found)} congestion tables in {args.log}, {args.tables} expected')
        return 1

    status = 0
    for number, rows in enumerate(found, 1):
        layers = {name: value for name, value in rows.items() if name != 'Total'}
        if 'Total' not in rows or not layers or sum(layers.values()) != rows['Total']:
            print(f'overflow: table {number} cannot be read (rows {sorted(rows)})')
            status = 1
            continue
        text = ', '.join(f'{name} {value}' for name, value in layers.items())
        print(f'overflow: route {number} of {args.tables}: {rows["Total"]} tracks ({text})')
        if rows['Total']:
            status = 1
    print('overflow: ' + ('FAIL' if status else 'pass'))
    return status


if __name__ == '__main__':
    sys.exit(main())
