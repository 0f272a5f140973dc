#!/usr/bin/env python3
# Change-order cones on spare cells

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import gate_netlist  # noqa: E402

OPERATORS = {'!': '~', '*': '&', '+': '|', '^': '^'}


def fail(message):
    print(f'eco spare cones: FAIL: {message}', flush=True)
    sys.exit(1)


def progress(message):
    print(f'eco spare cones: {message}', flush=True)


# Liberty: each cell's output pins with their functions
def read_functions(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {'{': 1, '}': -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 800]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            if direction and direction.group(1) == 'output' and function:
                outputs[pin.group(1)] = function.group(1)
        cells[match.group(1)] = outputs
    if not cells:
        fail(f'no cell read from {path}')
    return cells


# Edit list: the Tcl lists that the cone script writes
def tcl_lists(text):
    lists = {}
    for match in re.finditer(r'^set (eco_\w+) \{\n(.*?)^\}', text, flags=re.S | re.M):
        lists[match.group(1)] = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    return lists


def words(text):
    # top-level Tcl words of a braced list, braces taken off
    result = []
    depth = 0
    current = ''
    for character in text:
        if character == '{':
            if depth:
                current += character
            depth += 1
        elif character == '}':
            depth -= 1
            if depth:
                current += character
            else:
                result.append(current)
                current = ''
        elif character == ' ' and depth == 0:
            if current:
                result.append(current)
                current = ''
        elif depth:
            current += character
        else:
            current += character
    if current:
        result.append(current)
    return result


def read_edits(path):
    text = open(path).read()
    lists = tcl_lists(text)
    for name in ('eco_new_nets', 'eco_cells', 'eco_rewires', 'eco_flops'):
        if name not in lists:
            fail(f'{path} has no list {name}')
    cells = []
    for line in lists['eco_cells']:
        name, master, connections = words(line[1:-1])
        pins = words(connections)
        cells.append((name, master, dict(zip(pins[0::2], pins[1::2]))))
    rewires = [words(line[1:-1]) for line in lists['eco_rewires']]
    flops = [words(line[1:-1]) for line in lists['eco_flops']]
    new_nets = [words(line)[0] for line in lists['eco_new_nets']]
    return text, lists, cells, rewires, flops, new_nets


# Write the copied cells as one combinational module, with the nets that registers read as outputs
def write_cone(arguments):
    functions = read_functions(arguments.lib)
    text, lists, cells, rewires, flops, new_nets = read_edits(arguments.edits)
    driven = {}
    read = set()
    for name, master, pins in cells:
        if master not in functions:
            fail(f'{name}: {master} has no output function in the Liberty file')
        for pin, net in pins.items():
            if pin in functions[master]:
                driven[net] = name
            else:
                read.add(net)
    wanted = set(rewire[2] for rewire in rewires)
    for flop in flops:
        pins = words(flop[3])
        wanted.update(net for pin, net in zip(pins[0::2], pins[1::2]) if pin != 'Q')
    inputs = sorted(net for net in read if net not in driven)
    outputs = sorted(net for net in wanted if net in driven)
    if not outputs:
        fail('no copied cell drives a register input')
    symbols = {}
    for net in inputs + outputs + sorted(set(driven) - set(outputs)):
        symbols[net] = f'n{len(symbols)}'

    lines = ['module eco_cone (']
    ports = [f'  input {symbols[net]}' for net in inputs] + [f'  output {symbols[net]}' for net in outputs]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for net in sorted(set(driven) - set(outputs)):
        lines.append(f'  wire {symbols[net]};')
    for name, master, pins in cells:
        for pin, function in functions[master].items():
            expression = function
            for cell_pin in sorted(pins, key=len, reverse=True):
                if cell_pin not in functions[master]:
                    expression = re.sub(rf'\b{cell_pin}\b', symbols[pins[cell_pin]], expression)
            expression = ''.join(OPERATORS.get(character, character) for character in expression)
            if re.search(r'[A-Z]', expression):
                fail(f'{name} ({master}): pin left in {expression}')
            lines.append(f'  assign {symbols[pins[pin]]} = {expression};')
    lines.append('endmodule')
    with open(arguments.verilog, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # Time the cone between registers: inputs after the clock-to-output and wire of a register, outputs ahead
    # of a register's setup, the uncertainty and the wire to a spare island
    with open(arguments.sdc, 'w') as handle:
        handle.write(f'create_clock -name cone_clock -period {arguments.period}\n')
        handle.write(f'set_input_delay {arguments.input_delay} -clock cone_clock [all_inputs]\n')
        handle.write(f'set_output_delay {arguments.output_delay} -clock cone_clock [all_outputs]\n')
        handle.write(f'set_driving_cell -lib_cell {arguments.driver} [all_inputs]\n')
        handle.write(f'set_load {arguments.load} [all_outputs]\n')
    with open(arguments.map, 'w') as handle:
        json.dump({'symbols': symbols, 'inputs': inputs, 'outputs': outputs}, handle, indent=1)
    progress(f'{len(cells)} copied cells as one cone: {len(inputs)} inputs, {len(outputs)} outputs, '
             f'{len(driven) - len(outputs)} inner nets')


# Replace the copied cells in the edit list by the cells of the cone mapped onto spare types
def merge_cone(arguments):
    text, lists, cells, rewires, flops, new_nets = read_edits(arguments.edits)
    table = json.load(open(arguments.map))
    nets_of = {symbol: net for net, symbol in table['symbols'].items()}
    allowed = set(arguments.cells.split())
    netlist = gate_netlist.read_netlist(arguments.mapped)
    ports = set(table['symbols'][net] for net in table['inputs'] + table['outputs'])
    if set(netlist.ports) != ports:
        fail(f'the mapped cone has {len(netlist.ports)} ports where {len(ports)} were written')
    aliases = {}
    for match in re.finditer(r'^\s*assign\s+(\\?\S+)\s*=\s*(\\?\S+?)\s*;', netlist.text, flags=re.M):
        aliases[gate_netlist.normal_name(match.group(1))] = gate_netlist.normal_name(match.group(2))
    prefix = arguments.eco

    def net_name(symbol):
        symbol = aliases.get(symbol, symbol)
        if re.match(r"^\d+'", symbol):
            fail(f'the mapped cone drives a constant {symbol}')
        if symbol in nets_of and (nets_of[symbol] in table['inputs'] or nets_of[symbol] in table['outputs']):
            return nets_of[symbol]
        return f'{prefix}_spare_{symbol}'

    new_cells = []
    used_nets = set()
    counts = {}
    for index, instance in enumerate(netlist.instances):
        if instance.cell not in allowed:
            fail(f'the mapped cone holds {instance.cell}, which is no spare type')
        pins = {pin: net_name(net) for pin, net in instance.pins.items()}
        used_nets.update(pins.values())
        new_cells.append((f'{prefix}_spare_cell_{index}', instance.cell, pins))
        counts[instance.cell] = counts.get(instance.cell, 0) + 1

    # Outputs that the mapping wired straight to another port
    renames = {}
    for output in table['outputs']:
        symbol = table['symbols'][output]
        if symbol in aliases:
            source = net_name(aliases[symbol])
            renames[output] = source
    if renames:
        progress(f'{len(renames)} cone outputs equal another net: ' + ', '.join(f'{a} = {b}' for a, b in renames.items()))

    existing = set(new_nets)
    kept_new = [net for net in new_nets if (net in used_nets or net in renames.values()) and net not in renames]
    flop_nets = set()
    for flop in flops:
        pins = words(flop[3])
        flop_nets.update(net for net in pins[1::2])
    kept_new += [net for net in new_nets if net in flop_nets and net not in kept_new and net not in renames]
    inner = sorted(net for net in used_nets if net not in existing and net.startswith(f'{prefix}_spare_'))

    def swap(net):
        return renames.get(net, net)

    out = ['# Edit list of ' + prefix + ' on spare cells, written by scripts/eco_spare_cones.py',
           f'# from {arguments.edits} and the cone mapped onto spare types in {arguments.mapped}', '']
    out.append('set eco_new_nets {')
    out += [f'  {{{net}}}' for net in kept_new + inner]
    out.append('}')
    out.append('')
    out.append('set eco_cells {')
    for name, master, pins in new_cells:
        connections = ' '.join(f'{{{pin}}} {{{net}}}' for pin, net in pins.items())
        out.append(f'  {{{{{name}}} {master} {{{connections}}}}}')
    out.append('}')
    out.append('')
    out.append('set eco_rewires {')
    for name, pin, net in rewires:
        out.append(f'  {{{{{name}}} {pin} {{{swap(net)}}}}}')
    out.append('}')
    out.append('')
    out.append('set eco_flops {')
    for flop in flops:
        name, master, clock, connections, shared = flop
        pins = words(connections)
        connections = ' '.join(f'{{{pin}}} {{{swap(net)}}}' for pin, net in zip(pins[0::2], pins[1::2]))
        out.append(f'  {{{{{name}}} {master} {clock} {{{connections}}} {{{shared}}}}}')
    out.append('}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    progress(f'{len(cells)} copied cells become {len(new_cells)} spare cells: '
             + ', '.join(f'{count} {cell}' for cell, count in sorted(counts.items(), key=lambda item: -item[1])))
    progress(f'wrote {arguments.out}')


def main():
    parser = argparse.ArgumentParser(description='Map a change order\'s copied cells onto spare types')
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('write')
    write.add_argument('--edits', required=True)
    write.add_argument('--lib', required=True)
    write.add_argument('--verilog', required=True)
    write.add_argument('--sdc', required=True)
    write.add_argument('--map', required=True)
    write.add_argument('--period', type=float, required=True)
    write.add_argument('--input-delay', type=float, required=True)
    write.add_argument('--output-delay', type=float, required=True)
    write.add_argument('--driver', required=True)
    write.add_argument('--load', type=float, required=True)
    merge = commands.add_parser('merge')
    merge.add_argument('--edits', required=True)
    merge.add_argument('--map', required=True)
    merge.add_argument('--mapped', required=True)
    merge.add_argument('--cells', required=True)
    merge.add_argument('--eco', required=True)
    merge.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.command == 'write':
        write_cone(arguments)
    else:
        merge_cone(arguments)


if __name__ == '__main__':
    main()
