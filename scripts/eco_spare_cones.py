#!/usr/bin/env python3
# Change-order cones on spare cells

import argparse
import fnmatch
import json
import os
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


# Settings: the body of a braced Tcl list set in a settings file
def tcl_setting(path, name):
    match = re.search(rf'^set {name} \{{\n(.*?)^\}}', open(path).read(), flags=re.S | re.M)
    if not match:
        fail(f'{path} sets no {name}')
    return words(' '.join(match.group(1).split()))


def read_masters(settings):
    return dict(zip(*[iter(tcl_setting(settings, 'spare_masters'))] * 2))


# Islands: each island's register patterns, and its spare cells by type
def read_islands(settings):
    masters = read_masters(settings)
    islands = {}
    items = tcl_setting(settings, 'spare_islands')
    for island, patterns, contents in zip(items[0::3], items[1::3], items[2::3]):
        counts = words(contents)
        stock = {masters[kind]: int(count) for kind, count in zip(counts[0::2], counts[1::2])}
        islands[island] = (words(patterns), stock)
    return islands


def register_island(name, islands):
    for island, (patterns, stock) in islands.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return island
    fail(f'no island lies beside the rewired register {name}')


def flop_island(name, flop_islands):
    for pattern, island in zip(flop_islands[0::2], flop_islands[1::2]):
        if fnmatch.fnmatchcase(name, pattern):
            return island
    fail(f'no island is named for the new register {name}')


