#!/usr/bin/env python3
"""Supply wiring check"""

import argparse
import sys
import time
from collections import Counter

SHOWN = 20
SUPPLY_USES = ('POWER', 'GROUND')
STATUSES = ('COVER', 'FIXED', 'ROUTED', 'SHIELD')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
SINGLE_VALUES = ('SOURCE', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'WEIGHT', 'VOLTAGE')
WORDS = ('(', ')', '+', ';', 'NEW', 'MASK', 'DO', 'BY', 'STEP')


class DefError(Exception):
    pass


def section_lines(lines, section, path):
    """Yield the numbered lines of a section up to its END line, without comments."""
    for number, line in lines:
        if line.startswith('END ' + section):
            return
        if '#' in line:
            line = line.split('#', 1)[0]
        yield number, line
    raise DefError('%s ends inside %s' % (path, section))


def integer(token, number, texts):
    try:
        return int(token)
    except ValueError:
        raise DefError('line %d: %r is not an integer in: %s' % (number, token, texts[number].strip()))


def read_net(tokens, numbers, texts):
    """Return the name, USE and special wiring of one SPECIALNETS entry, given its tokens after the dash."""
    shapes = Counter()
    use = None
    status = None
    pending = {'shape': None, 'mask': None}
    wire = None
    index = 1

    def fail(position, why):
        number = numbers[min(position, len(numbers) - 1)]
        token = tokens[position] if position < len(tokens) else 'end of net'
        raise DefError('line %d: %s at %r in: %s' % (number, why, token, texts[number].strip()))

    def take(count=1):
        nonlocal index
        if index + count > len(tokens):
            fail(index, 'net %s ends early' % tokens[0])
        taken = tokens[index:index + count]
        index += count
        return taken if count > 1 else taken[0]

    def point(previous):
        start = index
        values = []
        while index < len(tokens) and tokens[index] != ')':
            values.append(take())
        take()
        if len(values) not in (2, 3):
            fail(start, 'a point has %d values' % len(values))
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == '*':
                if previous is None:
                    fail(start, '* with no previous point')
                coordinates.append(previous[axis])
            else:
                coordinates.append(integer(value, numbers[start], texts))
        extension = integer(values[2], numbers[start], texts) if len(values) == 3 else None
        return coordinates[0], coordinates[1], extension

    def finish():
        nonlocal wire
        if wire is not None and not wire['points']:
            fail(index, 'a wire without points')

        # Keep a lone point without a via as a wire of no length, so that nothing written is lost
        if wire is not None and len(wire['points']) == 1 and not wire['vias']:
            end = wire['points'][0]
            shapes[('wire', status, wire['layer'], wire['width'], wire['shape'], wire['style'], (end, end))] += 1
        wire = None

    # Skip the connections
    while index < len(tokens) and tokens[index] == '(':
        while take() != ')':
            pass

    while index < len(tokens):
        position = index
        token = take()

        if token == '+':
            keyword = take()
            if wire is not None and not wire['points'] and keyword in ('SHAPE', 'STYLE'):
                wire[keyword.lower()] = take()
                continue
            finish()
            if keyword in STATUSES:
                status = keyword if keyword != 'SHIELD' else 'SHIELD ' + take()
                pending = {'shape': None, 'mask': None}
                if index < len(tokens) and tokens[index] != '+':
                    layer, width = take(2)
                    wire = {'layer': layer, 'width': integer(width, numbers[index - 1], texts), 'shape': None,
                            'style': None, 'points': [], 'vias': 0, 'mask': None}
            elif keyword in ('SHAPE', 'MASK'):
                pending[keyword.lower()] = take()
                if status is None or tokens[index:index + 1] != ['+'] or index + 1 >= len(tokens) \
                        or tokens[index + 1] not in ('SHAPE', 'MASK', 'RECT', 'POLYGON', 'VIA'):
                    fail(position, '+ %s not followed by a RECT, POLYGON or VIA' % keyword)
            elif keyword in ('RECT', 'POLYGON'):
                if status is None:
                    fail(position, 'a %s before any routing status' % keyword)
                layer = take()
                if tokens[index:index + 2] == ['+', 'MASK']:
                    take()
                    pending['mask'] = take()
                corners = []
                while index < len(tokens) and tokens[index] == '(':
                    take()
                    corners.append(point(corners[-1] if corners else None))
                if keyword == 'RECT':
                    if len(corners) != 2:
                        fail(position, 'a RECT with %d corners' % len(corners))
                    (x1, y1, _), (x2, y2, _) = corners
                    corners = [(min(x1, x2), min(y1, y2), None), (max(x1, x2), max(y1, y2), None)]
                elif len(corners) < 3:
                    fail(position, 'a POLYGON with %d corners' % len(corners))
                shapes[(keyword.lower(), status, layer, pending['shape'], pending['mask'], tuple(corners))] += 1
            elif keyword == 'VIA':
                if status is None:
                    fail(position, 'a VIA before any routing status')
                name = take()
                if tokens[index:index + 2] == ['+', 'MASK']:
                    take()
                    pending['mask'] = take()
                orient = take() if index < len(tokens) and tokens[index] in ORIENTS else None
                places = []
                while index < len(tokens) and tokens[index] == '(':
                    take()
                    places.append(point(places[-1] if places else None))
                if not places:
                    fail(position, 'a VIA without a point')
                for place in places:
                    shapes[('via', status, None, None, pending['shape'], None, name, orient, place[:2],
                            pending['mask'], None)] += 1
            elif keyword == 'USE':
                use = take()
            elif keyword in SINGLE_VALUES:
                take()
            elif keyword == 'FIXEDBUMP':
                pass
            elif keyword == 'PROPERTY':
                while index < len(tokens) and tokens[index] != '+':
                    take()
            else:
                fail(position, 'unknown keyword')

        elif token == 'NEW':
            if status is None:
                fail(position, 'NEW before any routing status')
            finish()
            layer, width = take(2)
            wire = {'layer': layer, 'width': integer(width, numbers[index - 1], texts), 'shape': None,
                    'style': None, 'points': [], 'vias': 0, 'mask': None}

        elif wire is None:
            fail(position, 'outside any wire')

        elif token == 'MASK':
            wire['mask'] = take()

        elif token == '(':
            previous = wire['points'][-1] if wire['points'] else None
            here = point(previous[:2] if previous else None) + (wire['mask'],)
            wire['mask'] = None
            if previous is not None:
                ends = tuple(sorted((previous, here), key=lambda end: (end[0], end[1], str(end[2:]))))
                shapes[('wire', status, wire['layer'], wire['width'], wire['shape'], wire['style'], ends)] += 1
            wire['points'].append(here)

        elif token not in WORDS:
            if not wire['points']:
                fail(position, 'a via with no point to stand on')
            orient = take() if index < len(tokens) and tokens[index] in ORIENTS else None
            array = None
            if index < len(tokens) and tokens[index] == 'DO':
                words = take(7)
                if words[0] != 'DO' or words[2] != 'BY' or words[4] != 'STEP':
                    fail(position, 'a via array not written DO n BY n STEP x y')
                array = tuple(integer(words[place], numbers[index - 1], texts) for place in (1, 3, 5, 6))
            x, y = wire['points'][-1][:2]
            shapes[('via', status, wire['layer'], wire['width'], wire['shape'], wire['style'], token, orient,
                    (x, y), wire['mask'], array)] += 1
            wire['mask'] = None
            wire['vias'] += 1

        else:
            fail(position, 'unexpected word')

    finish()
    return tokens[0], use, shapes


