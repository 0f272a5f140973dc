#!/usr/bin/env python3
"""Scan shift verdict"""

import argparse
import json
import re
import sys

LEAST_COMPARED = 32


def read_log(path, chains):
    streams = {}
    done = False
    unparsed = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            if not line.startswith('shift'):
                continue
            match = re.fullmatch(r'shift (\w+) (\d+) in ([01xz]{%d}) out ([01xz]{%d})' % (chains, chains), line)
            if match:
                clock, cycle = match.group(1), int(match.group(2))
                stream = streams.setdefault(clock, {'in': [], 'out': []})
                if cycle != len(stream['in']):
                    unparsed.append(line)
                    continue
                stream['in'].append(match.group(3))
                stream['out'].append(match.group(4))
            elif line == 'shift: done':
                done = True
            elif not line.startswith('shift: '):
                unparsed.append(line)
    return streams, done, unparsed


def column(rows, chain):
    return ''.join(row[chain] for row in rows)


def invert(bits):
    return bits.translate(str.maketrans('01', '10'))


def observed(out_bits, inputs):
    # input and delay the output follows
    for delay in range(len(out_bits) - LEAST_COMPARED + 1):
        tail = out_bits[delay:]
        for source, in_bits in enumerate(inputs):
            head = in_bits[:len(tail)]
            if tail == head:
                return 'scan_in[%d] after %d cycles' % (source, delay)
            if tail == invert(head):
                return 'scan_in[%d] inverted after %d cycles' % (source, delay)
    return 'no input at any delay'


def main():
    parser = argparse.ArgumentParser(description='Judge a scan shift simulation against the traced chains')
    parser.add_argument('chains', help='chain trace in JSON')
    parser.add_argument('log', help='simulation log')
    arguments = parser.parse_args()

    try:
        trace = json.load(open(arguments.chains))
    except (OSError, ValueError) as error:
        print('scan shift: FAIL cannot read the chain trace: %s' % error)
        return 1
    chains = trace['chains']
    try:
        streams, done, unparsed = read_log(arguments.log, len(chains))
    except OSError as error:
        print('scan shift: FAIL cannot read the simulation log: %s' % error)
        return 1
    print('scan shift: %s, %d chains traced, %s' % (trace['netlist'], len(chains), ', '.join(
        '%d %s cycles simulated' % (len(stream['in']), clock) for clock, stream in sorted(streams.items()))))

    failures = []
    if unparsed:
        failures.append('%d unparsed shift lines, first: %s' % (len(unparsed), unparsed[0]))
    if not done:
        failures.append('the simulation did not finish shifting')
    failures.extend(trace['failures'])

    # each output against its own input
    checked = 0
    flops = 0
    for chain in chains:
        index, length, clock = chain['chain'], chain['length'], chain['clock']
        inverted = chain['inversions'] % 2 == 1
        problems = list(chain['problems'])
        stream = streams.get(clock, {'in': [], 'out': []})
        inputs = [column(stream['in'], source) for source in range(len(chains))]
        out_bits = column(stream['out'], index)
        expected = inputs[index][:max(0, len(out_bits) - length)]
        if inverted:
            expected = invert(expected)
        compared = out_bits[length:]
        if length == 0:
            problems.append('no flops traced')
        elif len(compared) < LEAST_COMPARED:
            problems.append('only %d bits shifted past the chain' % len(compared))
        elif compared != expected:
            wrong = sum(1 for seen, wanted in zip(compared, expected) if seen != wanted)
            unknown = compared.count('x') + compared.count('z')
            problems.append('%d of %d bits wrong (%d unknown); output follows %s'
                            % (wrong, len(compared), unknown, observed(out_bits, inputs)))
        verdict = 'FAIL' if problems else 'PASS'
        print('scan shift: chain %d: %d flops on %s, %d inversions%s, %d bits compared after %d cycles: %s%s'
              % (index, length, clock, chain['inversions'], ' (inverts)' if inverted else '', len(compared),
                 length, verdict, '' if not problems else ' (' + '; '.join(problems[:4]) + ')'))
        if problems:
            failures.append('chain %d' % index)
        else:
            checked += 1
            flops += length

    if not chains or checked + len(failures) == 0:
        failures.append('nothing was checked')
    if failures:
        print('scan shift: FAIL: %s' % '; '.join(failures))
        return 1
    print('scan shift: PASS, %d chains and %d of %d scan flops shifted' % (checked, flops, trace['scan_flops']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
