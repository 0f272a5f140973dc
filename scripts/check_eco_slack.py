# Change-order slack check

import argparse
import re
import sys

LINES = {
    'setup, slow, overall': 'setup',
    'hold, fast, overall': 'hold',
}


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f'check_eco_slack: {path} is missing ({error.strerror})')
    order = re.search(r'^change order (\S+)$', text, re.M)
    if not order:
        raise SystemExit(f'check_eco_slack: {path} names no change order')
    found = {}
    for label, kind in LINES.items():
        match = re.search(r'^%s\s+(-?[0-9.]+|n/a)\s+(-?[0-9.]+|n/a)\s+(-?[0-9.]+)\s*$' % re.escape(label), text, re.M)
        if not match:
            raise SystemExit(f"check_eco_slack: {path} has no line '{label}' with a figure after the change")
        found[kind] = float(match.group(3))
    return order.group(1), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reports', nargs='+')
    arguments = parser.parse_args()

    # Judge each order's slack after its change, by the stage's own timing
    failed = 0
    for path in arguments.reports:
        order, found = read_report(path)
        for kind, slack in found.items():
            verdict = 'PASS' if slack >= 0 else 'FAIL'
            failed += verdict == 'FAIL'
            print(f'{verdict}  {order} {kind}: {slack:+.3f} ns after the change ({path})')

    if failed:
        print(f'check_eco_slack: FAIL: {failed} of {2 * len(arguments.reports)} figures below 0')
        sys.exit(1)
    print(f'check_eco_slack: all {2 * len(arguments.reports)} figures at or above 0')


if __name__ == '__main__':
    main()
