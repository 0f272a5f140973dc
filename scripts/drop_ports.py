#!/usr/bin/env python3
"""Drop output ports from a netlist"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: drop_ports.py NETLIST OUTPUT PORT...')
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r'\boutput\s+((?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;')
        if not declaration.search(text):
            sys.exit('drop_ports: output %s not declared in %s' % (port, source))

        # Keep the net as a wire and take it out of the port list
        text = declaration.sub(lambda match: 'wire ' + match.group(1) + port + ';', text, count=1)
        header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
        names = [name.strip() for name in header.group(1).split(',')]
        if port not in names:
            sys.exit('drop_ports: %s not in the port list of %s' % (port, source))
        names.remove(port)
        text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
        print('drop_ports: dropped %s' % port)
    open(target, 'w').write(text)


if __name__ == '__main__':
    main()
