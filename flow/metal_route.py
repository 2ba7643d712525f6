#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r'^    - ', re.M)
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


class DefError(Exception):
    pass


def section(text, name):
    """The body of a DEF section, its start and end offsets, and its declared count."""
    start = re.search(rf'^{name} (\d+) ;\n', text, re.M)
    end = re.search(rf'^END {name}\n', text, re.M)
    if not start or not end:
        raise DefError(f'no {name} section')
    return text[start.end():end.start()], start.start(), end.end(), int(start.group(1))


def entries(body):
    """Entries of a section as {name: text}, in order."""
    found = {}
    offsets = [match.start() for match in ENTRY.finditer(body)] + [len(body)]
    for begin, finish in zip(offsets, offsets[1:]):
        text = body[begin:finish]
        name = text.split()[1]
        found[name] = text
    return found


def widths(text):
    """Wire widths by layer of each non-default rule in the DEF."""
    rules = {}
    match = re.search(r'^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES', text, re.M | re.S)
    if match:
        for rule in re.split(r'^    - ', match.group(1), flags=re.M)[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(width) for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', rule)}
    return rules


def split_net(text):
    """A regular net as its head (name and connections, and properties but routing) and its routing items."""
    body = text.rstrip().rstrip(';').rstrip()
    routed = re.search(r'\+ (ROUTED|FIXED|COVER) ', body)
    if not routed:
        return body, []
    head = body[:routed.start()].rstrip()
    wiring = body[routed.start():]
    items = re.split(r'\s(?=\+ (?:ROUTED|FIXED|COVER) |NEW )', ' ' + wiring)
    return head, [item.strip() for item in items if item.strip()]


def special_item(item, width_of, rule, margin=None):
    """One regular routing item (a layer, points, vias and patches) as special wiring statements."""
    match = re.match(r'(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)(?: TAPER)?(?: STYLE \d+)?\s*(.*)$', item)
    if not match:
        raise DefError(f'unread routing item: {item}')
    layer, rest = match.group(1), match.group(2)
    taper = ' TAPER' in item.split('(')[0]
    width = width_of[layer] if taper or rule is None else rule.get(layer, width_of[layer])
    grow = margin.get(layer, 0) if margin else 0
    half = width // 2 + grow
    width += 2 * grow
    rects = []
    path = []
    tokens = re.findall(r'\([^)]*\)|RECT|MASK \d+|VIRTUAL|\S+', rest)
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == 'RECT':
            if last is None:
                raise DefError(f'RECT without a point: {item}')
            numbers = [int(value) for value in tokens[index + 1].strip('()').split()]
            rects.append((layer, last[0] + numbers[0] - grow, last[1] + numbers[1] - grow, last[0] + numbers[2] + grow,
                          last[1] + numbers[3] + grow))
            index += 2
            continue
        if token.startswith('MASK') or token == 'VIRTUAL':
            raise DefError(f'unread routing keyword {token}: {item}')
        if token.startswith('('):
            point = POINT.match(token)
            if not point:
                raise DefError(f'unread point {token}: {item}')
            x = last[0] if point.group(1) == '*' else int(point.group(1))
            y = last[1] if point.group(2) == '*' else int(point.group(2))
            extension = int(point.group(3)) + grow if point.group(3) else half
            last = (x, y)
            path.append(f'( {x} {y} {extension} )')
        else:
            path.append(token)
        index += 1
    points = [part for part in path if part.startswith('(')]
    statements = []
    if len(points) >= 2 or len(points) < len(path):
        statements.append(f'{layer} {width} ' + ' '.join(path))
    return statements, rects


def hold(args):
    text = open(args.def_file).read()
    changed = set(line.strip() for line in open(args.changed) if line.strip())
    width_of = dict(item.split('=') for item in args.widths.split(','))
    width_of = {layer: int(value) for layer, value in width_of.items()}
    pitches = {layer: int(value) for layer, value in (item.split('=') for item in args.pitches.split(','))} \
        if args.pitches else None
    rules = widths(text)

    nets_body, nets_start, nets_end, nets_count = section(text, 'NETS')
    special_body, special_start, special_end, special_count = section(text, 'SPECIALNETS')
    nets = entries(nets_body)
    if len(nets) != nets_count:
        raise DefError(f'{len(nets)} nets read of {nets_count}')
    plain_names = {name.replace('\\', '') for name in nets}
    missing = sorted(name for name in changed if name not in plain_names)
    if missing:
        raise DefError(f'changed nets not in the DEF: {missing[:5]}')

    kept = []
    held = []
    for name, entry in nets.items():
        plain = name.replace('\\', '')
        head, items = split_net(entry)
        if plain in changed:
            kept.append(head + ' ;\n')
            continue
        rule_match = re.search(r'\+ NONDEFAULTRULE (\S+)', head)
        rule = rules.get(rule_match.group(1)) if rule_match else None
        head = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', head)
        # With pitches given, a clock net is held a track wider on each side, so that no changed net runs
        # beside a clock wire.
        margin = pitches if pitches and '+ USE CLOCK' in head else None
        statements = []
        patches = []
        for item in items:
            wiring, rects = special_item(item, width_of, rule, margin)
            statements.extend(wiring)
            patches.extend(rects)
        text_out = head
        for number, statement in enumerate(statements):
            text_out += ('\n      + ROUTED ' if number == 0 else '\n      NEW ') + statement
        for layer, x1, y1, x2, y2 in patches:
            text_out += f'\n      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )'
        held.append(text_out + ' ;\n')

    out = (text[:special_start] + f'SPECIALNETS {special_count + len(held)} ;\n' + special_body + ''.join(held)
           + 'END SPECIALNETS\n' + text[special_end:nets_start] + f'NETS {len(kept)} ;\n' + ''.join(kept)
           + 'END NETS\n' + text[nets_end:])
    open(args.out, 'w').write(out)
    print(f'metal route: {len(held)} nets held as special wiring, {len(kept)} left to route')


def splice(args):
    text = open(args.def_file).read()
    routed = open(args.routed).read()
    changed = set(line.strip() for line in open(args.changed) if line.strip())
    nets_body, nets_start, nets_end, nets_count = section(text, 'NETS')
    nets = entries(nets_body)
    new_nets = entries(section(routed, 'NETS')[0])
    replaced = 0
    for name in list(nets):
        if name.replace('\\', '') not in changed:
            continue
        if name not in new_nets:
            raise DefError(f'changed net {name} is not in {args.routed}')
        head, items = split_net(new_nets[name])
        if not items and len(re.findall(r'\( \S+ \S+ \)', head)) > 1:
            raise DefError(f'changed net {name} has no wiring in {args.routed}')
        nets[name] = new_nets[name] if new_nets[name].endswith('\n') else new_nets[name] + '\n'
        replaced += 1
    if replaced != len(changed):
        raise DefError(f'{replaced} of {len(changed)} changed nets found in {args.def_file}')
    out = text[:nets_start] + f'NETS {len(nets)} ;\n' + ''.join(nets.values()) + 'END NETS\n' + text[nets_end:]
    open(args.out, 'w').write(out)
    print(f'metal route: wiring of {replaced} changed nets spliced into {args.out}')


def main():
    parser = argparse.ArgumentParser(description='Holds every net but the changed ones as special wiring for a '
                                                 'routing session, and splices the routed changed nets back.')
    sub = parser.add_subparsers(dest='command', required=True)
    held = sub.add_parser('hold')
    held.add_argument('def_file')
    held.add_argument('--changed', required=True)
    held.add_argument('--widths', required=True, help='default wire width by layer, as M1=18,M2=18,...')
    held.add_argument('--pitches', help='track pitch by layer, by which clock wiring is widened')
    held.add_argument('--out', required=True)
    joined = sub.add_parser('splice')
    joined.add_argument('def_file')
    joined.add_argument('--routed', required=True)
    joined.add_argument('--changed', required=True)
    joined.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        hold(args) if args.command == 'hold' else splice(args)
    except DefError as error:
        print(f'metal route: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
