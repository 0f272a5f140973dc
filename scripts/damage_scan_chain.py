#!/usr/bin/env python3
"""Scan chain damage"""

import argparse
import sys

import gate_netlist
import scan_chains


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a netlist with one scan fault')
    parser.add_argument('netlist')
    parser.add_argument('damaged')
    parser.add_argument('--cells', required=True, help='Verilog models of the standard cells')
    parser.add_argument('--fault', choices=['swap', 'enable'], required=True)
    parser.add_argument('--chain', type=int, default=1)
    arguments = parser.parse_args()

    netlist = gate_netlist.read_netlist(arguments.netlist)
    library = gate_netlist.read_cell_library(arguments.cells)
    driven = gate_netlist.drivers(netlist, library)
    flops, _, _, problems = scan_chains.trace_chain(arguments.chain, netlist, library, driven, {})
    if problems or len(flops) < 4:
        sys.exit('scan damage: chain %d is not whole to begin with: %s' % (arguments.chain, problems))
    middle = flops[len(flops) // 2]
    edits = []

    # swap halfway along two chains
    if arguments.fault == 'swap':
        other = arguments.chain + 1
        other_flops, _, _, problems = scan_chains.trace_chain(other, netlist, library, driven, {})
        if problems or len(other_flops) < 4:
            sys.exit('scan damage: chain %d is not whole to begin with: %s' % (other, problems))
        partner = other_flops[len(other_flops) // 2]
        edits.append((middle, gate_netlist.reconnect(netlist.text, middle, 'SCD', partner.raw['SCD'])))
        edits.append((partner, gate_netlist.reconnect(netlist.text, partner, 'SCD', middle.raw['SCD'])))
        print('scan damage: scan data of %s (chain %d) and %s (chain %d) swapped'
              % (middle.name, arguments.chain, partner.name, other))

    # one shift enable held low
    else:
        ties = [instance for instance in netlist.instances
                if instance.cell.endswith('tielo') and instance.pins.get('L_LO')]
        if not ties:
            sys.exit('scan damage: no tie-low cell found')
        low = ties[0].raw['L_LO']
        edits.append((middle, gate_netlist.reconnect(netlist.text, middle, 'SCE', low)))
        print('scan damage: shift enable of %s (chain %d, flop %d of %d) tied to %s'
              % (middle.name, arguments.chain, len(flops) // 2 + 1, len(flops), low.strip()))

    edits.sort(key=lambda edit: edit[0].start)
    pieces = []
    position = 0
    for instance, statement in edits:
        pieces.append(netlist.text[position:instance.start])
        pieces.append(statement)
        position = instance.end
    pieces.append(netlist.text[position:])
    with open(arguments.damaged, 'w') as handle:
        handle.write(''.join(pieces))
    print('scan damage: written %s' % arguments.damaged)


if __name__ == '__main__':
    sys.exit(main())
