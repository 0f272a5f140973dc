#!/usr/bin/env python3
"""Damaged DEF for the supply wiring check"""

import argparse
import re
import shutil
import sys

# Manufacturing grid of IHP SG13G2 in microns, as MANUFACTURINGGRID of its technology LEF
GRID_MICRONS = 0.005

STRAP = re.compile(r'^(\s*NEW\s+Metal5\s+[1-9]\d*\s+\+\s+SHAPE\s+STRIPE\s+)'
                   r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$')


def main():
    parser = argparse.ArgumentParser(description='Move or remove one Metal5 supply strap segment of a DEF')
    parser.add_argument('source', help='DEF to copy')
    parser.add_argument('damaged', help='damaged copy to write')
    parser.add_argument('--net', default='VDD')
    parser.add_argument('--remove', action='store_true', help='remove the segment instead of moving it')
    arguments = parser.parse_args()

    step = None
    net = None
    inside = False
    damaged = False
    with open(arguments.source, newline='') as source, open(arguments.damaged, 'w', newline='') as target:
        for number, line in enumerate(source, 1):
            words = line.split()

            # Take the grid step in database units from UNITS
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                step = round(GRID_MICRONS * int(words[3]))
            elif words[:1] == ['SPECIALNETS']:
                inside = True
            elif words[:2] == ['END', 'SPECIALNETS']:
                inside = False
            elif inside and words[:1] == ['-']:
                net = words[1]

            match = STRAP.match(line) if inside and net == arguments.net else None
            if match is None:
                target.write(line)
                continue
            if step is None or step < 1:
                print('damage supply wiring: FAIL no UNITS before SPECIALNETS in %s' % arguments.source)
                return 1
            head, x1, y1, x2, y2 = match.group(1), *map(int, match.groups()[1:])
            if x1 != x2 and y1 != y2:
                target.write(line)
                continue
            ending = line[len(line.rstrip('\r\n')):]
            if arguments.remove:
                print('damage supply wiring: line %d: removed %s strap %s' % (number, net, line.strip()))
            else:
                # Move a horizontal strap up and a vertical one right
                if y1 == y2:
                    y1, y2 = y1 + step, y2 + step
                else:
                    x1, x2 = x1 + step, x2 + step
                new = '%s( %d %d ) ( %d %d )' % (head, x1, y1, x2, y2)
                print('damage supply wiring: line %d: moved %s strap %s by %d (%g um) to %s'
                      % (number, net, line.strip(), step, GRID_MICRONS, new.strip()))
                target.write(new + ending)
            damaged = True
            shutil.copyfileobj(source, target)
            break

    if not damaged:
        print('damage supply wiring: FAIL no Metal5 special wire of %s to damage in %s' % (arguments.net,
                                                                                           arguments.source))
        return 1
    print('damage supply wiring: wrote %s' % arguments.damaged)
    return 0


if __name__ == '__main__':
    sys.exit(main())
