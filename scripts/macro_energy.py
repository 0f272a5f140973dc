#!/usr/bin/env python3
"""Memory clock energy of power check runs, as the power check takes it and by access"""

import argparse
import json
import os
import re
import sys

CLOCK_PIN = 'A_CLK'
STROBES = ('A_MEN', 'A_WEN', 'A_REN')
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
PROBE = re.compile(r'^activity: (u_\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$')


class InputError(Exception):
    pass


def clock_energies(lib_path):
    """The clock pin's energy per rising edge in pJ for each strobe state, by cell"""
    with open(lib_path) as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)
    if not cell:
        raise InputError(f'{lib_path}: no cell group')
    pin = re.search(r'\bpin\s*\(\s*' + CLOCK_PIN + r'\s*\)\s*\{', text)
    if not pin:
        raise InputError(f'{lib_path}: no pin {CLOCK_PIN}')
    depth = 0
    for end in range(pin.end() - 1, len(text)):
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[pin.end():end]
    states = {}
    for group in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;(.*?)\n\t\}', body, re.S):
        rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)', group.group(2))
        fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-\d.eE]+)\s*\)', group.group(2))
        if not rise or not fall:
            raise InputError(f'{lib_path}: {CLOCK_PIN} power under "{group.group(1)}" is not a scalar rise and fall')
        literals = {}
        for term in group.group(1).split('&'):
            term = term.strip()
            name = term.lstrip('!').strip()
            if name not in STROBES:
                raise InputError(f'{lib_path}: unexpected term "{term}" in {CLOCK_PIN} power condition')
            literals[name] = not term.startswith('!')
        if set(literals) != set(STROBES):
            raise InputError(f'{lib_path}: condition "{group.group(1)}" does not name all of {", ".join(STROBES)}')
        state = tuple(literals[name] for name in STROBES)
        states[state] = float(rise.group(1)) + float(fall.group(1))
    if len(states) != 2 ** len(STROBES):
        raise InputError(f'{lib_path}: {CLOCK_PIN} has {len(states)} strobe states with power, not {2 ** len(STROBES)}')
    return cell.group(1), states


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.rstrip('\n'))
            if match:
                name = match.group(1).replace('\\', '')
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f'{path}: no activity lines')
    return activity


def read_run(folder, cells):
    with open(os.path.join(folder, 'report.json')) as handle:
        figures = json.load(handle)['figures']
    for key in ('macro_power_mw', 'workload_ns'):
        if key not in figures:
            raise InputError(f'{folder}/report.json: no figure {key}')
    activity = read_activity(os.path.join(folder, 'activity', 'activity.tcl'))
    macros = {}
    with open(os.path.join(folder, 'power', 'instances.tsv')) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['instance', 'cell', 'internal_w'] or 'total_w' not in header:
            raise InputError(f'{folder}/power/instances.tsv: unexpected header {header}')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[1] in cells:
                macros[fields[0]] = (fields[1], float(fields[header.index('internal_w')]),
                                     float(fields[header.index('total_w')]))
    if not macros:
        raise InputError(f'{folder}/power/instances.tsv: no instance of {", ".join(sorted(cells))}')
    return figures, activity, macros


def read_probe(path):
    """Reads and writes of each memory in the activity probe's load, frames and idle phases"""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = PROBE.match(line)
            if match:
                numbers = [int(value) for value in match.groups()[1:]]
                counts[match.group(1)] = {'load': numbers[0:2], 'frames': numbers[2:4], 'idle': numbers[4:6]}
    if not counts:
        raise InputError(f'{path}: no memory lines of the activity probe')
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', action='append', required=True, help='a memory Liberty file, as the power check read it')
    parser.add_argument('--run', action='append', required=True, metavar='LABEL=FOLDER',
                        help='a power check output folder (report.json, power/, activity/)')
    parser.add_argument('--probe', help='the activity probe log, for reads and writes by phase')
    parser.add_argument('--phase', action='append', default=[], metavar='LABEL=PHASE,...',
                        help='probe phases that a run covers, such as "frames=frames"')
    arguments = parser.parse_args()

    cells = dict(clock_energies(path) for path in arguments.lib)
    probe = read_probe(arguments.probe) if arguments.probe else None
    phases = {}
    for item in arguments.phase:
        label, _, names = item.partition('=')
        phases[label] = [name for name in names.split(',') if name]
        for name in phases[label]:
            if name not in ('load', 'frames', 'idle'):
                raise InputError(f'--phase {item}: no probe phase {name}')

    print(f'{"run":12s}{"window ns":>12s}{"macro mW":>10s}{"macro nJ":>10s}{"clock pin nJ":>14s}'
          f'{"as strobes":>12s}{"by probe":>10s}')
    print(f'{"":12s}{"":>12s}{"(check)":>10s}{"(check)":>10s}{"(independent)":>14s}'
          f'{"together":>12s}{"counts":>10s}')
    for item in arguments.run:
        label, _, folder = item.partition('=')
        if not folder:
            raise InputError(f'--run {item}: give LABEL=FOLDER')
        print(f'macro-energy: reading {folder}', file=sys.stderr)
        figures, activity, macros = read_run(folder, cells)
        window = figures['workload_ns']
        independent = together = counted = 0.0
        for name, (cell, internal, total) in sorted(macros.items()):
            pins = {}
            for pin in (CLOCK_PIN,) + STROBES:
                key = f'{name}.{pin}'
                if key not in activity:
                    raise InputError(f'{folder}/activity/activity.tcl: no activity of {key}')
                pins[pin] = activity[key]
            edges = pins[CLOCK_PIN][0] / 2 * window * 1e-9
            states = cells[cell]

            # Weigh each state by the strobes' duty cycles taken one by one, as the power check does
            for state, energy in states.items():
                weight = 1.0
                for strobe, level in zip(STROBES, state):
                    duty = pins[strobe][1]
                    weight *= duty if level else 1.0 - duty
                independent += edges * weight * energy * 1e-3

            # Take the enable as high whenever a strobe is, which is how the banks drive it
            men, wen, ren = (pins[strobe][1] for strobe in STROBES)
            both = max(0.0, wen + ren - men)
            together += edges * 1e-3 * (
                (ren - both) * states[(True, False, True)] + (wen - both) * states[(True, True, False)]
                + both * states[(True, True, True)])

            if probe is not None and label in phases:
                short = name.rsplit('.u_mem', 1)[0]
                if short not in probe:
                    raise InputError(f'{arguments.probe}: no counts for {short}')
                reads = sum(probe[short][phase][0] for phase in phases[label])
                writes = sum(probe[short][phase][1] for phase in phases[label])
                counted += (reads * states[(True, False, True)] + writes * states[(True, True, False)]) * 1e-3

        macro_nj = figures['macro_power_mw'] * window * 1e-3
        probe_text = f'{counted:10.1f}' if probe is not None and label in phases else f'{"":>10s}'
        print(f'{label:12s}{window:12.1f}{figures["macro_power_mw"]:10.3f}{macro_nj:10.1f}{independent:14.1f}'
              f'{together:12.1f}' + probe_text)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f'macro-energy: error: {error}', file=sys.stderr)
        sys.exit(1)
