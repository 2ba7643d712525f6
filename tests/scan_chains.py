#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


# LIBERTY

GROUP = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {'direction', 'function', 'state_function', 'clocked_on', 'next_state', 'clear', 'preset', 'enable',
        'data_in'}


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == '.gz' else open
    stack = []
    cell = None
    current = None
    with opener(path, 'rt') as stream:
        for line in stream:
            text = line.strip()
            if not text or text[0] == '"':
                continue
            match = GROUP.match(text)
            if match:
                kind, args = match.group(1), [a.strip().strip('"') for a in match.group(2).split(',')]
                stack.append(kind)
                if kind == 'cell' and len(stack) == 2:
                    cell = {'pins': {}, 'ff': None, 'latch': None, 'statetable': None}
                    if args[0] not in cells:
                        cells[args[0]] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == 'pin':
                        cell['pins'][args[0]] = {}
                        current = cell['pins'][args[0]]
                    elif kind in ('ff', 'latch', 'statetable'):
                        cell[kind] = {'vars': args}
                        current = cell[kind]
                    else:
                        current = None
                text = text[match.end():]
            elif cell is not None and len(stack) == 3 and current is not None:
                match = ATTRIBUTE.match(text)
                if match and match.group(1) in KEPT:
                    current[match.group(1)] = match.group(2).strip()
            for _ in range(text.count('}')):
                stack.pop()
                if len(stack) < 2:
                    cell = None


# A Liberty boolean function as a Verilog expression: ! and ' negate, ^ is xor, * & and a space are and,
# + | are or.
def expression(text, names):
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])", text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise Unparsed(f'function "{text}"')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == '!':
            value = f'~{primary()}'
        elif token == '(':
            value = f'({either()})'
            if take() != ')':
                raise Unparsed(f'function "{text}"')
        elif token in ('0', '1'):
            value = f"1'b{token}"
        elif token is not None and re.match(r'[A-Za-z_]', token):
            if token not in names:
                raise Unparsed(f'function "{text}" names {token}')
            value = names[token]
        else:
            raise Unparsed(f'function "{text}"')
        while peek() == "'":
            take()
            value = f'~{value}'
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = f'({value} ^ {primary()})'
        return value

    def both():
        value = exclusive()
        while peek() is not None and (peek() in '*&' or peek() in ('!', '(') or re.match(r'[A-Za-z_01]', peek())):
            if peek() in '*&':
                take()
            value = f'({value} & {exclusive()})'
        return value

    def either():
        value = both()
        while peek() in ('+', '|'):
            take()
            value = f'({value} | {both()})'
        return value

    result = either()
    if peek() is not None:
        raise Unparsed(f'function "{text}"')
    return result


# Each cell becomes a few lines of plain Verilog. Pins stand as \0PIN\0 and inner state as \1NAME,
# to be filled in for each instance.
def cell_template(name, cell):
    pins = cell['pins']
    inputs = [p for p, a in pins.items() if a.get('direction') == 'input']
    outputs = [p for p, a in pins.items() if a.get('direction') == 'output']
    names = {p: f'\0{p}\0' for p in inputs}
    lines = []

    if cell['statetable'] is not None:
        raise Unparsed(f'{name} is described by a state table and has no model here')

    storage = cell['ff'] or cell['latch']
    if storage is not None:
        state, inverse = storage['vars'][0], storage['vars'][1]
        names[state] = f'\1{state}'
        names[inverse] = f'(~\1{state})'
        lines.append(f'reg \1{state};')
    if cell['ff'] is not None:
        ff = cell['ff']
        clock = ff['clocked_on']
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        if clock.lstrip('!') not in inputs:
            raise Unparsed(f'{name} clocked on "{clock}"')
        events = [f'{edge} {names[clock.lstrip("!")]}']
        branches = []
        for kind, value in (('clear', "1'b0"), ('preset', "1'b1")):
            if kind in ff:
                lines.append(f'wire \1{kind} = {expression(ff[kind], names)};')
                events.append(f'posedge \1{kind}')
                branches.append(f'if (\1{kind}) \1{state} <= {value};')
        branches.append(f'\1{state} <= {expression(ff["next_state"], names)};')
        lines.append(f'always @({" or ".join(events)}) ' + ' else '.join(branches))
    elif cell['latch'] is not None:
        latch = cell['latch']
        lines.append(f'always_latch if ({expression(latch["enable"], names)}) '
                     f'\1{state} = {expression(latch["data_in"], names)};')

    for pin in outputs:
        function = pins[pin].get('function') or pins[pin].get('state_function')
        if function is None:
            raise Unparsed(f'{name} pin {pin} has no function')
        lines.append((pin, f'assign \0{pin}\0 = {expression(function, names)};'))
    return lines


def net_reference(net):
    return net + ' ' if net.startswith('\\') else net


def instance_lines(name, pins, template, number):
    def fill(text):
        try:
            text = re.sub('\0(\\w+)\0', lambda m: net_reference(pins[m.group(1)]), text)
        except KeyError as error:
            raise Unparsed(f'{name} leaves pin {error} open')
        return text.replace('\1', f'cell{number}_')

    lines = []
    for line in template:
        if isinstance(line, tuple):
            if line[0] not in pins:
                continue
            line = line[1]
        lines.append(' ' + fill(line))
    return '\n'.join(lines)


# NETLIST

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}


