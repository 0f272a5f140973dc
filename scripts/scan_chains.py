#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import sys

import gate_netlist

MARGIN = 64


def follow_back(net, netlist, library, driven, limit=200):
    # back through buffers and inverters
    inversions = 0
    for _ in range(limit):
        if net is None:
            return 'open', None, inversions
        if net not in driven:
            if netlist.ports.get(net) == 'input':
                return 'port', net, inversions
            return 'undriven', net, inversions
        instance, pin = driven[net]
        if instance.cell in library.buffers or instance.cell in library.inverters:
            inversions += instance.cell in library.inverters
            net = instance.pins.get('A')
            continue
        if pin in ('Q', 'Q_N') and 'SCD' in instance.pins:
            return 'flop', instance, inversions + (pin == 'Q_N')
        return 'logic', instance, inversions
    return 'loop', net, inversions


def follow_clock(net, netlist, library, driven, limit=200):
    # back through buffers and clock gates
    inversions = 0
    for _ in range(limit):
        if net is None:
            return None, inversions
        if net not in driven:
            return (net if netlist.ports.get(net) == 'input' else None), inversions
        instance, pin = driven[net]
        if instance.cell in library.buffers or instance.cell in library.inverters:
            inversions += instance.cell in library.inverters
            net = instance.pins.get('A')
        elif pin == 'GCLK' and 'CLK' in instance.pins:
            net = instance.pins['CLK']
        else:
            return None, inversions
    return None, inversions


def trace_chain(index, netlist, library, driven, chained):
    flops = []
    inversions = 0
    problems = []
    net = 'scan_out[%d]' % index
    source = None
    while True:
        kind, found, links = follow_back(net, netlist, library, driven)
        inversions += links
        if kind == 'flop':
            if found.name in chained:
                problems.append('reaches %s a second time' % found.name)
                break
            chained[found.name] = index
            flops.append(found)
            net = found.pins.get('SCD')
            continue
        if kind == 'port':
            source = found
            if found != 'scan_in[%d]' % index:
                problems.append('starts at %s, not scan_in[%d]' % (found, index))
        elif kind == 'logic':
            problems.append('broken at %s (%s), pin of net %s' % (found.name, found.cell, net))
        else:
            problems.append('broken: net %s is %s' % (found, kind))
        break
    flops.reverse()
    return flops, inversions, source, problems


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a flat netlist')
    parser.add_argument('netlist')
    parser.add_argument('--cells', required=True, help='Verilog models of the standard cells')
    parser.add_argument('--clocks', required=True, help='clock port of each chain, in chain order')
    parser.add_argument('--json', required=True)
    parser.add_argument('--plusargs', required=True)
    arguments = parser.parse_args()

    print('scan trace: reading %s' % arguments.netlist, flush=True)
    netlist = gate_netlist.read_netlist(arguments.netlist)
    library = gate_netlist.read_cell_library(arguments.cells)
    driven = gate_netlist.drivers(netlist, library)
    scan_flops = [instance for instance in netlist.instances if 'SCD' in instance.pins]
    outputs = sorted(int(port[9:-1]) for port in netlist.ports if port.startswith('scan_out['))
    wanted_clocks = arguments.clocks.split()
    failures = []
    print('scan trace: %d instances, %d scan flops, %d scan outputs'
          % (len(netlist.instances), len(scan_flops), len(outputs)), flush=True)
    if outputs != list(range(len(wanted_clocks))):
        failures.append('scan outputs %s where %d chains are expected' % (outputs, len(wanted_clocks)))

    # chains, from each output back
    chained = {}
    chains = []
    for index, wanted in enumerate(wanted_clocks):
        flops, inversions, source, problems = trace_chain(index, netlist, library, driven, chained)
        clocks = {}
        for flop in flops:
            clock, clock_inversions = follow_clock(flop.pins.get('CLK'), netlist, library, driven)
            if clock_inversions % 2:
                problems.append('%s clocked on the falling edge' % flop.name)
            clocks[clock] = clocks.get(clock, 0) + 1
        for clock, count in sorted(clocks.items(), key=lambda item: str(item[0])):
            if clock != wanted:
                problems.append('%d flops clocked by %s, not %s' % (count, clock, wanted))
        chains.append({'chain': index, 'clock': wanted, 'length': len(flops), 'inversions': inversions,
                       'source': source, 'first': flops[0].name if flops else None,
                       'last': flops[-1].name if flops else None, 'problems': problems})
        print('scan trace: chain %d: %d flops on %s, %d inversions, from %s%s'
              % (index, len(flops), wanted, inversions, source,
                 '' if not problems else '; ' + '; '.join(problems[:5])), flush=True)

    # Spare flops that no change has joined keep their scan pins on tie cells, out of every chain
    def tied(net):
        return net in driven and driven[net][0].cell.startswith('sg13g2_tie')

    spares = [flop for flop in scan_flops if flop.name not in chained and flop.name.startswith('spare_')
              and all(tied(flop.pins.get(pin)) for pin in ('SCD', 'SCE', 'CLK'))]
    spare_names = {flop.name for flop in spares}
    unchained = [flop.name for flop in scan_flops if flop.name not in chained and flop.name not in spare_names]
    joined = [name for name in chained if name.startswith('spare_')]
    print('scan trace: %d spare flops tied off outside the chains, %d joined to a chain'
          % (len(spares), len(joined)), flush=True)
    if unchained:
        failures.append('%d scan flops in no chain, first %s' % (len(unchained), unchained[0]))
    for failure in failures:
        print('scan trace: %s' % failure)

    # shift length for each clock
    cycles = {}
    for chain in chains:
        cycles[chain['clock']] = max(cycles.get(chain['clock'], 0), chain['length'] + MARGIN)
    with open(arguments.json, 'w') as handle:
        json.dump({'netlist': arguments.netlist, 'scan_flops': len(scan_flops) - len(spares),
                   'spare_flops': len(spares), 'joined_spares': len(joined), 'failures': failures,
                   'chains': chains, 'cycles': cycles}, handle, indent=1)
    with open(arguments.plusargs, 'w') as handle:
        handle.write('+pix_cycles=%d +apb_cycles=%d\n' % (cycles.get('clk_pix', 0), cycles.get('clk_apb', 0)))
    print('scan trace: written %s' % arguments.json)


if __name__ == '__main__':
    sys.exit(main())
