"""Flat gate-level netlist reader"""

import re
import sys


class Instance:
    def __init__(self, cell, name, pins, raw, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.raw = raw
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, text, ports, instances):
        self.text = text
        self.ports = ports
        self.instances = instances


class CellLibrary:
    def __init__(self, outputs, buffers, inverters):
        # A plain assign is read as a buffer, and one of a constant as a tie cell
        self.outputs = dict(outputs, assign={'X'}, constant={'X'})
        self.buffers = buffers | {'assign'}
        self.inverters = inverters

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, ())


def blank_comments(text):
    # Keep every offset, so that a damaged copy can be cut from the original text
    def spaces(match):
        return re.sub(r'[^\n]', ' ', match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/', spaces, text, flags=re.S)


def normal_name(token):
    token = token.strip()
    if token.startswith('\\'):
        return token[1:].split()[0]
    return token


def split_statements(text, start, stop):
    # statements, skipping escaped names
    statements = []
    position = start
    begin = start
    while position < stop:
        character = text[position]
        if character == '\\':
            while position < stop and not text[position].isspace():
                position += 1
            continue
        if character == ';':
            statements.append((begin, position))
            begin = position + 1
        position += 1
    return statements


def read_connections(text):
    pins = {}
    raw = {}
    position = 0
    while True:
        dot = text.find('.', position)
        if dot < 0:
            break
        match = re.match(r'\.(\w+)\s*\(', text[dot:])
        if not match:
            position = dot + 1
            continue
        position = dot + match.end()
        depth = 1
        begin = position
        while position < len(text) and depth:
            character = text[position]
            if character == '\\':
                while position < len(text) and not text[position].isspace():
                    position += 1
                continue
            if character == '(':
                depth += 1
            elif character == ')':
                depth -= 1
            position += 1
        expression = text[begin:position - 1].strip()
        pins[match.group(1)] = normal_name(expression) if expression else None
        raw[match.group(1)] = text[begin:position - 1]
    return pins, raw


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit('netlist: cannot read %s: %s' % (path, error))
    clean = blank_comments(text)
    modules = list(re.finditer(r'\bmodule\s+(\w+)', clean))
    if len(modules) != 1:
        sys.exit('netlist: %s holds %d modules, one flat module expected' % (path, len(modules)))
    body_end = clean.find('endmodule', modules[0].end())
    if body_end < 0:
        sys.exit('netlist: %s has no endmodule' % path)

    ports = {}
    instances = []
    statements = split_statements(clean, modules[0].end(), body_end)
    for begin, end in statements[1:]:
        statement = clean[begin:end].strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            declaration = statement.split(None, 1)[1]
            width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration, flags=re.S)
            names = width.group(3) if width else declaration
            for name in names.replace(',', ' ').split():
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports['%s[%d]' % (name, bit)] = head
                else:
                    ports[name] = head
            continue
        if head in ('wire', 'supply0', 'supply1', 'tri'):
            continue
        if head == 'assign':
            match = re.match(r'assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)\s*$', statement)
            if not match:
                sys.exit('netlist: unreadable assign in %s: %s' % (path, statement[:120]))
            source = normal_name(match.group(2))
            cell = 'constant' if re.match(r"\d*'[bhd]", source) else 'assign'
            instances.append(Instance(cell, 'assign %s' % normal_name(match.group(1)),
                                      {'A': source, 'X': normal_name(match.group(1))},
                                      {'A': match.group(2), 'X': match.group(1)}, begin, end + 1))
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            sys.exit('netlist: unreadable statement in %s: %s' % (path, statement[:120]))
        offset = clean.index(statement, begin)
        pins, raw = read_connections(match.group(3))
        instances.append(Instance(match.group(1), normal_name(match.group(2)), pins, raw, offset, end + 1))
    return Netlist(text, ports, instances)


def read_cell_library(path):
    try:
        text = blank_comments(open(path).read())
    except OSError as error:
        sys.exit('netlist: cannot read the cell models %s: %s' % (path, error))
    outputs = {}
    buffers = set()
    inverters = set()
    for match in re.finditer(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, flags=re.S):
        cell, body = match.group(1), match.group(3)
        declared = set()
        for declaration in re.finditer(r'\boutput\s+([^;]*);', body):
            declared.update(name.strip() for name in declaration.group(1).split(','))
        outputs[cell] = declared
        function = re.sub(r'\bspecify\b.*?\bendspecify\b', '', body, flags=re.S)
        primitives = re.findall(r'^\s*(buf|not|and|or|nand|nor|xor|xnor|bufif\d|notif\d|\w+)\s*\(([^;]*)\);',
                                function, flags=re.M)
        if len(primitives) == 1 and len(declared) == 1:
            kind, arguments = primitives[0]
            operands = [operand.strip() for operand in arguments.split(',')]
            if kind in ('buf', 'not') and len(operands) == 2 and re.match(r'[A-Za-z_]', operands[1]):
                (buffers if kind == 'buf' else inverters).add(cell)
    if not outputs:
        sys.exit('netlist: no cell model found in %s' % path)
    return CellLibrary(outputs, buffers, inverters)


def drivers(netlist, library):
    # Map each net to the instance and pin that drive it
    driven = {}
    for instance in netlist.instances:
        for pin, net in instance.pins.items():
            if net and library.is_output(instance.cell, pin):
                driven[net] = (instance, pin)
    return driven


def reconnect(text, instance, pin, expression):
    # Give one pin of an instance another connection, in the original text
    statement = text[instance.start:instance.end]
    pattern = r'\.%s\s*\(%s\)' % (pin, re.escape(instance.raw[pin]))
    changed, count = re.subn(pattern, lambda match: '.%s(%s)' % (pin, expression), statement, count=1)
    if count != 1:
        sys.exit('netlist: pin %s of %s not found' % (pin, instance.name))
    return changed
