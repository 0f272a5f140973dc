#!/usr/bin/env python3
"""Damaged netlist for the memory reset check"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: damage_memory_resets.py NETLIST OUTPUT')
    text = open(sys.argv[1]).read()

    # Find the net on the first memory's address bit 0
    memory = re.search(r'RM_IHPSG13_1P_\w+\s+(\\\S+|[\w$]+)\s*\((.*?)\);', text, re.S)
    if not memory:
        sys.exit('damage_memory_resets: no memory in the netlist')
    address = re.search(r'\.A_ADDR\s*\(\s*\{?\s*([^,})]+)', memory.group(2))
    net = address.group(1).strip()
    print('damage_memory_resets: memory %s, address net %s' % (memory.group(1), net))

    # Give the flop that drives it, or the first flop found, the pixel reset port
    pattern = re.compile(r'(sg13g2_s?dfrbpq?_\d\s+(?:\\\S+|[\w$]+)\s*\(([^;]*?)\.Q\(\s*' + re.escape(net) + r'\s*\)([^;]*?)\);)', re.S)
    flop = pattern.search(text) or re.search(r'(sg13g2_dfrbpq?_\d\s+(?:\\\S+|[\w$]+)\s*\(([^;]*?)\);)', text, re.S)
    old = flop.group(1)
    new = re.sub(r'\.RESET_B\(\s*[^)]*\)', '.RESET_B(rst_pix_n)', old)
    if new == old:
        sys.exit('damage_memory_resets: no reset pin to rewire')
    print('damage_memory_resets: rewired %s' % old.split('(')[0].strip())
    open(sys.argv[2], 'w').write(text.replace(old, new, 1))


if __name__ == '__main__':
    main()
