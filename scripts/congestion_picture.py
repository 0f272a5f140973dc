#!/usr/bin/env python3
"""Congestion picture of a global route"""

import argparse
import re
import subprocess
import sys

WIDTH = 1200
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)
MACRO = (150, 160, 175)
FRAME = (40, 40, 40)
# Excess over the adjusted capacity of a gcell edge, in tracks, and its colour
SHADES = [(1, (255, 215, 0)), (3, (255, 140, 0)), (5, (230, 40, 20)), (8, (120, 0, 60))]


def fail(message):
    sys.exit('congestion_picture: FAIL: ' + message)


def report(message):
    print('congestion_picture: ' + message, flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and words[:1] == ['SIZE']:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    scale = die = core = None
    macros = []
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            scale = int(line.split()[3])
        elif line.startswith('DIEAREA'):
            die = [int(number) for number in re.findall(r'-?\d+', line)]
        elif line.startswith('ROW') and scale:
            words = line.split()
            x, y = int(words[3]), int(words[4])
            core = [x, y, x, y] if core is None else [min(core[0], x), min(core[1], y), max(core[2], x), max(core[3], y)]
        match = re.match(r'\s*-\s+\S+\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
            macros.append((x, y, x + width, y + height))
    if scale is None or die is None or len(die) != 4:
        fail('%s has no UNITS or DIEAREA' % path)
    return [value / scale for value in die], macros


def read_congestion(path):
    edges = []
    usage = capacity = None
    for line in open(path):
        match = re.search(r'capacity:(\d+) usage:(\d+)', line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match:
            if usage is None:
                fail('a box without its usage in %s' % path)
            edges.append(([float(value) for value in match.groups()], usage - capacity))
            usage = capacity = None
        elif 'violation type' not in line and 'srcs:' not in line and line.strip():
            fail('unparsed line in %s: %s' % (path, line.strip()[:80]))
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--congestion', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('picture')
    arguments = parser.parse_args()

    # Read the outline, macros and congested edges
    sizes = read_lef_sizes(arguments.lef)
    die, macros = read_def(arguments.def_file, sizes)
    edges = read_congestion(arguments.congestion)
    report('%d macros, %d gcell edges over their adjusted capacity' % (len(macros), len(edges)))
    if not macros:
        fail('no macros found in %s' % arguments.def_file)

    # Paint the die, macros and edges
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]

    def paint(box, colour, grow=0):
        left = max(0, int((box[0] - die[0]) * scale) - grow)
        right = min(WIDTH, int((box[2] - die[0]) * scale) + 1 + grow)
        top = max(0, height - int((box[3] - die[1]) * scale) - 1 - grow)
        bottom = min(height, height - int((box[1] - die[1]) * scale) + grow)
        for row in range(top, bottom):
            pixels[row][left:right] = [colour] * (right - left)

    for box in macros:
        paint(box, FRAME)
        paint((box[0] + 2 / scale, box[1] + 2 / scale, box[2] - 2 / scale, box[3] - 2 / scale), MACRO)
    for box, excess in sorted(edges, key=lambda edge: edge[1]):
        colour = SHADES[0][1]
        for step, shade in SHADES:
            if excess >= step:
                colour = shade
        paint(box, colour, grow=1)

    # Write a binary PPM and convert it
    raw = arguments.picture + '.ppm'
    with open(raw, 'wb') as output:
        output.write(b'P6 %d %d 255\n' % (WIDTH, height))
        output.write(bytes(value for row in pixels for pixel in row for value in pixel))
    subprocess.run(['convert', raw, arguments.picture], check=True)
    report('wrote %s, %d x %d pixels, edges over by 1, 3, 5 and 8 tracks from yellow to dark red' % (arguments.picture, WIDTH, height))


if __name__ == '__main__':
    main()
