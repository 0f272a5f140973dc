#!/usr/bin/env python3
"""Output register reset damage"""

import argparse
import sys

import gate_netlist
import scan_chains


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a netlist with the reset pin of one output register open')
    parser.add_argument('netlist')
    parser.add_argument('damaged')
    parser.add_argument('--cells', required=True, help='Verilog models of the standard cells')
    parser.add_argument('--port', default='pix_ready')
    arguments = parser.parse_args()

    netlist = gate_netlist.read_netlist(arguments.netlist)
    library = gate_netlist.read_cell_library(arguments.cells)
    driven = gate_netlist.drivers(netlist, library)

    # register behind the port
    kind, register, inversions = scan_chains.follow_back(arguments.port, netlist, library, driven)
    if kind not in ('flop', 'logic') or 'RESET_B' not in register.pins:
        sys.exit('reset damage: %s is not driven by a register with a reset pin (%s)' % (arguments.port, kind))
    statement = gate_netlist.reconnect(netlist.text, register, 'RESET_B', '')
    print('reset damage: reset pin of %s (%s), which drives %s, left open'
          % (register.name, register.cell, arguments.port))

    with open(arguments.damaged, 'w') as handle:
        handle.write(netlist.text[:register.start] + statement + netlist.text[register.end:])
    print('reset damage: written %s' % arguments.damaged)


if __name__ == '__main__':
    sys.exit(main())
