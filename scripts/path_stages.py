#!/usr/bin/env python3
"""Setup paths of two layouts compared stage by stage"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(\S+)\s+(\S+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
EDGE = re.compile(r'^\s*(\S+)\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)')
ADJUST = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time|clock source latency)')
PORT = re.compile(r'^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([\^v])\s+(\S+)\s+\(in\)\s*$')
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)')
KNOWN = re.compile(r'^\s*(\(.*\)|Path Group: .*|Path Type: max|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|-+|'
                   r'-?\d+\.\d+\s+data (required|arrival) time|)\s*$')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


class ReportError(Exception):
    pass


def parse_reports(path):
    """Every path in a report_checks file, keyed by endpoint instance"""
    paths = {}
    current = None
    side = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('Startpoint:'):
                current = {'start': line.split()[1], 'launch': [], 'data': [], 'capture': [], 'adjust': {},
                           'line': number}
                side = 'launch'
                continue
            if current is None:
                if line.strip() and not line.startswith(('[INFO', '[WARNING', 'time-endpoints:')):
                    raise ReportError(f'{path}:{number}: line outside a path not read: {line.strip()}')
                continue
            if line.startswith('Endpoint:'):
                current['end'] = line.split()[1]
                continue
            edge = EDGE.match(line)
            if edge:
                side = 'launch' if side == 'launch' else 'capture'
                current[side + ' edge'] = float(edge.group(2))
                continue
            if 'data arrival time' in line and side == 'data':
                current['arrival'] = float(line.split()[0])
                side = 'done'
                continue
            adjust = ADJUST.match(line)
            if adjust:
                current['adjust'][adjust.group(3)] = float(adjust.group(1))
                continue
            port = PORT.match(line)
            if port:
                current[side].append({'pin': port.group(7), 'cell': 'port', 'slew': float(port.group(3)),
                                      'delay': float(port.group(4)), 'time': float(port.group(5)), 'output': True,
                                      'cap': float(port.group(2))})
                continue
            pin = PIN.match(line)
            if pin and side in ('launch', 'data', 'capture'):
                stage = {'pin': pin.group(7), 'cell': pin.group(8), 'slew': float(pin.group(3)),
                         'delay': float(pin.group(4)), 'time': float(pin.group(5)), 'output': pin.group(1) is not None,
                         'cap': float(pin.group(2)) if pin.group(2) else None}
                current[side].append(stage)
                if side == 'launch' and stage['pin'] == current['start'] + '/CLK':
                    side = 'data'
                continue
            slack = SLACK.match(line)
            if slack:
                current['slack'] = float(slack.group(1))
                for key in ('end', 'arrival', 'slack', 'launch edge', 'capture edge'):
                    if key not in current:
                        raise ReportError(f'{path}:{current["line"]}: path without {key}')
                if not current['data'] or not current['capture']:
                    raise ReportError(f'{path}:{current["line"]}: path without data or capture stages')
                if 'library setup time' not in current['adjust']:
                    raise ReportError(f'{path}:{current["line"]}: setup path without a library setup time')
                paths[current['end']] = current
                current = None
                continue
            if not KNOWN.match(line):
                raise ReportError(f'{path}:{number}: line not read: {line.strip()}')
    if current is not None:
        raise ReportError(f'{path}: last path has no slack line')
    if not paths:
        raise ReportError(f'{path}: no setup path found')
    return paths


def read_places(def_path, names):
    """Lower left corner in um of each named instance"""
    wanted = {name.replace('[', '\\[').replace(']', '\\]'): name for name in names}
    places = {}
    scale = None
    with open(def_path) as handle:
        for line in handle:
            if scale is None and line.startswith('UNITS DISTANCE MICRONS'):
                scale = float(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(1) in wanted:
                places[wanted[match.group(1)]] = (int(match.group(3)), int(match.group(4)), match.group(2))
    if scale is None:
        raise ReportError(f'{def_path}: no UNITS DISTANCE line')
    return {name: (x / scale, y / scale, master) for name, (x, y, master) in places.items()}


def resolve(paths, end, report):
    """The endpoint of a report that a register name gives, in full or as in the RTL"""
    found = [key for key in paths if key == end or key.startswith(end + '$')]
    if len(found) != 1:
        raise ReportError(f'{report}: {len(found)} paths end at {end}')
    return found[0]


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def summary(path):
    data = path['data']
    cell = sum(stage['delay'] for stage in data if stage['output'])
    wire = sum(stage['delay'] for stage in data[1:] if not stage['output'])
    return {
        'launch clock': path['launch'][-1]['time'] - path['launch edge'],
        'capture clock': path['capture'][-1]['time'] - path['capture edge'],
        'data, cells': cell,
        'data, wires': wire,
        'data arrival': path['arrival'],
        'crpr': path['adjust'].get('clock reconvergence pessimism', 0.0),
        'setup': -path['adjust']['library setup time'],
        'slack': path['slack'],
        'stages': sum(1 for stage in data if stage['output']) - 1,
    }


def data_stages(path, places):
    rows = []
    previous = None
    for stage in path['data']:
        if not stage['output']:
            continue
        name = instance(stage['pin'])
        place = places.get(name)
        step = None
        if place and previous:
            step = abs(place[0] - previous[0]) + abs(place[1] - previous[1])
        rows.append((name, stage['cell'], stage['delay'], stage['cap'], place, step))
        previous = place or previous
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', nargs=3, action='append', required=True, metavar=('LABEL', 'REPORT', 'DEF'),
                        help='a label, a report_checks file with -fields {slew cap fanout input_pin}, the DEF')
    parser.add_argument('--end', action='append', required=True, help='endpoint instance, in both reports')
    arguments = parser.parse_args()
    if len(arguments.layout) != 2:
        parser.error('give exactly two layouts')

    layouts = []
    for label, report, def_path in arguments.layout:
        print(f'path-stages: reading {report}', file=sys.stderr)
        paths = parse_reports(report)
        paths = {end: paths[resolve(paths, end, report)] for end in arguments.end}
        names = set()
        for end in arguments.end:
            for stage in paths[end]['launch'] + paths[end]['data'] + paths[end]['capture']:
                names.add(instance(stage['pin']))
        print(f'path-stages: reading {def_path}', file=sys.stderr)
        places = read_places(def_path, names)
        missing = sorted(name for name in names if name not in places and '/' not in name and name in
                         {instance(stage['pin']) for end in arguments.end for stage in paths[end]['data']})
        if missing:
            raise ReportError(f'{def_path}: data path instances not placed: {" ".join(missing[:5])}')
        layouts.append((label, paths, places))

    for end in arguments.end:
        print(f'\nEndpoint {end}\n')
        figures = [summary(paths[end]) for _, paths, _ in layouts]
        print(f'{"figure, ns":22s}' + ''.join(f'{label:>12s}' for label, _, _ in layouts) + f'{"change":>12s}')
        for key in figures[0]:
            values = [figure[key] for figure in figures]
            if isinstance(values[0], int):
                print(f'{key:22s}' + ''.join(f'{value:12d}' for value in values) + f'{values[1] - values[0]:+12d}')
            else:
                print(f'{key:22s}' + ''.join(f'{value:12.4f}' for value in values) + f'{values[1] - values[0]:+12.4f}')
        for label, paths, places in layouts:
            print(f'\n{label}: data path, launch from {paths[end]["start"]}')
            print(f'{"instance":44s}{"cell":>20s}{"delay":>9s}{"cap pF":>9s}{"x um":>10s}{"y um":>10s}{"step um":>10s}')
            for name, cell, delay, cap, place, step in data_stages(paths[end], places):
                where = f'{place[0]:10.1f}{place[1]:10.1f}' if place else f'{"":10s}{"":10s}'
                print(f'{name[:44]:44s}{cell:>20s}{delay:9.4f}{(cap or 0):9.4f}{where}'
                      + (f'{step:10.1f}' if step is not None else ''))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (ReportError, OSError) as error:
        print(f'path-stages: error: {error}', file=sys.stderr)
        sys.exit(1)
