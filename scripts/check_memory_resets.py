#!/usr/bin/env python3
"""Memory reset check"""

import argparse
import re
import sys
from collections import deque


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                if text[position] == '{':
                    depth += 1
                elif text[position] == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                tail = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail)
                pins[pin.group(1)] = direction.group(1) if direction else 'internal'
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                tail = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail)
                pins[bus.group(1)] = direction.group(1) if direction else 'internal'
            sequential = re.search(r'\b(ff|latch)\s*\(', body) is not None
            asynchronous = set()
            for key in ('clear', 'preset'):
                for control in re.finditer(key + r'\s*:\s*"([^"]+)"', body):
                    asynchronous.update(re.findall(r'[A-Za-z_]\w*', control.group(1)))
            clocks = set()
            for clock in re.finditer(r'(clocked_on|enable)\s*:\s*"([^"]+)"', body):
                clocks.update(re.findall(r'[A-Za-z_]\w*', clock.group(2)))
            for pin, _ in pins.items():
                if re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*clock\s*:\s*true' % re.escape(pin), body):
                    clocks.add(pin)
            cells[name] = {'pins': pins, 'sequential': sequential,
                           'asynchronous': asynchronous, 'clocks': clocks}
    return cells


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    modules = list(re.finditer(r'\bmodule\s+(\\\S+|\w+)', text))
    body = None
    for index, match in enumerate(modules):
        if match.group(1) == top:
            end = text.find('endmodule', match.end())
            body = text[match.end():end]
    if body is None:
        sys.exit('FAIL: top module %s not found in %s' % (top, path))
    statements = [s.strip() for s in body.split(';')]
    instances = {}
    assigns = []
    ports = {}
    for statement in statements:
        if not statement:
            continue
        if statement.startswith('('):
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            names = re.sub(r'\[[^\]]*\]', ' ', statement.split(None, 1)[1]).replace('wire', ' ')
            for name in names.replace(',', ' ').split():
                ports[name] = head
            continue
        if head in ('wire', 'reg', 'supply0', 'supply1', '(*'):
            continue
        if head == 'assign':
            left, right = statement[len('assign'):].split('=', 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r'(\\\S+|[\w$]+)\s+(?:#\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            sys.exit('FAIL: unparsed netlist statement: %s' % statement[:120])
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)', connections):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name] = (cell, pins)
    return ports, instances, assigns


def split_bits(net):
    """Return the bit nets of a connection, most significant first."""
    net = net.strip()
    if net.startswith('{'):
        bits = []
        for part in split_top_commas(net[1:-1]):
            bits.extend(split_bits(part))
        return bits
    return [net]


def split_top_commas(text):
    parts = []
    depth = 0
    current = ''
    for character in text:
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def is_constant(net):
    return re.match(r"^\d*'[bh][01xz]+$", net) is not None or net in ('1\'b1', '1\'b0')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', default='udc_remap')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--macro', default='RM_IHPSG13_1P_')
    parser.add_argument('--clock', default='clk_pix')
    parser.add_argument('--stop', default=r'u_sync|u_rst_')
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    ports, instances, assigns = read_netlist(options.netlist, options.top)
    print('check_memory_resets: %d instances, %d library cells' % (len(instances), len(cells)))

    # map every net to its driver
    drivers = {}
    alias = {}
    for left, right in assigns:
        left_bits = split_bits(left)
        right_bits = split_bits(right)
        if len(left_bits) == len(right_bits):
            for a, b in zip(left_bits, right_bits):
                alias[a] = b
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        for pin, net in pins.items():
            direction = None
            if library:
                direction = library['pins'].get(pin)
            elif cell.startswith(options.macro):
                direction = 'output' if pin.startswith('A_DOUT') else 'input'
            if direction == 'output':
                for bit in split_bits(net):
                    drivers[bit] = (name, pin)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    def clock_source(net, depth=0):
        net = resolve(net)
        if net in ports or depth > 64:
            return net
        driver = drivers.get(net)
        if driver is None:
            return net
        cell, pins = instances[driver[0]]
        for pin in ('CLK', 'A'):
            if pin in pins:
                return clock_source(pins[pin], depth + 1)
        return net

    macros = [name for name, (cell, _) in instances.items() if cell.startswith(options.macro)]
    if not macros:
        sys.exit('FAIL: no memory macro found in the netlist')
    print('check_memory_resets: %d memory macros' % len(macros))

    failures = []
    visited_registers = 0
    for macro in sorted(macros):
        cell, pins = instances[macro]
        queue = deque()
        for pin, net in pins.items():
            if pin.startswith('A_DOUT') or pin in ('A_CLK', 'A_BIST_CLK'):
                continue
            for bit in split_bits(net):
                queue.append(bit)
        seen = set()
        while queue:
            net = resolve(queue.popleft())
            if net in seen or is_constant(net):
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                continue
            name, _ = driver
            driver_cell, driver_pins = instances[name]
            if driver_cell.startswith(options.macro):
                continue
            library = cells.get(driver_cell)
            if library is None:
                failures.append('%s: unknown cell %s (%s)' % (macro, driver_cell, name))
                continue
            if library['sequential']:
                visited_registers += 1
                source = clock_source(driver_pins.get('CLK', ''))
                if source != options.clock:
                    continue
                for pin in library['asynchronous']:
                    control = resolve(driver_pins.get(pin, ''))
                    tied = is_constant(control)
                    if not tied and control in drivers:
                        tie_cell = instances[drivers[control][0]][0]
                        tied = tie_cell.startswith('sg13g2_tie')
                    if not tied:
                        failures.append('%s: register %s has an asynchronous %s on net %s'
                                        % (macro, name, pin, control))
                if re.search(options.stop, name):
                    continue
                for pin, pin_net in driver_pins.items():
                    if library['pins'].get(pin) == 'input' and pin not in library['clocks'] \
                            and pin not in library['asynchronous']:
                        queue.extend(split_bits(pin_net))
            else:
                for pin, pin_net in driver_pins.items():
                    if library['pins'].get(pin) == 'input':
                        queue.extend(split_bits(pin_net))
        print('check_memory_resets: %s cone checked' % macro)

    print('check_memory_resets: %d register visits' % visited_registers)
    if visited_registers == 0:
        sys.exit('FAIL: no register found in any memory input cone')
    for failure in sorted(set(failures)):
        print('FAIL: ' + failure)
    if failures:
        print('check_memory_resets: FAIL (%d registers)' % len(set(failures)))
        return 1
    print('check_memory_resets: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
