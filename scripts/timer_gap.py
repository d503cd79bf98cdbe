#!/usr/bin/env python3
"""Layout timer against sign-off timer, endpoint by endpoint"""
import argparse
import collections
import os
import statistics
import sys


def say(text):
    print('timer_gap: %s' % text, flush=True)


def fail(text):
    say('FAIL: %s' % text)
    sys.exit(1)


def lines_of(path):
    if not os.path.isfile(path):
        fail('no %s' % path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            yield number, line.rstrip('\n').split('\t')


def read_layout(path):
    """Endpoint slacks in ps, macro and driver clock arrivals of one layout timer session"""
    slacks = {}
    macros = {}
    drivers = collections.defaultdict(list)
    worst = None
    for number, fields in lines_of(path):
        try:
            if fields[0] == 'slack' and len(fields) == 4:
                slacks[fields[2]] = float(fields[3])
            elif fields[0] == 'worst' and len(fields) == 3:
                worst = 1000.0 * float(fields[2])
            elif fields[0] == 'macro_clock' and len(fields) == 3:
                macros[fields[1]] = float(fields[2])
            elif fields[0] == 'driver_clock' and len(fields) == 4:
                drivers[fields[1]].append((fields[2], float(fields[3])))
            else:
                raise ValueError
        except ValueError:
            fail('unparsed line %d of %s: %s' % (number, path, '\t'.join(fields)[:120]))
    if worst is None or not slacks:
        fail('no worst slack or no endpoint in %s' % path)
    return slacks, worst, macros, drivers


def read_signoff(path, check):
    """Endpoint slacks in ps of one sign-off timing run, and its register clock arrivals"""
    slacks = {}
    sinks = {}
    worst = None
    side = 'max' if check == 'setup' else 'min'
    for number, fields in lines_of(path):
        try:
            if fields[0] == 'slack':
                if len(fields) != 7:
                    raise ValueError
                if fields[2] in (check, 'output ' + check):
                    slack = 1000.0 * float(fields[4])
                    slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
            elif fields[0] == 'worst' and fields[1] == side:
                worst = 1000.0 * float(fields[2])
            elif fields[0] == 'sink':
                sinks[fields[2]] = 1000.0 * float(fields[3])
        except (ValueError, IndexError):
            fail('unparsed line %d of %s: %s' % (number, path, '\t'.join(fields)[:120]))
    if worst is None or not slacks:
        fail('no %s slacks in %s' % (check, path))
    return slacks, worst, sinks


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def compare(handle, title, layout, signoff, layout_worst, signoff_worst):
    common = sorted(set(layout) & set(signoff))
    if not common:
        fail('%s: no endpoint in common' % title)
    gaps = [(layout[pin] - signoff[pin], pin) for pin in common]
    values = [gap for gap, pin in gaps]
    worst_common_layout = min(layout[pin] for pin in common)
    worst_common_signoff = min(signoff[pin] for pin in common)
    handle.write('%s\n\n' % title)
    rows = [
        ('endpoints, layout timer', len(layout)),
        ('endpoints, sign-off', len(signoff)),
        ('endpoints in common', len(common)),
        ('worst slack, layout timer (ps)', '%.1f' % layout_worst),
        ('worst slack, sign-off (ps)', '%.1f' % signoff_worst),
        ('worst slack over common endpoints, layout timer (ps)', '%.1f' % worst_common_layout),
        ('worst slack over common endpoints, sign-off (ps)', '%.1f' % worst_common_signoff),
        ('worst-slack gap over common endpoints (ps)', '%+.1f' % (worst_common_layout - worst_common_signoff)),
        ('gap per endpoint, 5th percentile (ps)', '%+.1f' % percentile(values, 0.05)),
        ('gap per endpoint, median (ps)', '%+.1f' % statistics.median(values)),
        ('gap per endpoint, 95th percentile (ps)', '%+.1f' % percentile(values, 0.95)),
        ('gap per endpoint, largest magnitude (ps)', '%+.1f' % max(values, key=abs)),
        ('endpoints where the layout timer is more optimistic', sum(1 for value in values if value > 0.05)),
    ]
    width = max(len(row[0]) for row in rows)
    for label, value in rows:
        handle.write('%-*s  %10s\n' % (width, label, value))
    handle.write('\nLargest gaps (gap = layout timer less sign-off, ps)\n\n')
    handle.write('%8s %10s %10s  %s\n' % ('gap', 'layout', 'sign-off', 'endpoint'))
    for gap, pin in sorted(gaps, key=lambda item: -abs(item[0]))[:20]:
        handle.write('%+8.1f %10.1f %10.1f  %s\n' % (gap, layout[pin], signoff[pin], pin))
    handle.write('\n')
    return worst_common_layout - worst_common_signoff, statistics.median(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gap-dir', required=True, help='folder of the layout timer sessions')
    parser.add_argument('--signoff', required=True, help='sign-off run folder')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    signoff = {'SS': read_signoff(os.path.join(arguments.signoff, 'timing', 'func', 'SS', 'sta.tsv'), 'setup'),
               'FF': read_signoff(os.path.join(arguments.signoff, 'timing', 'func', 'FF', 'sta.tsv'), 'hold')}
    os.makedirs(arguments.out, exist_ok=True)
    summary = []
    with open(os.path.join(arguments.out, 'timer_gap.txt'), 'w') as handle:
        handle.write('Layout timer (final.odb with final.spef, one corner per session) against sign-off timing,\n'
                     'function mode, per endpoint. Gap = layout timer slack less sign-off slack, in ps.\n\n')
        for constraints in ('flow', 'func'):
            for corner, check in (('SS', 'setup'), ('FF', 'hold')):
                path = os.path.join(arguments.gap_dir, '%s_%s.tsv' % (constraints, corner))
                slacks, worst, macros, drivers = read_layout(path)
                signoff_slacks, signoff_worst, sinks = signoff[corner]
                title = '%s at %s, layout timer with %s.sdc' % (check.capitalize(), corner, constraints)
                worst_gap, median_gap = compare(handle, title, slacks, signoff_slacks, worst, signoff_worst)
                summary.append('%s: worst %.1f against %.1f ps, worst-slack gap %+.1f ps, median gap %+.1f ps'
                               % (title, worst, signoff_worst, worst_gap, median_gap))
                say(summary[-1])
                if constraints == 'func':
                    signoff[corner] = signoff[corner] + (macros, drivers)
    with open(os.path.join(arguments.out, 'timer_gap_summary.txt'), 'w') as handle:
        handle.write('\n'.join(summary) + '\n')

    # Macro clocks against the registers that feed them
    setup_slacks, _, setup_sinks, macros_ss, drivers_ss = signoff['SS']
    hold_slacks, _, hold_sinks, macros_ff, drivers_ff = signoff['FF']
    if not macros_ss or set(macros_ss) != set(macros_ff):
        fail('the macro clock arrivals of SS and FF do not name the same macros')
    rows = []
    for macro in sorted(macros_ss):
        pins = [pin for pin in setup_slacks if pin.startswith(macro + '/')]
        hold_pins = [pin for pin in hold_slacks if pin.startswith(macro + '/')]
        if not pins or not hold_pins:
            fail('no sign-off slack at the input pins of %s' % macro)
        mean_ss = statistics.mean(value for pin, value in drivers_ss[macro])
        mean_ff = statistics.mean(value for pin, value in drivers_ff[macro])
        signed_ss = [setup_sinks[pin] for pin, value in drivers_ss[macro] if pin in setup_sinks]
        rows.append((macro, macros_ss[macro], macros_ff[macro], len(drivers_ss[macro]), mean_ss, mean_ff,
                     statistics.mean(signed_ss) if signed_ss else float('nan'),
                     macros_ss[macro] - mean_ss, macros_ff[macro] - mean_ff,
                     min(setup_slacks[pin] for pin in pins), min(hold_slacks[pin] for pin in hold_pins)))
    header = ('macro', 'clk SS', 'clk FF', 'drivers', 'drv SS', 'drv FF', 'drv SS so', 'skew SS', 'skew FF',
              'setup SS', 'hold FF')
    with open(os.path.join(arguments.out, 'macro_clocks.txt'), 'w') as handle:
        handle.write('Macro clock arrivals against the registers that drive their inputs, in ps\n\n'
                     'clk SS and clk FF are the latest rising arrivals at the macro clock pin from the layout timer\n'
                     '(func.sdc, final.spef). drv SS and drv FF are the mean arrivals at the clock pins of the\n'
                     'registers in the fan-in of the macro inputs from the same sessions, drv SS so the same mean\n'
                     'from sign-off. setup SS and hold FF are the least slacks at the macro input pins from\n'
                     'sign-off timing (timing/func/SS and FF). skew is the macro clock less drv, same session.\n\n')
        width = max(len(row[0]) for row in rows)
        handle.write('%-*s %8s %8s %8s %8s %8s %10s %8s %8s %9s %8s\n' % ((width,) + header))
        for row in rows:
            handle.write('%-*s %8.1f %8.1f %8d %8.1f %8.1f %10.1f %8.1f %8.1f %9.1f %8.1f\n' % ((width,) + row))
    say('%d macros written to macro_clocks.txt' % len(rows))
    say('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
