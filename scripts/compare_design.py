#!/usr/bin/env python3
"""Compare a derivative's design file with the locked design file that it follows.

The two must be equal in every field except the layout constraints (flow.sdc), which must differ and name the
derivative's own file. Every bench run, source file, clock and reset of the locked file must be in the derivative's.
"""
import argparse
import json
import sys


def flatten(value, path=''):
    """Yield (path, leaf) pairs of a JSON value."""
    if isinstance(value, dict):
        for key in sorted(value):
            yield from flatten(value[key], '%s.%s' % (path, key) if path else key)
    elif isinstance(value, list):
        for index, item in enumerate(value):
            yield from flatten(item, '%s[%d]' % (path, index))
        if not value:
            yield path, []
    else:
        yield path, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('locked', help='locked design file')
    parser.add_argument('derived', help="derivative's design file")
    parser.add_argument('--sdc', required=True, help="the derivative's layout constraints, which flow.sdc must name")
    arguments = parser.parse_args()

    try:
        with open(arguments.locked) as handle:
            locked = json.load(handle)
        with open(arguments.derived) as handle:
            derived = json.load(handle)
    except (OSError, ValueError) as error:
        print('compare_design: FAIL: %s' % error)
        return 1

    failures = []
    derived_sdc = derived.get('flow', {}).get('sdc')
    if derived_sdc != [arguments.sdc]:
        failures.append('flow.sdc is %s, not [%s]' % (derived_sdc, arguments.sdc))
    if locked.get('flow', {}).get('sdc') == derived_sdc:
        failures.append('flow.sdc equals the locked file\'s')

    # Compare everything else with the layout constraints taken out of both
    for table in (locked, derived):
        table.get('flow', {}).pop('sdc', None)
    left = dict(flatten(locked))
    right = dict(flatten(derived))
    for path in sorted(set(left) | set(right)):
        if path not in right:
            failures.append('%s = %r is missing' % (path, left[path]))
        elif path not in left:
            failures.append('%s = %r is added' % (path, right[path]))
        elif left[path] != right[path]:
            failures.append('%s is %r, not %r' % (path, right[path], left[path]))
    runs = len(locked.get('bench', {}).get('plusargs', []))
    print('compare_design: %d fields of %s compared with %s, %d bench runs' % (len(left), arguments.derived,
                                                                             arguments.locked, runs))
    for failure in failures:
        print('compare_design:   %s' % failure)
    if failures:
        print('compare_design: FAIL: %d differences besides the layout constraints' % len(failures))
        return 1
    print('compare_design: PASS: %s equals %s except its layout constraints %s' % (arguments.derived, arguments.locked,
                                                                                  arguments.sdc))
    return 0


if __name__ == '__main__':
    sys.exit(main())
