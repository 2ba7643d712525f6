#!/usr/bin/env python3
"""Writes the interlock ECO as a patch list for the spare trial of run 048: from the routed base and ECO
DEFs, the cells that the ECO added (master, place, pins and nets) and the base pins that it moved to
other nets, as Tcl lists."""
import re
import sys


def parse(path):
    text = open(path).read()
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    insts = {}
    for match in re.finditer(r'^    - (\S+) (\S+) .*?\( (\d+) (\d+) \)', components, re.M):
        insts[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    nets = text[text.index('\nNETS'):text.index('END NETS')]
    pins = {}
    for match in re.finditer(r'^    - (\S+) (.*?)(?:\+ |;)', nets, re.M | re.S):
        for inst, pin in re.findall(r'\( (\S+) (\S+) \)', match.group(2)):
            pins[(inst, pin)] = match.group(1)
    return insts, pins


def tcl(word):
    return '{' + word.replace('\\', '') + '}'


base_insts, base_pins = parse(sys.argv[1])
eco_insts, eco_pins = parse(sys.argv[2])
with open(sys.argv[3], 'w') as out:
    out.write('set added {\n')
    for name, (master, x, y) in eco_insts.items():
        if name in base_insts or master.startswith(('FILLER', 'TAP')):
            continue
        connections = ' '.join('%s %s' % (pin, tcl(net)) for (inst, pin), net in eco_pins.items() if inst == name)
        out.write('    {%s %s %d %d {%s}}\n' % (tcl(name), master, x, y, connections))
    out.write('}\nset moved {\n')
    for (inst, pin), net in eco_pins.items():
        if inst in base_insts and inst != 'PIN' and (inst, pin) in base_pins and base_pins[(inst, pin)] != net:
            out.write('    {%s %s %s}\n' % (tcl(inst), pin, tcl(net)))
    out.write('}\n')
