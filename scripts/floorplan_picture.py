#!/usr/bin/env python3
"""Floorplan picture of the routed design"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

import unit_sizes

# Colours by unit, in legend order
GROUPS = [
    ('pixel input', 0x17becf, ['u_pix_in']),
    ('line buffer bank', 0x8c564b, ['u_lbuf_bank']),
    ('lattice sequencer', 0x1f77b4, ['u_lattice_seq']),
    ('window', 0xff7f0e, ['u_window']),
    ('classifiers 0 and 1', 0x9467bd, ['u_class_0', 'u_class_1']),
    ('coefficient banks 0 and 1', 0xbcbd22, ['u_coef_bank_0', 'u_coef_bank_1']),
    ('kernel lanes 0 and 1', 0x2ca02c, ['u_lane_0', 'u_lane_1']),
    ('emit stages 0 and 1', 0xd62728, ['u_emit_0', 'u_emit_1']),
    ('APB registers', 0xe377c2, ['u_apb_regs']),
    ('table port', 0x393b79, ['u_table_port']),
    ('resets and top level', 0x000000, ['u_rst_pix', 'u_rst_apb', unit_sizes.TOP]),
]
CLOCK_AND_DIODES = ('clock tree, antenna diodes', 0x8c8c8c)
SPARES = ('spare cells and their ties', 0x00ffff)
SPARE_NAMES = re.compile(r'spare_')
CUT_OFF = ('cut off by the change orders', 0xff00ff)
MACRO_FILL = 0xe4e9ef
MACRO_FRAME = 0x404040

FILL_MASTERS = re.compile(r'sg13g2_(fill|decap)_\d+$')
DIODE_MASTERS = re.compile(r'sg13g2_antennanp$')
TIE_MASTERS = re.compile(r'sg13g2_tie(hi|lo)$')
CLOCK_BUFFERS = re.compile(r'(clkbuf_|emit_clock_buffer|channel_clock_buffer|memory_clock_buffer)')

MACRO_LABELS = [
    (r'u_lbuf_bank\.u_lbuf_(\d)\.u_mem', r'line buffer \1'),
    (r'u_lattice_seq\.u_tile_(\d)\.u_mem', r'tile \1'),
    (r'u_lattice_seq\.u_outline_(\d)\.u_mem', r'outline \1'),
    (r'u_coef_bank_(\d)\.g_lane_\1\.u_coef_\1_lo\.u_mem', r'coefficients \1 low'),
    (r'u_coef_bank_(\d)\.g_lane_\1\.u_coef_\1_hi\.u_mem', r'coefficients \1 high'),
]

# Picture geometry in pixels. The viewer's bitmap font is drawn at a fixed pixel size whatever the zoom, and
# size 4 is its largest. A character of it measured 16.8 pixels wide on a rendered label
FONT_SIZE = 4
CHARACTER_WIDTH = 17
LEGEND_ROW = 34
LEGEND_COLUMNS = 3
SWATCH = (28, 18)
MARGIN = 24


def fail(message):
    sys.exit('floorplan_picture: FAIL: ' + message)


def report(message):
    print('floorplan_picture: ' + message, flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and words[:1] == ['SIZE']:
                if len(words) != 5 or words[2] != 'BY':
                    fail('unparsed size of %s in %s: %s' % (macro, path, line.strip()))
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words == ['END', macro]:
                if macro not in sizes:
                    fail('macro %s in %s has no SIZE' % (macro, path))
                macro = None
    return sizes


def read_def(path):
    die = None
    scale = None
    declared = None
    components = {}
    statement = ''
    inside = False
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    scale = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [int(number) for number in re.findall(r'-?\d+', line)]
                    if len(numbers) != 4:
                        fail('unparsed die area: ' + line.strip())
                    die = numbers
                elif line.startswith('COMPONENTS'):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            statement += line
            if not line.rstrip().endswith(';'):
                continue

            # Read the master, place and orientation
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)',
                             statement, re.S)
            if not match:
                fail('component without a place: ' + statement.strip()[:120])
            name, master, x, y, orientation = match.groups()
            components[re.sub(r'\\(.)', r'\1', name)] = (master, int(x), int(y), orientation)
            statement = ''
    if scale is None or die is None or declared is None:
        fail('%s has no UNITS, DIEAREA or COMPONENTS' % path)
    if len(components) != declared:
        fail('%s declares %d components and holds %d' % (path, declared, len(components)))
    return [value / scale for value in die], scale, components


def placed_box(size, x, y, orientation):
    width, height = size
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    elif orientation not in ('N', 'S', 'FN', 'FS'):
        fail('unknown orientation ' + orientation)
    return db.DBox(x, y, x + width, y + height)


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        if re.fullmatch(pattern, name):
            return re.sub(pattern, label, name)
    fail('macro %s has no label' % name)


def tied_off(library, instances, candidates):
    tie_nets = set()
    for master, pins in instances.values():
        if TIE_MASTERS.match(master):
            for pin, bits in pins.items():
                if pin in library[master]['outputs']:
                    tie_nets.update(bits)
    cells = set()
    for name in candidates:
        master, pins = instances[name]
        outputs = library[master]['outputs']
        inputs = [bit for pin, bits in pins.items() if pin not in outputs for bit in bits]
        driven = [bit for pin, bits in pins.items() if pin in outputs for bit in bits]
        if inputs and not driven and all(bit in tie_nets for bit in inputs):
            cells.add(name)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--revision', action='store_true')
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('output')
    options = parser.parse_args()

    for path in [options.def_file, options.netlist] + options.lef + options.lib:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail('%s is missing or empty' % path)

    # Read the views
    sizes = read_lef_sizes(options.lef)
    report('%d cell sizes from %d LEF files' % (len(sizes), len(options.lef)))
    die, scale, components = read_def(options.def_file)
    report('%d components in %s, die %.2f x %.2f um' % (len(components), options.def_file,
                                                        die[2] - die[0], die[3] - die[1]))
    library = unit_sizes.read_liberty(options.lib)
    outputs, instances = unit_sizes.read_netlist(options.netlist)
    report('%d instances in %s' % (len(instances), options.netlist))

    # Hold the netlist to the DEF
    if set(instances) != set(components):
        only_netlist = sorted(set(instances) - set(components))
        only_def = sorted(set(components) - set(instances))
        fail('netlist and DEF differ: %d instances only in the netlist (%s), %d only in the DEF (%s)'
             % (len(only_netlist), ' '.join(only_netlist[:3]), len(only_def), ' '.join(only_def[:3])))
    for name, (master, _) in instances.items():
        if components[name][0] != master:
            fail('%s is a %s in the netlist and a %s in the DEF' % (name, master, components[name][0]))
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        fail('no LEF size for ' + ', '.join(missing))
    missing = sorted({master for master, _ in instances.values() if master not in library})
    if missing:
        fail('no Liberty for ' + ', '.join(missing))

    # Leave fill, diodes and spares out of the assignment, because they drive nothing
    fill = {name for name, (master, _) in instances.items() if FILL_MASTERS.match(master)}
    diodes = {name for name, (master, _) in instances.items() if DIODE_MASTERS.match(master)}
    spares = {name for name in instances if SPARE_NAMES.match(name)}
    logic = {name: cell for name, cell in instances.items() if name not in fill and name not in diodes and name not in spares}

    # Take out the old cones' cells that a change in metal only left in place, with every input on a tie
    # and no output wired. They belong to no unit any more, and only a revision may hold them
    cut_off = tied_off(library, instances, logic)
    if cut_off and not options.revision:
        fail('%d cells have every input tied and no output wired in a design that is not a revision: %s'
             % (len(cut_off), ' '.join(sorted(cut_off)[:5])))
    for name in cut_off:
        del logic[name]
    report('%d cells of the old cones tied off' % len(cut_off))

    # Name registers and macros by their hierarchy, and give every other cell the unit of its loads.
    # Buffers that the layout added carry flat names of their own, so only flops keep a top-level name
    def own_unit(name):
        if '.' in name or library[logic[name][0]]['flop']:
            return unit_sizes.unit_of(name)
        return None

    units, named, rounds, shared = unit_sizes.assign_units(library, outputs, logic, own_unit)
    report('%d instances named, %d by their loads in %d rounds, %d of them shared between units'
           % (named, len(logic) - named, rounds, shared))

    # Sort the cells into colours
    group_of_unit = {}
    for index, (_, _, group_units) in enumerate(GROUPS):
        for unit in group_units:
            group_of_unit[unit] = index
    clock_index = len(GROUPS)
    spare_index = clock_index + 1
    cut_off_index = spare_index + 1
    members = [[] for _ in range(len(GROUPS) + 3)]
    macros = []
    for name in logic:
        master = logic[name][0]
        if library[master]['memory']:
            macros.append(name)
        elif CLOCK_BUFFERS.match(name):
            members[clock_index].append(name)
        elif units[name] in group_of_unit:
            members[group_of_unit[units[name]]].append(name)
        else:
            fail('%s of unit %s has no colour' % (name, units[name]))
    members[clock_index].extend(sorted(diodes))
    members[spare_index].extend(sorted(spares))
    members[cut_off_index].extend(sorted(cut_off))

    # Place every cell inside the die
    die_box = db.DBox(*die)
    boxes = {}
    for name, (master, x, y, orientation) in components.items():
        box = placed_box(sizes[master], x / scale, y / scale, orientation)
        if not die_box.contains(box.p1) or not die_box.contains(box.p2):
            fail('%s lies outside the die' % name)
        boxes[name] = box

    # Frame the die and the legend below it
    view_width = die_box.width() * options.width / (options.width - 2 * MARGIN)
    pixel = view_width / options.width
    entries = [(label, colour) for label, colour, _ in GROUPS] + [CLOCK_AND_DIODES, SPARES]
    if cut_off:
        entries.append(CUT_OFF)
    entries.append(('SRAM macro', MACRO_FILL))
    notes = ['fill cells not drawn', 'die {:,.2f} x {:,.2f} um'.format(die_box.width(), die_box.height())]
    legend_rows = -(-(len(entries) + len(notes)) // LEGEND_COLUMNS)
    legend_height = (legend_rows * LEGEND_ROW + MARGIN) * pixel
    view = db.DBox(die_box.left - MARGIN * pixel, die_box.bottom - MARGIN * pixel - legend_height,
                   die_box.left - MARGIN * pixel + view_width, die_box.top + MARGIN * pixel)
    height = round(options.width * view.height() / view.width())

    # Draw cells, macros and the die outline on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell('floorplan')
    layers = []
    for index, (label, colour) in enumerate(entries[:-1]):
        layer = layout.layer(index + 1, 0)
        shapes = top.shapes(layer)
        for name in members[index]:
            shapes.insert(boxes[name])
        layers.append((layer, colour, colour, 0, 1))
    macro_layer = layout.layer(100, 0)
    label_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    labels = {}
    for name in macros:
        labels[name] = macro_label(name)
        if CHARACTER_WIDTH * len(labels[name]) * pixel > boxes[name].width() - 2 * MARGIN * pixel:
            fail('label "%s" is wider than its macro' % labels[name])
        top.shapes(macro_layer).insert(boxes[name])
        text = db.DText(labels[name], db.DTrans(boxes[name].center().to_v()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
    if len(set(labels.values())) != len(labels):
        fail('two macros share a label')
    top.shapes(outline_layer).insert(die_box)
    layers += [(macro_layer, MACRO_FILL, MACRO_FRAME, 0, 1), (outline_layer, 0xffffff, 0x000000, 1, 1)]

    # Write the legend in columns under the die
    column_width = (view_width - 2 * MARGIN * pixel) / LEGEND_COLUMNS
    swatch_layers = {}
    for index, (label, colour) in enumerate(entries + [(note, None) for note in notes]):
        row, column = index % legend_rows, index // legend_rows
        left = die_box.left + column * column_width
        middle = die_box.bottom - MARGIN * pixel - (row + 0.5) * LEGEND_ROW * pixel
        if colour is not None:
            if colour not in swatch_layers:
                swatch_layers[colour] = layout.layer(200 + len(swatch_layers), 0)
                frame = MACRO_FRAME if colour == MACRO_FILL else colour
                layers.append((swatch_layers[colour], colour, frame, 0, 1))
            top.shapes(swatch_layers[colour]).insert(
                db.DBox(left, middle - SWATCH[1] / 2 * pixel, left + SWATCH[0] * pixel, middle + SWATCH[1] / 2 * pixel))
        text = db.DText(label, db.DTrans(db.DVector(left + (SWATCH[0] + 10) * pixel, middle)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
        if (SWATCH[0] + 10 + CHARACTER_WIDTH * len(label)) * pixel > column_width:
            fail('legend text "%s" is wider than its column' % label)
    layers.append((label_layer, 0x000000, 0x000000, 1, 0))

    # Count the cells of each colour
    for index, (label, _) in enumerate(entries[:clock_index]):
        report('%-32s %7d cells' % (label, len(members[index])))
    report('%-32s %7d cells (%d clock tree, %d antenna diodes)' % (CLOCK_AND_DIODES[0], len(members[clock_index]),
                                                                  len(members[clock_index]) - len(diodes), len(diodes)))
    report('%-32s %7d cells' % (SPARES[0], len(members[spare_index])))
    if cut_off:
        report('%-32s %7d cells' % (CUT_OFF[0], len(members[cut_off_index])))
    report('%-32s %7d macros' % ('SRAM macro', len(macros)))
    report('%-32s %7d cells, not drawn' % ('fill', len(fill)))
    drawn = sum(len(group) for group in members)
    if drawn + len(macros) + len(fill) != len(components):
        fail('%d of %d components drawn or left as fill' % (drawn + len(macros) + len(fill), len(components)))

    # Render without routing, grid or markers
    viewer = lay.LayoutView()
    viewer.set_config('drawing-workers', '1')
    viewer.set_config('background-color', '#ffffff')
    viewer.set_config('grid-visible', 'false')
    viewer.set_config('text-visible', 'true')
    viewer.set_config('text-lazy-rendering', 'false')
    viewer.set_config('text-font', '0')
    viewer.set_config('default-font-size', str(FONT_SIZE))
    viewer.show_layout(layout, False)
    viewer.max_hier()
    viewer.clear_layers()
    for layer, fill_colour, frame_colour, dither, width in layers:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = '%d/%d@1' % (info.layer, info.datatype)
        properties.fill_color = fill_colour
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        viewer.insert_layer(viewer.end_layers(), properties)
    viewer.zoom_box(view)
    viewer.save_image(options.output, options.width, height)
    if not os.path.isfile(options.output) or os.path.getsize(options.output) == 0:
        fail('no picture written to ' + options.output)
    report('wrote %s, %d x %d pixels' % (options.output, options.width, height))


if __name__ == '__main__':
    main()
