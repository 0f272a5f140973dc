#!/usr/bin/env python3
"""Unit sizes of the synthesized netlist"""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOP = 'udc_remap'
UNITS = ['u_rst_pix', 'u_rst_apb', 'u_pix_in', 'u_lbuf_bank', 'u_lattice_seq', 'u_window',
         'u_class_0', 'u_class_1', 'u_coef_bank_0', 'u_coef_bank_1', 'u_lane_0', 'u_lane_1',
         'u_emit_0', 'u_emit_1', 'u_apb_regs', 'u_table_port', TOP]


def fail(message):
    sys.exit('unit_sizes: FAIL: ' + message)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth = 1
            position = match.end()
            while depth and position < len(text):
                if text[position] == '{':
                    depth += 1
                elif text[position] == '}':
                    depth -= 1
                position += 1
            body = text[match.end():position]
            outputs = set()
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[pin.end():pin.end() + 400])
                if direction and direction.group(1) == 'output':
                    outputs.add(pin.group(1))
            cells[match.group(1)] = {
                'outputs': outputs,
                'flop': re.search(r'\bff\s*\(', body) is not None,
                'memory': re.search(r'\bmemory\s*\(', body) is not None,
            }
    return cells


def bits_of(connection):
    connection = connection.strip()
    if connection.startswith('{'):
        return [bit.strip() for bit in connection[1:-1].split(',') if bit.strip()]
    return [connection] if connection else []


def read_netlist(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    match = re.search(r'\bmodule\s+%s\b(.*?)\bendmodule\b' % TOP, text, re.S)
    if not match:
        fail('no module %s in %s' % (TOP, path))
    outputs = set()
    instances = {}
    # Split on semicolons outside escaped names, which end at the next blank
    statements = re.findall(r'(?:\\\S+\s|[^;\\])+;', match.group(1))
    for statement in statements[1:]:
        statement = statement.rstrip(';').strip()
        head = statement.split(None, 1)[0]
        if head in ('input', 'inout', 'wire'):
            continue
        if head == 'output':
            declaration = re.match(r'output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$', statement)
            if not declaration:
                fail('unparsed port: ' + statement[:120])
            high, low, name = declaration.groups()
            if high is None:
                outputs.add(name)
            else:
                outputs.update('%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1))
            continue
        instance = re.match(r'(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, re.S)
        if not instance:
            fail('unparsed statement: ' + statement[:120])
        master, name, body = instance.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)', body):
            pins[pin.group(1)] = [bit.lstrip('\\') for bit in bits_of(pin.group(2))]
        instances[name.lstrip('\\')] = (master, pins)
    return outputs, instances


def unit_of(name):
    if re.fullmatch(r'_\d+_', name):
        return None
    if '.' not in name:
        return TOP
    prefix = name.split('.', 1)[0]
    if prefix not in UNITS:
        fail('%s belongs to no known unit' % name)
    return prefix


def share(count, total):
    percent = 100.0 * count / total
    return '<0.1%' if 0 < percent < 0.05 else '%.1f%%' % percent


def assign_units(library, outputs, instances, own_unit=unit_of):
    # Connect drivers to loads
    loads = defaultdict(list)
    driven = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                if pin in library[master]['outputs']:
                    driven[name].append(bit)
                else:
                    loads[bit].append(name)

    # Name the unit of every register, gate and macro
    units = {name: own_unit(name) for name in instances}
    named = sum(unit is not None for unit in units.values())

    # Give each unnamed cell the unit of the loads it drives, nearest loads first. Output ports count
    # for the top level. A tie goes to the unit listed first
    rounds = 0
    shared = 0
    while True:
        decided = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = Counter()
            for bit in driven[name]:
                if bit in outputs:
                    votes[TOP] += 1
                for load in loads[bit]:
                    if units[load] is not None:
                        votes[units[load]] += 1
            if votes:
                shared += len(votes) > 1
                decided[name] = min(votes, key=lambda unit: (-votes[unit], UNITS.index(unit)))
        if not decided:
            break
        units.update(decided)
        rounds += 1
    unreached = [name for name, unit in units.items() if unit is None]
    if unreached:
        fail('%d cells reach no register, memory or output: %s' % (len(unreached), ' '.join(unreached[:5])))
    return units, named, rounds, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True)
    options = parser.parse_args()

    library = read_liberty(options.lib)
    outputs, instances = read_netlist(options.netlist)
    print('unit_sizes: %d instances in %s' % (len(instances), options.netlist), file=sys.stderr)

    missing = sorted({master for master, _ in instances.values() if master not in library})
    if missing:
        fail('no Liberty for ' + ', '.join(missing))

    units, named, rounds, shared = assign_units(library, outputs, instances)

    # Count cells and flops by unit; memories are macros, not cells
    cells = Counter()
    flops = Counter()
    macros = 0
    for name, (master, _) in instances.items():
        if library[master]['memory']:
            macros += 1
            continue
        cells[units[name]] += 1
        if library[master]['flop']:
            flops[units[name]] += 1
    total = sum(cells.values())
    print('unit_sizes: %d cells (%d named, %d by their loads in %d rounds, %d of them shared between units), '
          '%d flops, %d macros left out' % (total, named - macros, total - named + macros, rounds, shared,
                                            sum(flops.values()), macros), file=sys.stderr)

    # Print the table
    rows = [(unit, cells[unit], flops[unit]) for unit in UNITS if cells[unit]]
    rows.append(('total', total, sum(flops.values())))
    widths = (max(len(row[0]) for row in rows) + 4, 8, 7, 7)
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(('Unit', 'Cells', 'Flops', 'Share'), widths)).rstrip())
    print(rule)
    for unit, count, flop_count in rows:
        label = unit if unit == 'total' else ('top level' if unit == TOP else '``%s``' % unit)
        print('  '.join((label.ljust(widths[0]), format(count, ',').rjust(widths[1]),
                         format(flop_count, ',').rjust(widths[2]),
                         share(count, total).rjust(widths[3]))))
    print(rule)


if __name__ == '__main__':
    main()
