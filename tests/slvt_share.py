#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r'^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(\s+\+.*)?$', re.S)
FLAVOURS = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}


def components(path):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r'^COMPONENTS\s+(\d+)\s*;', text, re.M)
    end = re.search(r'^END COMPONENTS', text, re.M)
    if not header or not end:
        raise ValueError('no COMPONENTS section')
    statements = [s.strip() for s in text[header.end():end.start()].split(';') if s.strip()]
    masters = []
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f'unparsed component: {statement[:80]}')
        masters.append(match.group(2))
    if len(masters) != int(header.group(1)):
        raise ValueError(f'{len(masters)} components read, header gives {header.group(1)}')
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--limit', type=float, required=True, help='percent')
    args = parser.parse_args()

    try:
        masters = components(args.def_file)
    except (OSError, ValueError) as error:
        print(f'slvt: cannot check {args.def_file}: {error}')
        return 1

    counts = dict.fromkeys(FLAVOURS.values(), 0)
    aside = {}
    for master in masters:
        match = PHYSICAL.match(master)
        if match:
            aside[match.group(1).lower()] = aside.get(match.group(1).lower(), 0) + 1
            continue
        match = CELL.match(master)
        if match:
            counts[FLAVOURS[match.group(2)]] += 1
        else:
            aside[master] = aside.get(master, 0) + 1

    total = sum(counts.values())
    if total == 0:
        print(f'slvt: cannot check {args.def_file}: no standard cells')
        return 1
    share = 100.0 * counts['SLVT'] / total

    print('flavour   cells   share')
    for flavour, count in counts.items():
        print(f'{flavour:7s} {count:7d}  {100.0 * count / total:5.1f}%')
    print(f'total   {total:7d}')
    print('aside: ' + ', '.join(f'{count} {master}' for master, count in sorted(aside.items())))
    passed = share <= args.limit
    print(f'slvt: {share:.1f}% of {total} standard cells, limit {args.limit:g}%: {"pass" if passed else "FAIL"}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
