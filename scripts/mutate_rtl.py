#!/usr/bin/env python3
"""Mutated copy of the RTL for the activity check"""

import argparse
import os
import re
import sys

# Mutants of the sign-off's mutant check that survived the testbench, by
# number, and damage for the row map check, by name. Each edit is made to a copy and must match exactly once. A fault
# on one instance of a shared module is made on that instance alone, by the
# module's LANE parameter or by a renamed copy of the module.
MUTANTS = {
    '4': {
        'about': 'u_coef_bank_1 capture gate enable stuck at 1',
        'edits': [
            ('coef_bank.sv',
             '    .enable    (read_sampled),\n',
             '    .enable    (read_sampled || LANE == 1),\n'),
        ],
    },
    '9': {
        'about': 'u_coef_bank_1 table_start stuck at 1 in the high half read',
        'edits': [
            ('coef_bank.sv',
             '      read_high <= in_valid || (table_start && !tbl_write && tbl_select);\n',
             '      read_high <= in_valid || ((table_start || LANE == 1) && !tbl_write && tbl_select);\n'),
        ],
    },
    '11': {
        'about': 'u_lattice_seq.u_outline_0 macro read strobe stuck at 1',
        'copies': [('sram_256x32.sv', 'sram_256x32_read_high.sv')],
        'edits': [
            ('sram_256x32_read_high.sv',
             'module sram_256x32 (\n',
             'module sram_256x32_read_high (\n'),
            ('sram_256x32_read_high.sv',
             '  assign memory_read = read_en & ~scan_mode;\n',
             "  assign memory_read = 1'b1;\n"),
            ('lattice_seq.sv',
             '  sram_256x32 u_outline_0 (\n',
             '  sram_256x32_read_high u_outline_0 (\n'),
        ],
    },
    '23': {
        'about': 'u_lattice_seq read map loaded in every clock',
        'edits': [
            ('lattice_seq.sv',
             '    if (advance) begin\n      read_map <= read_rows;\n',
             "    if (1'b1) begin\n      read_map <= read_rows;\n"),
        ],
    },
    '101': {
        'about': 'u_coef_bank_0 low half read on a table read of either half',
        'edits': [
            ('coef_bank.sv',
             '      read_low <= in_valid || (table_start && !tbl_write && !tbl_select);\n',
             '      read_low <= in_valid || (table_start && !tbl_write && (!tbl_select || LANE == 0));\n'),
        ],
    },
    'early-map': {
        'about': 'window takes the row map one clock early',
        'edits': [
            ('window.sv',
             '    map_capture <= map_read;\n',
             '    map_capture <= read_map;\n'),
        ],
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--mutant', required=True, choices=list(MUTANTS))
    parser.add_argument('--files', default='rtl/files.f', help='file list of the RTL')
    parser.add_argument('--out', required=True, help='folder of the copy')
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]
    print('mutate_rtl: mutant %s, %s' % (args.mutant, mutant['about']))

    # Read the listed sources
    sources = []
    for line in open(args.files):
        path = re.sub(r'#.*', '', line).strip()
        if path:
            sources.append(path)
    texts = {}
    for path in sources:
        texts[os.path.basename(path)] = open(path).read()

    # Add renamed module copies after the module they copy
    order = [os.path.basename(path) for path in sources]
    for original, copy in mutant.get('copies', []):
        if original not in texts:
            sys.exit('mutate_rtl: %s is not in %s' % (original, args.files))
        texts[copy] = texts[original]
        order.insert(order.index(original) + 1, copy)

    # Apply each edit where it matches once
    for name, old, new in mutant['edits']:
        if name not in texts:
            sys.exit('mutate_rtl: %s is not in the copy' % name)
        found = texts[name].count(old)
        if found != 1:
            sys.exit('mutate_rtl: %s: the edit point matches %d times, not once: %r' % (name, found, old))
        texts[name] = texts[name].replace(old, new)
        print('mutate_rtl: %s: %s' % (name, new.strip().splitlines()[0]))

    # Write the copy and its file list
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'files.f'), 'w') as listing:
        for name in order:
            path = os.path.join(args.out, name)
            with open(path, 'w') as out:
                out.write(texts[name])
            listing.write(path + '\n')
    print('mutate_rtl: %d files in %s' % (len(order), args.out))


if __name__ == '__main__':
    main()