def read_def(path):
    print('supply wiring: reading %s' % path, flush=True)
    started = time.time()
    found = {'units': None, 'die area': None, 'special nets': None, 'nets': False, 'end': False, 'in nets': []}
    vias = {}
    nets = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            # Skip the large sections by their END lines
            if keyword == 'COMPONENTS':
                for number, line in lines:
                    if line.startswith('END COMPONENTS'):
                        break
                else:
                    raise DefError('%s ends inside COMPONENTS' % path)

            # Skip the signal nets, but note any supply net written among them
            elif keyword == 'NETS':
                found['nets'] = True
                entries = tuple('- %s%s' % (name, end) for name, (use, shapes) in nets.items()
                                if use in SUPPLY_USES for end in (' ', '\n'))
                for number, line in lines:
                    if line.startswith('END NETS'):
                        break
                    if entries and line.lstrip().startswith(entries):
                        found['in nets'].append('%s at line %d' % (line.split()[1], number))
                else:
                    raise DefError('%s ends inside NETS' % path)

            elif keyword in ('UNITS', 'DIEAREA'):
                if words[-1] != ';':
                    raise DefError('line %d: %s not on one line in %s' % (number, keyword, path))
                found['units' if keyword == 'UNITS' else 'die area'] = ' '.join(words[1:-1])

            elif keyword == 'VIAS':
                definition = []
                for number, line in section_lines(lines, 'VIAS', path):
                    for word in line.split():
                        if word == ';':
                            vias[definition[1]] = definition[2:]
                            definition = []
                        else:
                            definition.append(word)
                if definition:
                    raise DefError('%s: via definition %s not ended by ;' % (path, ' '.join(definition[:3])))

            elif keyword == 'SPECIALNETS':
                if found['special nets'] is not None:
                    raise DefError('line %d: a second SPECIALNETS section in %s' % (number, path))
                if found['nets']:
                    raise DefError('line %d: SPECIALNETS after NETS in %s' % (number, path))
                declared = integer(words[1], number, {number: line}) if len(words) == 3 else None
                found['special nets'] = 0
                tokens, numbers, texts = [], [], {}
                for number, line in section_lines(lines, 'SPECIALNETS', path):
                    words = line.replace('(', ' ( ').replace(')', ' ) ').replace(';', ' ; ').split()
                    if not words:
                        continue
                    texts[number] = line
                    for word in words:
                        if word == ';':
                            if not tokens or tokens[0] != '-' or len(tokens) < 2:
                                raise DefError('line %d: a net entry not started by "- name" in: %s'
                                               % (number, line.strip()))
                            name, use, shapes = read_net(tokens[1:], numbers[1:], texts)
                            if name in nets:
                                raise DefError('line %d: net %s written twice in SPECIALNETS' % (number, name))
                            nets[name] = (use, shapes)
                            found['special nets'] += 1
                            tokens, numbers, texts = [], [], {number: line}
                        else:
                            tokens.append(word)
                            numbers.append(number)
                if tokens:
                    raise DefError('line %d: net entry not ended by ; before END SPECIALNETS in: %s'
                                   % (numbers[0], texts[numbers[0]].strip()))
                if declared is not None and declared != found['special nets']:
                    raise DefError('%s declares %d special nets and writes %d'
                                   % (path, declared, found['special nets']))

            elif keyword == 'END' and words[1:2] == ['DESIGN']:
                found['end'] = True
                break

    # Refuse a DEF that lacks what the comparison needs
    if found['special nets'] is None:
        raise DefError('%s has no SPECIALNETS section' % path)
    if not found['end']:
        raise DefError('%s ends before END DESIGN' % path)
    for key in ('units', 'die area'):
        if found[key] is None:
            raise DefError('%s has no %s' % (path, key.upper().replace(' ', '')))
    supplies = {name: shapes for name, (use, shapes) in nets.items() if use in SUPPLY_USES}
    if not supplies:
        raise DefError('%s has no special net with USE POWER or GROUND' % path)
    uses = {name: use for name, (use, shapes) in nets.items()}
    print('supply wiring: %s: %d special nets, supply nets %s, %d shapes in %.1f s'
          % (path, len(nets), ' '.join('%s (%s)' % (name, uses[name]) for name in sorted(supplies)),
             sum(sum(shapes.values()) for shapes in supplies.values()), time.time() - started), flush=True)
    return found, vias, uses, supplies


