#!/usr/bin/env python3
"""Worst slack into each pipeline rank and at each port group, from the sign-off timing facts."""
import argparse
import fnmatch
import re
import sys

PORT_GROUPS = [
    ('key inputs', 'in', ['key_*']),
    ('result outputs', 'out', ['res_*']),
    ('core reset', 'in', ['core_rst_n']),
    ('AHB inputs', 'in', ['hsel', 'haddr*', 'htrans*', 'hwrite', 'hsize*', 'hwdata*', 'hready', 'hresetn']),
    ('AHB outputs and irq', 'out', ['hrdata*', 'hreadyout', 'hresp', 'irq']),
    ('scan inputs', 'in', ['scan_in*']),
    ('scan outputs', 'out', ['scan_out*']),
]


def rank_of(endpoint):
    """Return the rank label of an endpoint pin or port, or None."""
    instance = endpoint.rsplit('/', 1)[0]
    if endpoint.startswith(('res_valid', 'res_bitmap', 'res_tag', 'res_miss')):
        return 'result ports'
    if '/' in endpoint and 'u_macro' in instance:
        if instance.startswith('u_level1.'):
            return 'rank 2'
        if instance.startswith('u_level2.'):
            return 'rank 5'
        return 'rank 7'
    match = re.search(r'_rank(\d+)[\[$]', instance)
    if match:
        return 'rank %s' % match.group(1)
    if instance.startswith('u_result.'):
        return 'rank 11'
    return None


def port_group_of(startpoint, endpoint):
    """Return the port group of a path that starts or ends at a port, or None."""
    for label, direction, patterns in PORT_GROUPS:
        name = startpoint if direction == 'in' else endpoint
        if '/' not in name and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


def keep_worst(table, label, slack, startpoint, endpoint):
    if label is not None and (label not in table or slack < table[label][0]):
        table[label] = (slack, startpoint, endpoint)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('facts', help='sta.tsv of one mode and corner')
    parser.add_argument('--check', default='setup', choices=['setup', 'hold'])
    parser.add_argument('--at-most', nargs=2, action='append', default=[], metavar=('LABEL', 'PS'),
                        help='worst slack of a rank or port group that must not exceed PS')
    parser.add_argument('--worst-at-least', type=float, metavar='PS',
                        help='least slack over every end of the file, which must be PS or more')
    arguments = parser.parse_args()

    ranks = {}
    ports = {}
    lines = 0
    worst = None
    with open(arguments.facts) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[2] not in (arguments.check, 'output ' + arguments.check):
                continue
            lines += 1
            if len(fields) < 7:
                print('rank_slack: FAIL: unparsed line: %s' % line.strip())
                return 1
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            keep_worst(ranks, rank_of(endpoint), slack, startpoint, endpoint)
            if worst is None or slack < worst[0]:
                worst = (slack, startpoint, endpoint)
            keep_worst(ports, port_group_of(startpoint, endpoint), slack, startpoint, endpoint)

    print('rank_slack: %d %s slacks read from %s' % (lines, arguments.check, arguments.facts))
    rank_labels = ['rank %d' % rank for rank in range(1, 12)] + ['result ports']
    port_labels = [group[0] for group in PORT_GROUPS]
    missing = []
    for labels, table in ((rank_labels, ranks), (port_labels, ports)):
        for label in labels:
            if label not in table:
                missing.append(label)
                continue
            slack, startpoint, endpoint = table[label]
            print('%-20s %8.1f ps  %s -> %s' % (label, slack * 1000.0, startpoint, endpoint))
    if missing:
        print('rank_slack: FAIL: no %s slack for %s' % (arguments.check, ', '.join(missing)))
        return 1
    over = []
    for label, limit in arguments.at_most:
        table = ranks if label in rank_labels else ports
        if label not in table:
            print('rank_slack: FAIL: no rank or port group %s' % label)
            return 1
        slack = table[label][0] * 1000.0
        if slack > float(limit):
            over.append('%s %s slack %.1f ps, more than %s ps' % (label, arguments.check, slack, limit))
        else:
            print('rank_slack: %s %s slack %.1f ps, at most %s ps' % (label, arguments.check, slack, limit))
    if arguments.worst_at_least is not None:
        if worst is None:
            print('rank_slack: FAIL: no %s slack read' % arguments.check)
            return 1
        slack = worst[0] * 1000.0
        text = 'worst %s slack %.1f ps, %s -> %s' % (arguments.check, slack, worst[1], worst[2])
        if slack < arguments.worst_at_least:
            over.append('%s, less than %g ps' % (text, arguments.worst_at_least))
        else:
            print('rank_slack: %s, at least %g ps' % (text, arguments.worst_at_least))
    if over:
        print('rank_slack: FAIL: %s' % '; '.join(over))
        return 1
    print('rank_slack: PASS: every rank and port group has a %s slack' % arguments.check)
    return 0


if __name__ == '__main__':
    sys.exit(main())
