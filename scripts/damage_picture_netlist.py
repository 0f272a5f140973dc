#!/usr/bin/env python3
"""Damaged netlist for the floorplan picture"""

import argparse
import re
import sys

import floorplan_picture
import unit_sizes

FLAT_NAMES = re.compile(r'_\d+_$')
PLAIN_NET = re.compile(r'\w+$')


def fail(message):
    sys.exit('damage_picture_netlist: FAIL: ' + message)


def report(message):
    print('damage_picture_netlist: ' + message, file=sys.stderr, flush=True)


def reconnect(text, master, name, pin, old, new):
    statement = re.compile(r'\b%s\s+%s\s*\(.*?\);' % (master, re.escape(name)), re.S)
    match = statement.search(text)
    if not match:
        fail('no statement for %s %s' % (master, name))
    body, count = re.subn(r'\.%s\(\s*%s\s*\)' % (pin, re.escape(old)), '.%s(%s)' % (pin, new), match.group(0))
    if count != 1:
        fail('pin %s of %s is not on %s' % (pin, name, old))
    return text[:match.start()] + body + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--damage', choices=['open-output', 'untie-input'], required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('netlist')
    parser.add_argument('damaged')
    options = parser.parse_args()

    library = unit_sizes.read_liberty(options.lib)
    _, instances = unit_sizes.read_netlist(options.netlist)
    text = open(options.netlist).read()
    report('%d instances in %s' % (len(instances), options.netlist))

    # Count the loads of every net
    loads = {}
    for master, pins in instances.values():
        for pin, bits in pins.items():
            if pin not in library[master]['outputs']:
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1

    # Pick plain gates with flat names, one output wired and every input net shared, so that only the
    # damaged cell loses its loads
    def plain_gate(name, master, pins):
        cell = library[master]
        if not FLAT_NAMES.match(name) or cell['flop'] or cell['memory'] or floorplan_picture.TIE_MASTERS.match(master):
            return None
        driven = [bits for pin, bits in pins.items() if pin in cell['outputs'] and bits]
        inputs = [bit for pin, bits in pins.items() if pin not in cell['outputs'] for bit in bits]
        if len(driven) != 1 or len(driven[0]) != 1 or not PLAIN_NET.match(driven[0][0]):
            return None
        if not inputs or any(loads.get(bit, 0) < 2 for bit in inputs):
            return None
        return driven[0][0]

    # Open the output of the first such gate
    if options.damage == 'open-output':
        for name, (master, pins) in instances.items():
            net = plain_gate(name, master, pins)
            if net is None:
                continue
            pin = next(pin for pin, bits in pins.items() if bits == [net])
            text = reconnect(text, master, name, pin, net, '')
            report('opened output %s of %s %s, which drove %s' % (pin, master, name, net))
            break
        else:
            fail('no gate with a flat name, one output and shared inputs')

    # Put one input of the first tied-off cell on the output net of a plain gate
    else:
        logic = [name for name, (master, _) in instances.items()
                 if not floorplan_picture.SPARE_NAMES.match(name) and not floorplan_picture.FILL_MASTERS.match(master)
                 and not floorplan_picture.DIODE_MASTERS.match(master)]
        tied_off = floorplan_picture.tied_off(library, instances, logic)
        if not tied_off:
            fail('no tied-off cell in %s' % options.netlist)
        name = next(name for name in instances if name in tied_off)
        master, pins = instances[name]
        pin, bits = next((pin, bits) for pin, bits in pins.items() if bits)
        net = next(net for other, (other_master, other_pins) in instances.items()
                   for net in [plain_gate(other, other_master, other_pins)] if net is not None)
        text = reconnect(text, master, name, pin, bits[0], net)
        report('moved input %s of tied-off %s %s from %s to %s' % (pin, master, name, bits[0], net))

    open(options.damaged, 'w').write(text)
    print(name)


if __name__ == '__main__':
    main()