def describe(net, shape):
    kind, status = shape[0], shape[1]

    def at(point):
        return '( %d %d%s )' % (point[0], point[1], '' if len(point) < 3 or point[2] is None else ' %d' % point[2])

    if kind == 'wire':
        _, _, layer, width, form, style, ends = shape
        text = '%s %s' % (layer, width)
        text += ' + SHAPE %s' % form if form else ''
        text += ' + STYLE %s' % style if style else ''
        for end in ends:
            text += ' MASK %s' % end[3] if end[3] else ''
            text += ' ' + at(end)
    elif kind == 'via':
        _, _, layer, width, form, style, name, orient, place, mask, array = shape
        if layer is None:
            text = '%s+ VIA %s%s %s' % ('+ SHAPE %s ' % form if form else '', name, ' ' + orient if orient else '',
                                       at(place))
        else:
            text = '%s %s%s %s %s%s' % (layer, width, ' + SHAPE %s' % form if form else '', at(place),
                                      'MASK %s ' % mask if mask else '', name)
            text += ' ' + orient if orient else ''
            text += ' DO %d BY %d STEP %d %d' % array if array else ''
    else:
        _, _, layer, form, mask, corners = shape
        text = '%s+ %s %s %s' % ('+ SHAPE %s ' % form if form else '', kind.upper(), layer,
                                 ' '.join(at(corner) for corner in corners))
    return '%s + %s %s' % (net, status, text)


