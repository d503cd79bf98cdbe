#!/usr/bin/env python3
"""Standard-cell power by cell group"""
import argparse
import collections
import json
import os
import re
import sys

GROUPS = {
    'clock_buffer': 'clock network',
    'clock_gate': 'clock network',
    'flop': 'sequential',
    'logic': 'combinational logic',
    'hold': 'hold buffers',
    'repair': 'timing-repair buffers',
    'port_buffer': 'port buffers',
    'spare': 'spare cells',
    'tap': 'other',
    'fill': 'other',
}
GROUP_ORDER = ['clock network', 'sequential', 'combinational logic', 'hold buffers', 'timing-repair buffers',
               'port buffers', 'spare cells', 'other']
TOLERANCE_MW = 0.001


def say(text):
    print('attribute_power: %s' % text, flush=True)


def fail(text):
    say('FAIL: %s' % text)
    sys.exit(1)


def read_tsv(path, columns):
    if not os.path.isfile(path):
        fail('no %s' % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:len(columns)] != columns:
            fail('%s starts with %s, not %s' % (path, header, columns))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail('unparsed line %d of %s: %s' % (number, path, line.strip()[:120]))
            rows.append(fields)
    return rows


def threshold(cell):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', cell)
    return {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True, help='cells.tsv of attribute_cells.py')
    parser.add_argument('--signoff', required=True, help='sign-off run folder')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = {row[0]: row for row in read_tsv(arguments.cells, ['instance', 'cell', 'class', 'stage', 'kind',
                                                                'path_class'])}
    power_rows = read_tsv(os.path.join(arguments.signoff, 'power', 'instances.tsv'),
                          ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'])
    report_path = os.path.join(arguments.signoff, 'report.json')
    if not os.path.isfile(report_path):
        fail('no %s' % report_path)
    with open(report_path) as handle:
        figures = json.load(handle).get('figures', {})
    for key in ('power_mw', 'macro_power_mw'):
        if key not in figures:
            fail('no %s in %s' % (key, report_path))
    say('%d instances with power, %d in the layout' % (len(power_rows), len(cells)))

    # Sum each group, threshold and buffer class, in mW
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    macro_mw = 0.0
    seen = set()
    for name, cell, internal, switching, leakage, total in power_rows:
        if name not in cells:
            fail('%s has power but is not in the layout' % name)
        if cells[name][1] != cell:
            fail('%s is %s in the power table and %s in the layout' % (name, cell, cells[name][1]))
        seen.add(name)
        try:
            values = [1e3 * float(value) for value in (internal, switching, leakage, total)]
        except ValueError:
            fail('unparsed power of %s' % name)
        if abs(sum(values[:3]) - values[3]) > 1e-6:
            fail('%s: internal, switching and leakage do not add up to its total' % name)
        kind = cells[name][2]
        if kind == 'macro':
            macro_mw += values[3]
            continue
        if kind not in GROUPS:
            fail('%s of class %s has no power group' % (name, kind))
        keys = [('group', GROUPS[kind]), ('all', 'standard cells')]
        flavour = threshold(cell)
        if flavour is None and kind not in ('tap', 'fill'):
            fail('%s (%s) has no threshold flavour' % (name, cell))
        if flavour:
            keys += [('threshold', flavour), ('group threshold', '%s, %s' % (GROUPS[kind], flavour))]
        if kind in ('hold', 'repair'):
            keys.append((kind, cells[name][5]))
            keys.append((kind + ' stage', cells[name][3]))
        for key in keys:
            entry = sums[key]
            for index in range(4):
                entry[index] += values[index]
            entry[4] += 1
    missing = [name for name, row in cells.items() if name not in seen and row[2] not in ('tap', 'fill')]
    if missing:
        fail('%d cells of the layout have no power, first %s' % (len(missing), ', '.join(missing[:5])))

    # Check the sum against the sign-off figures
    standard_mw = sums[('all', 'standard cells')][3]
    expected_mw = figures['power_mw'] - figures['macro_power_mw']
    say('standard cells %.4f mW, sign-off power less macros %.4f mW, macros %.4f against %.4f mW'
        % (standard_mw, expected_mw, macro_mw, figures['macro_power_mw']))
    if abs(standard_mw - expected_mw) > TOLERANCE_MW or abs(macro_mw - figures['macro_power_mw']) > TOLERANCE_MW:
        fail('the power table does not add up to report.json: %.4f against %.4f mW' % (standard_mw, expected_mw))

    def rows_of(kind, order=None):
        labels = order or sorted((key[1] for key in sums if key[0] == kind), key=lambda label: -sums[(kind, label)][3])
        result = []
        for label in labels:
            internal, switching, leakage, total, count = sums.get((kind, label), [0.0, 0.0, 0.0, 0.0, 0])
            result.append((label, count, '%.3f' % internal, '%.3f' % switching, '%.4f' % leakage,
                           '%.3f' % total, '%.1f%%' % (100.0 * total / standard_mw)))
        return result

    header = ('group', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share')
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'power.txt'), 'w') as handle:
        handle.write('Standard-cell power at the workload, TT, from %s\n\n' % arguments.signoff)
        handle.write('Standard cells %.3f mW = power %.3f mW less macros %.3f mW (report.json).\n'
                     % (standard_mw, figures['power_mw'], figures['macro_power_mw']))
        handle.write('The power table gives one internal power per instance, so the clock pins of the flops\n'
                     'cannot be split off: their internal power stays in sequential. Clock network is the\n'
                     'clock buffers (clkbuf_*, eco_clock_*) and the clock gates.\n')
        handle.write('Sign-off splits it as clock %.3f, sequential %.3f and combinational %.3f mW.\n\n'
                     % (figures.get('clock_power_mw', float('nan')), figures.get('sequential_power_mw', float('nan')),
                        figures.get('combinational_power_mw', float('nan'))))
        write_table(handle, 'By group', header, rows_of('group', GROUP_ORDER) + rows_of('all'))
        write_table(handle, 'By threshold', ('threshold',) + header[1:], rows_of('threshold', ['SLVT', 'LVT', 'RVT']))
        write_table(handle, 'By group and threshold', header, rows_of('group threshold'))
        write_table(handle, 'Hold buffers by path class', ('path class',) + header[1:], rows_of('hold'))
        write_table(handle, 'Hold buffers by stage of creation', ('stage',) + header[1:], rows_of('hold stage'))
        write_table(handle, 'Timing-repair buffers by net', ('net',) + header[1:], rows_of('repair'))
        write_table(handle, 'Timing-repair buffers by stage of creation', ('stage',) + header[1:],
                    rows_of('repair stage'))
    for label, count, internal, switching, leakage, total, share in rows_of('group', GROUP_ORDER):
        say('%-22s %6d cells %8s mW %6s' % (label, count, total, share))
    say('wrote %s' % os.path.join(arguments.out, 'power.txt'))
    say('PASS')
    return 0


def write_table(handle, title, header, rows):
    handle.write('%s\n\n' % title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    cells = lambda row: '  '.join(('%-*s' if column == 0 else '%*s') % (widths[column], row[column])
                                  for column in range(len(row)))
    line = cells(header)
    handle.write(line + '\n' + '-' * len(line) + '\n')
    for row in rows:
        handle.write(cells(row) + '\n')
    handle.write('\n')


if __name__ == '__main__':
    sys.exit(main())