# Write the copied cells as one combinational module for each island, with the nets that its registers read as
# outputs. A cell that feeds registers of two islands is copied into both, so that no island's logic reaches
# into another's
def write_cone(arguments):
    functions = read_functions(arguments.lib)
    text, lists, cells, rewires, flops, new_nets = read_edits(arguments.edits)
    islands = read_islands(arguments.settings)
    flop_islands = tcl_setting(arguments.eco_settings, 'eco_flop_islands')
    masters = read_masters(arguments.settings)
    trials = tcl_setting(arguments.eco_settings, 'eco_map_trials')
    unknown = sorted(set(kind for trial in trials for kind in words(trial)) - set(masters))
    if unknown:
        fail(f'eco_map_trials names {unknown[0]}, which is no spare type')
    driver = {}
    for name, master, pins in cells:
        if master not in functions:
            fail(f'{name}: {master} has no output function in the Liberty file')
        for pin, net in pins.items():
            if pin in functions[master]:
                driver[net] = (name, master, pins)

    # Nets that each island's registers read
    wanted = {}
    for name, pin, net in rewires:
        wanted.setdefault(register_island(name, islands), set()).add(net)
    for flop in flops:
        pins = words(flop[3])
        island = flop_island(flop[0], flop_islands)
        wanted.setdefault(island, set()).update(net for pin, net in zip(pins[0::2], pins[1::2]) if pin != 'Q')

    # Each island's fan-in cone through the copied cells
    members = {}
    for island in sorted(wanted):
        names = set()
        queue = sorted(wanted[island])
        while queue:
            net = queue.pop()
            if net not in driver or driver[net][0] in names:
                continue
            name, master, pins = driver[net]
            names.add(name)
            queue += [net for pin, net in pins.items() if pin not in functions[master]]
        members[island] = [cell for cell in cells if cell[0] in names]
    orphans = sorted(set(cell[0] for cell in cells) - set().union(*[set(cell[0] for cell in group) for group in members.values()]))
    if orphans:
        fail(f'{len(orphans)} copied cells feed no changed register, {orphans[0]} among them')

    os.makedirs(arguments.folder, exist_ok=True)
    for island, group in members.items():
        if not group:
            progress(f'island {island}: no copied cell')
            continue
        driven = set()
        read = set()
        for name, master, pins in group:
            for pin, net in pins.items():
                (driven if pin in functions[master] else read).add(net)
        inputs = sorted(read - driven)
        outputs = sorted(wanted[island] & driven)
        symbols = {}
        for net in inputs + outputs + sorted(driven - set(outputs)):
            symbols[net] = f'n{len(symbols)}'

        lines = ['module eco_cone (']
        ports = [f'  input {symbols[net]}' for net in inputs] + [f'  output {symbols[net]}' for net in outputs]
        lines.append(',\n'.join(ports))
        lines.append(');')
        for net in sorted(driven - set(outputs)):
            lines.append(f'  wire {symbols[net]};')
        for name, master, pins in group:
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
        base = os.path.join(arguments.folder, island)
        with open(f'{base}.v', 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

        # Time the cone between registers: inputs after the clock-to-output and wire of a register, outputs ahead
        # of a register's setup, the uncertainty and the wire to a spare island
        with open(f'{base}.sdc', 'w') as handle:
            handle.write(f'create_clock -name cone_clock -period {arguments.period}\n')
            handle.write(f'set_input_delay {arguments.input_delay} -clock cone_clock [all_inputs]\n')
            handle.write(f'set_output_delay {arguments.output_delay} -clock cone_clock [all_outputs]\n')
            handle.write(f'set_driving_cell -lib_cell {arguments.driver} [all_inputs]\n')
            handle.write(f'set_load {arguments.load} [all_outputs]\n')
        with open(f'{base}.json', 'w') as handle:
            json.dump({'symbols': symbols, 'inputs': inputs, 'outputs': outputs}, handle, indent=1)
        with open(f'{base}.trials', 'w') as handle:
            handle.write(''.join(' '.join(masters[kind] for kind in words(trial)) + '\n' for trial in trials))
        progress(f'island {island}: {len(group)} copied cells as one cone, {len(inputs)} inputs, {len(outputs)} outputs, '
                 f'{len(driven) - len(outputs)} inner nets')
    with open(os.path.join(arguments.folder, 'islands.txt'), 'w') as handle:
        handle.write(''.join(f'{island}\n' for island, group in members.items() if group))


# Spares of each type left in each island: the previous order's report where there is one, else all placed
def island_stock(islands, previous):
    stock = {island: dict(counts) for island, (patterns, counts) in islands.items()}
    report = os.path.join(previous, 'spares.txt')
    if not os.path.exists(report):
        progress(f'no spare report in {previous}: every placed island spare counts as free')
        return stock
    for island in stock:
        stock[island] = {}
    rows = 0
    for line in open(report):
        fields = line.split()
        if len(fields) == 5 and fields[0] in stock and fields[4].isdigit():
            stock[fields[0]][fields[1]] = int(fields[4])
            rows += 1
    if not rows:
        fail(f'{report} lists no spares left by island')
    progress(f'spares left in each island read from {report}')
    return stock


def mapped_counts(path):
    counts = {}
    for instance in gate_netlist.read_netlist(path).instances:
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    return counts


def shortages(counts, left):
    return [f'{count} {cell} where {left.get(cell, 0)} are left' for cell, count in sorted(counts.items()) if count > left.get(cell, 0)]


# Judge one mapping of an island's cone against the spares left in the island; exit 1 where it does not fit
def fit_cone(arguments):
    stock = island_stock(read_islands(arguments.settings), arguments.previous)
    if arguments.island not in stock:
        fail(f'no island {arguments.island} in {arguments.settings}')
    counts = mapped_counts(arguments.mapped)
    short = shortages(counts, stock[arguments.island])
    summary = ', '.join(f'{count} {cell}' for cell, count in sorted(counts.items(), key=lambda item: -item[1]))
    left_out = ' '.join(arguments.left_out.split()) or 'none'
    if short:
        progress(f'island {arguments.island}, types left out: {left_out}: {summary}; does not fit: ' + ', '.join(short))
        sys.exit(1)
    progress(f'island {arguments.island}, types left out: {left_out}: {summary}; fits')


# Replace the copied cells in the edit list by each island's cells mapped onto spare types, and name each cell's
# and register's island
def merge_cone(arguments):
    text, lists, cells, rewires, flops, new_nets = read_edits(arguments.edits)
    islands = read_islands(arguments.settings)
    flop_islands = tcl_setting(arguments.eco_settings, 'eco_flop_islands')
    stock = island_stock(islands, arguments.previous)
    allowed = set(arguments.cells.split())
    prefix = arguments.eco
    order = open(os.path.join(arguments.folder, 'islands.txt')).read().split()

    # Outputs that more than one island drives get a net of their own in each
    owners = {}
    tables = {}
    for island in order:
        tables[island] = json.load(open(os.path.join(arguments.folder, f'{island}.json')))
        for net in tables[island]['outputs']:
            owners.setdefault(net, []).append(island)

    def own_net(net, island):
        return f'{net}_{island}' if len(owners.get(net, [])) > 1 else net

    new_cells = []
    islands_of = {}
    renames = {}
    used_nets = set()
    short = False
    for island in order:
        table = tables[island]
        nets_of = {symbol: net for net, symbol in table['symbols'].items()}
        mapped = os.path.join(arguments.folder, f'{island}.mapped.v')
        netlist = gate_netlist.read_netlist(mapped)
        ports = set(table['symbols'][net] for net in table['inputs'] + table['outputs'])
        if set(netlist.ports) != ports:
            fail(f'the mapped cone of island {island} has {len(netlist.ports)} ports where {len(ports)} were written')
        aliases = {}
        for match in re.finditer(r'^\s*assign\s+(\\?\S+)\s*=\s*(\\?\S+?)\s*;', netlist.text, flags=re.M):
            aliases[gate_netlist.normal_name(match.group(1))] = gate_netlist.normal_name(match.group(2))

        def net_name(symbol):
            symbol = aliases.get(symbol, symbol)
            if re.match(r"^\d+'", symbol):
                fail(f'the mapped cone of island {island} drives a constant {symbol}')
            if symbol in nets_of and nets_of[symbol] in table['inputs']:
                return nets_of[symbol]
            if symbol in nets_of and nets_of[symbol] in table['outputs']:
                return own_net(nets_of[symbol], island)
            return f'{prefix}_spare_{island}_{symbol}'

        counts = {}
        for index, instance in enumerate(netlist.instances):
            if instance.cell not in allowed:
                fail(f'the mapped cone of island {island} holds {instance.cell}, which is no spare type')
            pins = {pin: net_name(net) for pin, net in instance.pins.items()}
            used_nets.update(pins.values())
            name = f'{prefix}_spare_{island}_cell_{index}'
            new_cells.append((name, instance.cell, pins))
            islands_of[name] = island
            counts[instance.cell] = counts.get(instance.cell, 0) + 1

        # Outputs that the mapping wired straight to another net
        for output in table['outputs']:
            symbol = table['symbols'][output]
            if symbol in aliases:
                renames[(own_net(output, island), island)] = net_name(aliases[symbol])

        # Check the island's stock of each type; cells of a change on all layers are new and take no spare
        for line in ([] if arguments.new_cells else shortages(counts, stock.get(island, {}))):
            progress(f'island {island} needs {line}')
            short = True
        progress(f'island {island}: {sum(counts.values())} spare cells, '
                 + ', '.join(f'{count} {cell}' for cell, count in sorted(counts.items(), key=lambda item: -item[1])))
    if short:
        fail('an island lacks spares of a type that its mapped cone needs')
    if renames:
        progress(f'{len(renames)} cone outputs equal another net: '
                 + ', '.join(f'{net} = {source}' for (net, island), source in renames.items()))

    def read_net(net, island):
        net = own_net(net, island) if net in owners else net
        return renames.get((net, island), net)

    out_rewires = []
    for name, pin, net in rewires:
        island = register_island(name, islands)
        out_rewires.append((name, pin, read_net(net, island)))
    out_flops = []
    for flop in flops:
        name, master, clock, connections, shared = flop
        island = flop_island(name, flop_islands)
        pins = words(connections)
        out_flops.append((name, master, clock, [(pin, read_net(net, island)) for pin, net in zip(pins[0::2], pins[1::2])], shared))
        islands_of[name] = island

    # New nets: those of the edit list that a cell or register still joins, each island's own copies, inner nets
    joined = set(used_nets)
    for name, pin, net in out_rewires:
        joined.add(net)
    for name, master, clock, pins, shared in out_flops:
        joined.update(net for pin, net in pins)
    kept_new = [net for net in new_nets if net in joined]
    copies = sorted(own_net(net, island) for net, shared in owners.items() if len(shared) > 1 for island in shared)
    copies = [net for net in copies if net in joined]
    inner = sorted(net for net in joined if net.startswith(f'{prefix}_spare_'))

    out = ['# Edit list of ' + prefix + ' on spare cells, written by scripts/eco_spare_cones.py',
           f'# from {arguments.edits} and each island\'s cone mapped onto spare types in {arguments.folder}', '']
    out.append('set eco_new_nets {')
    out += [f'  {{{net}}}' for net in kept_new + copies + inner]
    out.append('}')
    out.append('')
    out.append('set eco_cells {')
    for name, master, pins in new_cells:
        connections = ' '.join(f'{{{pin}}} {{{net}}}' for pin, net in pins.items())
        out.append(f'  {{{{{name}}} {master} {{{connections}}}}}')
    out.append('}')
    out.append('')
    out.append('set eco_rewires {')
    for name, pin, net in out_rewires:
        out.append(f'  {{{{{name}}} {pin} {{{net}}}}}')
    out.append('}')
    out.append('')
    out.append('set eco_flops {')
    for name, master, clock, pins, shared in out_flops:
        connections = ' '.join(f'{{{pin}}} {{{net}}}' for pin, net in pins)
        out.append(f'  {{{{{name}}} {master} {clock} {{{connections}}} {{{shared}}}}}')
    out.append('}')
    out.append('')
    out.append('set eco_islands {')
    for name, island in islands_of.items():
        out.append(f'  {{{name}}} {island}')
    out.append('}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    progress(f'{len(cells)} copied cells become {len(new_cells)} spare cells in {len(order)} islands')
    progress(f'wrote {arguments.out}')


def main():
    parser = argparse.ArgumentParser(description='Map a change order\'s copied cells onto spare types')
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('write')
    write.add_argument('--edits', required=True)
    write.add_argument('--lib', required=True)
    write.add_argument('--settings', required=True)
    write.add_argument('--eco-settings', required=True)
    write.add_argument('--folder', required=True)
    write.add_argument('--period', type=float, required=True)
    write.add_argument('--input-delay', type=float, required=True)
    write.add_argument('--output-delay', type=float, required=True)
    write.add_argument('--driver', required=True)
    write.add_argument('--load', type=float, required=True)
    fit = commands.add_parser('fit')
    fit.add_argument('--mapped', required=True)
    fit.add_argument('--island', required=True)
    fit.add_argument('--settings', required=True)
    fit.add_argument('--previous', required=True)
    fit.add_argument('--left-out', default='')
    merge = commands.add_parser('merge')
    merge.add_argument('--edits', required=True)
    merge.add_argument('--settings', required=True)
    merge.add_argument('--eco-settings', required=True)
    merge.add_argument('--folder', required=True)
    merge.add_argument('--previous', required=True)
    merge.add_argument('--cells', required=True)
    merge.add_argument('--eco', required=True)
    merge.add_argument('--out', required=True)
    merge.add_argument('--new-cells', action='store_true')
    arguments = parser.parse_args()
    if arguments.command == 'write':
        write_cone(arguments)
    elif arguments.command == 'fit':
        fit_cone(arguments)
    else:
        merge_cone(arguments)


if __name__ == '__main__':
    main()