def main():
    parser = argparse.ArgumentParser(description='Compare the special wiring of the supply nets of two DEFs')
    parser.add_argument('base', help='DEF of the routed base')
    parser.add_argument('revision', help='DEF of the revision')
    arguments = parser.parse_args()

    started = time.time()
    designs = []
    for path in (arguments.base, arguments.revision):
        try:
            designs.append(read_def(path))
        except (OSError, UnicodeDecodeError, DefError) as error:
            print('supply wiring: FAIL cannot read %s: %s' % (path, error))
            return 1
    base_found, base_vias, base_uses, base_nets = designs[0]
    revision_found, revision_vias, revision_uses, revision_nets = designs[1]

    failures = []

    # Compare units, die area and the set of supply nets
    for key in ('units', 'die area'):
        if base_found[key] != revision_found[key]:
            failures.append('%s %s: base %s, revision %s' % (key, 'differ' if key == 'units' else 'differs',
                                                             base_found[key], revision_found[key]))
    for name in sorted(set(base_nets) | set(revision_nets)):
        if name not in revision_nets:
            failures.append('supply net %s of the base is %s in the revision'
                            % (name, 'USE %s' % revision_uses[name] if name in revision_uses else 'missing'))
        elif name not in base_nets:
            failures.append('supply net %s of the revision is %s in the base'
                            % (name, 'USE %s' % base_uses[name] if name in base_uses else 'missing'))
        elif base_uses[name] != revision_uses[name]:
            failures.append('supply net %s is USE %s in the base and USE %s in the revision'
                            % (name, base_uses[name], revision_uses[name]))

    # Refuse supply nets with regular wiring, which this check does not read
    for side, found in (('base', base_found), ('revision', revision_found)):
        for entry in found['in nets']:
            failures.append('supply net %s written in NETS of the %s; only SPECIALNETS is compared' % (entry, side))

    # Compare the definitions of the vias the supply wiring names
    used = {shape[6] for nets in (base_nets, revision_nets) for shapes in nets.values() for shape in shapes
            if shape[0] == 'via'}
    for name in sorted(used):
        if base_vias.get(name) != revision_vias.get(name):
            failures.append('via %s is defined differently: base %s, revision %s'
                            % (name, ' '.join(base_vias.get(name, ['(not in VIAS)'])),
                               ' '.join(revision_vias.get(name, ['(not in VIAS)']))))

    # Order the layers bottom to top from the via definitions
    heights = {}
    stacks = [words[words.index('LAYERS') + 1:words.index('LAYERS') + 4]
              for words in list(base_vias.values()) + list(revision_vias.values()) if 'LAYERS' in words]
    for _ in stacks:
        for bottom, cut, top in stacks:
            heights[cut] = max(heights.get(cut, 0), heights.setdefault(bottom, 0) + 1)
            heights[top] = max(heights.get(top, 0), heights[cut] + 1)

    def row(shape, vias):
        if shape[0] == 'via':
            words = vias.get(shape[6], [])
            layer = words[words.index('LAYERS') + 2] if 'LAYERS' in words else shape[6]
            return layer, 'vias'
        if shape[0] == 'wire':
            return shape[2], shape[4] or 'no SHAPE'
        return shape[2], '%s %s' % (shape[0], shape[3] or 'no SHAPE')

    # Count shapes by layer
    print('supply wiring: %-6s %-10s %-15s %8s %9s' % ('net', 'layer', 'shapes', 'base', 'revision'))
    counts = {}
    for side, nets, vias in (('base', base_nets, base_vias), ('revision', revision_nets, revision_vias)):
        for name, shapes in nets.items():
            for shape, count in shapes.items():
                key = (name,) + row(shape, vias)
                counts.setdefault(key, {'base': 0, 'revision': 0})[side] += count
    for key in sorted(counts, key=lambda key: (key[0], heights.get(key[1], len(heights) + 1), key[1], key[2])):
        base_count, revision_count = counts[key]['base'], counts[key]['revision']
        print('supply wiring: %-6s %-10s %-15s %8d %9d%s' % (key + (base_count, revision_count,
                                                              '' if base_count == revision_count else '  differs')))

    # Compare each net's wiring as a multiset
    missing = []
    added = []
    for name in sorted(set(base_nets) & set(revision_nets)):
        base_shapes, revision_shapes = base_nets[name], revision_nets[name]
        for shape, count in (base_shapes - revision_shapes).items():
            missing.append(describe(name, shape) + (' (x%d)' % count if count > 1 else ''))
        for shape, count in (revision_shapes - base_shapes).items():
            added.append(describe(name, shape) + (' (x%d)' % count if count > 1 else ''))
    for title, lines in (('missing from the revision', missing), ('added in the revision', added)):
        if lines:
            failures.append('%s: %d distinct shape%s' % (title, len(lines), 's' if len(lines) > 1 else ''))
            shown = ', first %d of %d' % (SHOWN, len(lines)) if len(lines) > SHOWN else ''
            print('supply wiring: %s%s:' % (title, shown))
            for line in sorted(lines)[:SHOWN]:
                print('supply wiring:   %s' % line)

    base_total = sum(sum(shapes.values()) for shapes in base_nets.values())
    revision_total = sum(sum(shapes.values()) for shapes in revision_nets.values())
    if failures:
        for failure in failures:
            print('supply wiring: %s' % failure)
        print('supply wiring: FAIL, %d finding%s; base %d shapes, revision %d shapes, in %.1f s'
              % (len(failures), 's' if len(failures) > 1 else '', base_total, revision_total, time.time() - started))
        return 1
    print('supply wiring: PASS, %d supply nets (%s) and %d shapes equal in base and revision, in %.1f s'
          % (len(base_nets), ' '.join(sorted(base_nets)), base_total, time.time() - started))
    return 0


if __name__ == '__main__':
    sys.exit(main())
