#!/usr/bin/env python3
import re
import sys
from pathlib import Path

from scan_chains import CONNECTION, KEYWORDS, STATEMENT, Unparsed, cell_arguments, cell_template, read_cells


# Each library cell used by the netlist as a module of its own, so that the simulator dumps every cell pin
# under the instance's name and the power analysis can find it.
def cell_module(name, cell):
    pins = cell['pins']
    inputs = [p for p, a in pins.items() if a.get('direction') == 'input']
    outputs = [p for p, a in pins.items() if a.get('direction') == 'output']
    ports = [f'input {p}' for p in inputs] + [f'output {p}' for p in outputs]
    lines = [f'module {name} ({", ".join(ports)});']
    for line in cell_template(name, cell):
        if isinstance(line, tuple):
            line = line[1]
        lines.append('  ' + re.sub('\0(\\w+)\0', r'\1', line).replace('\1', 'state_'))
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    args = cell_arguments().parse_args()
    out = Path(args.out)

    try:
        cells, given = read_cells(args.lib, args.model)

        # Fill, taps and decaps have no signal pins and are left out of the simulation.
        text = Path(args.netlist).read_text()
        used = set()
        dropped = 0

        def keep(match):
            nonlocal dropped
            master, _, body = match.groups()
            if master in KEYWORDS:
                return match.group(0)
            if not CONNECTION.findall(body):
                dropped += 1
                return ''
            if master not in given:
                if master not in cells:
                    raise Unparsed(f'no model for {master}')
                used.add(master)
            return match.group(0)

        netlist = STATEMENT.sub(keep, text)
        modules = [cell_module(name, cells[name]) for name in sorted(used)]
    except (Unparsed, OSError) as error:
        print(f'power: cannot model the netlist: {error}')
        return 1

    (out / 'netlist.v').write_text(netlist)
    (out / 'cells.v').write_text('\n\n'.join(modules) + '\n')
    print(f'power: {len(used)} cell types written from the Liberty functions, {dropped} instances without pins left out')
    return 0


if __name__ == '__main__':
    sys.exit(main())
