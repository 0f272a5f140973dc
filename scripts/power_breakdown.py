#!/usr/bin/env python3
"""Power of a sign-off run broken down by unit and by memory

Reads the final netlist and one or more folders of the sign-off's power check (each with report.json and
power/instances.tsv): the whole workload run first, then any windowed analysis runs. Every instance's power
goes to the unit of the floorplan picture that it belongs to, with the clock tree's buffers and the antenna
diodes apart, the spare cells apart, and each kind of memory apart. Prints an RST table of mW by row, one
column a run, and the sign-off's own figures of each run below it.
"""

import argparse
import json
import os
import re
import sys

import unit_sizes

# The floorplan picture's groups, in its legend's order
GROUPS = [
    ('pixel input', ['u_pix_in']),
    ('line buffer bank, logic', ['u_lbuf_bank']),
    ('lattice sequencer, logic', ['u_lattice_seq']),
    ('window', ['u_window']),
    ('classifiers 0 and 1', ['u_class_0', 'u_class_1']),
    ('coefficient banks, logic', ['u_coef_bank_0', 'u_coef_bank_1']),
    ('kernel lanes 0 and 1', ['u_lane_0', 'u_lane_1']),
    ('emit stages 0 and 1', ['u_emit_0', 'u_emit_1']),
    ('APB registers', ['u_apb_regs']),
    ('table port', ['u_table_port']),
    ('resets and top level', ['u_rst_pix', 'u_rst_apb', unit_sizes.TOP]),
]
CLOCK_TREE = 'clock tree buffers'
DIODES = 'antenna diodes and fill'
SPARES = 'spare cells and their ties'
MEMORIES = [
    ('line buffer memories (5)', re.compile(r'u_lbuf_bank\.u_lbuf_\d\.u_mem$')),
    ('tile memories (2)', re.compile(r'u_lattice_seq\.u_tile_\d\.u_mem$')),
    ('outline memories (2)', re.compile(r'u_lattice_seq\.u_outline_\d\.u_mem$')),
    ('coefficient memories (4)', re.compile(r'u_coef_bank_\d\..*u_coef_\d_(lo|hi)\.u_mem$')),
]
FILL_MASTERS = re.compile(r'sg13g2_(fill|decap)_\d+$')
DIODE_MASTERS = re.compile(r'sg13g2_antennanp$')
SPARE_NAMES = re.compile(r'spare_')
CLOCK_BUFFERS = re.compile(r'(clkbuf_|emit_clock_buffer|channel_clock_buffer|memory_clock_buffer)')
# The sign-off's figures, in the order printed
FIGURES = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
           'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw', 'workload_ns',
           'workload_energy_nj']
# The sum of the instances must give the sign-off's power_mw to this share
SUM_TOLERANCE = 0.001


def fail(message):
    sys.exit('power_breakdown: FAIL: ' + message)


def read_instances(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail('%s is missing or empty' % path)
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail('%s: unexpected header %s' % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail('%s:%d: unparsed line' % (path, number))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail('%s:%d: unparsed number' % (path, number))
            if fields[0] in power:
                fail('%s:%d: %s listed twice' % (path, number, fields[0]))
            power[fields[0]] = (fields[1], values)
    return power


def read_figures(path):
    if not os.path.isfile(path):
        fail('%s is missing' % path)
    report = json.load(open(path))
    figures = report.get('figures')
    if not isinstance(figures, dict):
        fail('%s has no figures' % path)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail('%s lacks %s' % (path, ', '.join(missing)))
    return figures


def row_of_instances(library, outputs, instances):
    fill = {name for name, (master, _) in instances.items() if FILL_MASTERS.match(master)}
    diodes = {name for name, (master, _) in instances.items() if DIODE_MASTERS.match(master)}
    spares = {name for name in instances if SPARE_NAMES.match(name)}
    logic = {name: cell for name, cell in instances.items()
             if name not in fill and name not in diodes and name not in spares}

    def own_unit(name):
        if '.' in name or library[logic[name][0]]['flop']:
            return unit_sizes.unit_of(name)
        return None

    units, _, _, _ = unit_sizes.assign_units(library, outputs, logic, own_unit)
    group_of_unit = {unit: label for label, members in GROUPS for unit in members}
    rows = {}
    for name in instances:
        if name in fill or name in diodes:
            rows[name] = DIODES
        elif name in spares:
            rows[name] = SPARES
        elif library[logic[name][0]]['memory']:
            labels = [label for label, pattern in MEMORIES if pattern.match(name)]
            if len(labels) != 1:
                fail('memory %s matches %d memory rows' % (name, len(labels)))
            rows[name] = labels[0]
        elif CLOCK_BUFFERS.match(name):
            rows[name] = CLOCK_TREE
        elif units[name] in group_of_unit:
            rows[name] = group_of_unit[units[name]]
        else:
            fail('%s of unit %s has no row' % (name, units[name]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--run', action='append', required=True,
                        help='LABEL=FOLDER of a power check, with report.json and power/instances.tsv')
    options = parser.parse_args()

    for path in [options.netlist] + options.lib:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail('%s is missing or empty' % path)
    library = unit_sizes.read_liberty(options.lib)
    outputs, instances = unit_sizes.read_netlist(options.netlist)
    missing = sorted({master for master, _ in instances.values() if master not in library})
    if missing:
        fail('no Liberty for ' + ', '.join(missing))
    rows = row_of_instances(library, outputs, instances)

    labels = []
    sums = []
    figures = []
    for run in options.run:
        if '=' not in run:
            fail('--run %s is not LABEL=FOLDER' % run)
        label, folder = run.split('=', 1)
        power = read_instances(os.path.join(folder, 'power', 'instances.tsv'))
        figure = read_figures(os.path.join(folder, 'report.json'))
        if set(power) != set(instances):
            only_power = sorted(set(power) - set(instances))
            only_netlist = sorted(set(instances) - set(power))
            fail('%s: %d instances only in the power list (%s), %d only in the netlist (%s)'
                 % (label, len(only_power), ' '.join(only_power[:3]), len(only_netlist),
                    ' '.join(only_netlist[:3])))
        total = {}
        for name, (cell, values) in power.items():
            if cell != instances[name][0]:
                fail('%s: %s is a %s in the power list and a %s in the netlist'
                     % (label, name, cell, instances[name][0]))
            total[rows[name]] = total.get(rows[name], 0.0) + values[3] * 1e3
        whole = sum(total.values())
        if abs(whole - figure['power_mw']) > SUM_TOLERANCE * figure['power_mw']:
            fail('%s: the instances add up to %.3f mW, the sign-off gives %.3f mW'
                 % (label, whole, figure['power_mw']))
        labels.append(label)
        sums.append(total)
        figures.append(figure)

    order = [label for label, _ in GROUPS] + [CLOCK_TREE] + [label for label, _ in MEMORIES] + [SPARES, DIODES]
    table = [['Row'] + ['%s, mW' % label for label in labels]]
    for row in order:
        table.append([row] + ['%.2f' % total.get(row, 0.0) for total in sums])
    table.append(['sum of the instances'] + ['%.2f' % sum(total.values()) for total in sums])
    for name in FIGURES:
        if name == 'workload_ns':
            table.append(['sign-off %s' % name] + ['%.0f' % figure[name] for figure in figures])
        else:
            table.append(['sign-off %s' % name] + ['%.2f' % figure[name] for figure in figures])
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for line in table[1:]:
        cells = [line[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(line[1:], widths[1:])]
        print('  '.join(cells).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