def read_netlist(path):
    text = Path(path).read_text()
    if 'assign ' in text:
        raise Unparsed('netlist has assign statements, which the tracer does not follow')
    instances = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        instances[name] = (master, dict(CONNECTION.findall(body)))
    return text, instances


# The netlist with every library cell written out in place, so that the simulator compiles one flat module.
def flat_netlist(text, cells, given):
    templates = {}
    number = 0

    def replace(match):
        nonlocal number
        master, name, body = match.groups()
        if master in KEYWORDS or master in given:
            return match.group(0)
        pins = dict(CONNECTION.findall(body))
        if master not in cells:
            if pins:
                raise Unparsed(f'no model for {master}')
            return ''
        if master not in templates:
            templates[master] = cell_template(master, cells[master])
        number += 1
        return '\n' + instance_lines(name, pins, templates[master], number)

    return STATEMENT.sub(replace, text), number


def module_names(path):
    return set(re.findall(r'^\s*module\s+(\w+)', Path(path).read_text(), re.M))


# The arguments of both netlist scripts, this one and power_cells.py.
def cell_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--model', nargs='*', default=[], help='files whose modules replace the Liberty models')
    parser.add_argument('--out', required=True)
    return parser


# The library cells by name, and the names of the modules that replace their Liberty models.
def read_cells(libraries, models):
    cells = {}
    for path in libraries:
        read_liberty(Path(path), cells)
    given = set()
    for path in models:
        given |= module_names(path)
    return cells, given


# CHAINS

def trace(instances, cells, chain_count):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(master, {}).get('pins', {}).get(pin, {}).get('direction') == 'input':
                loads.setdefault(net, []).append((name, pin))

    def passes(master):
        cell = cells.get(master)
        if cell is None or cell['ff'] or cell['latch'] or cell['statetable'] or len(cell['pins']) != 2:
            return None
        (pin_in,) = [p for p, a in cell['pins'].items() if a.get('direction') == 'input']
        (pin_out,) = [p for p, a in cell['pins'].items() if a.get('direction') == 'output']
        function = cell['pins'][pin_out].get('function', '').replace(' ', '').strip('()')
        if function == pin_in:
            return pin_out, 0
        if function in (f'!{pin_in}', f"{pin_in}'"):
            return pin_out, 1
        return None

    # Scan inputs and outputs reached from a net through buffers and inverters.
    def reach(net, port):
        found = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, buffers = pending.pop()
            if net == port:
                found.append(('port', None, inversions, buffers))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if master.startswith('SDFH') and pin == 'SI':
                    found.append(('flop', name, inversions, buffers))
                    continue
                through = passes(master)
                if through is not None and through[0] in pins:
                    pending.append((pins[through[0]], inversions + through[1], buffers + 1))
        return found

    chains = []
    on_chain = set()
    for k in range(chain_count):
        port_in, port_out = f'scan_in[{k}]', f'scan_out[{k}]'
        net, flops, inversions, buffers = port_in, [], 0, 0
        while True:
            found = reach(net, port_out)
            if len(found) != 1:
                where = flops[-1] if flops else port_in
                raise Unparsed(f'chain {k}: {len(found)} successors after {where}')
            kind, name, more_inversions, more_buffers = found[0]
            inversions += more_inversions
            buffers += more_buffers
            if kind == 'port':
                break
            if name in on_chain:
                raise Unparsed(f'chain {k}: {name} is already on a chain')
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = instances[name][1].get('QN')
            if net is None:
                raise Unparsed(f'chain {k}: {name} drives no net')
        chains.append((len(flops), inversions, buffers))

    scan_flops = {n for n, (m, _) in instances.items() if m.startswith('SDFH')}
    return chains, sorted(scan_flops - on_chain)


def main():
    parser = cell_arguments()
    parser.add_argument('--chains', type=int, default=16)
    args = parser.parse_args()
    out = Path(args.out)

    try:
        cells, given = read_cells(args.lib, args.model)
        text, instances = read_netlist(args.netlist)

        # FLAT NETLIST

        flat, written = flat_netlist(text, cells, given)
        (out / 'flat.v').write_text(flat)

        # CHAIN TABLE

        chains, orphans = trace(instances, cells, args.chains)
    except (Unparsed, OSError) as error:
        print(f'scan: cannot check: {error}')
        return 1

    lengths = ', '.join(str(length) for length, _, _ in chains)
    parities = ', '.join(str(inversions % 2) for _, inversions, _ in chains)
    (out / 'chains.svh').write_text(
        f'localparam int CHAIN_COUNT = {args.chains};\n'
        f'localparam int CHAIN_LENGTH [CHAIN_COUNT] = \'{{{lengths}}};\n'
        f'localparam bit CHAIN_INVERTS [CHAIN_COUNT] = \'{{{parities}}};\n')

    print(f'scan: {written} of {len(instances)} instances written out from the Liberty functions')
    print('chain  flops  inversions  buffers')
    for k, (length, inversions, buffers) in enumerate(chains):
        print(f'{k:5d}  {length:5d}  {inversions:10d}  {buffers:7d}')
    total = sum(length for length, _, _ in chains)
    print(f'scan: {total} flops on {len(chains)} chains, {len(orphans)} scan flops on no chain')
    for name in orphans[:10]:
        print(f'not on a chain: {name}')
    return 1 if orphans else 0


if __name__ == '__main__':
    sys.exit(main())
