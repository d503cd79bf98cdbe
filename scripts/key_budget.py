#!/usr/bin/env python3
"""Key input budget"""
import argparse
import gzip
import re
import sys

PERIOD = 909.0
PORT_SKEW_LIMIT = 45.45
LIBERTY = '/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_%s_%sVT_%s_nldm_%s.lib.gz'
CANDIDATES = [('BUFx2_ASAP7_75t_L', 'INVBUF', 'L', '220122'),
              ('HB1xp67_ASAP7_75t_L', 'INVBUF', 'L', '220122'),
              ('HB2xp67_ASAP7_75t_L', 'INVBUF', 'L', '220122'),
              ('HB3xp67_ASAP7_75t_L', 'INVBUF', 'L', '220122'),
              ('HB4xp67_ASAP7_75t_L', 'INVBUF', 'L', '220122')]
ROW = re.compile(r'^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?')


def say(text):
    print('key_budget: %s' % text, flush=True)


def fail(text):
    say('FAIL: %s' % text)
    sys.exit(1)


def split_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))
    derated, _, plain = text.partition('\nwithout derates')
    first = derated.find('Startpoint:')
    if first < 0:
        fail('no path in %s' % path)
    derated = derated[first:]
    end = derated.find('slack (')
    if end < 0:
        fail('no slack line in %s' % path)
    return derated[:derated.find('\n', end)], plain if 'Startpoint:' in plain else None


def parse_path(text, source):
    """Split one full_clock_expanded report into its terms, in ps."""
    lines = text.splitlines()
    start = re.search(r'Startpoint: (\S+)', text).group(1)
    end = re.search(r'Endpoint: (\S+)', text).group(1)
    setup = 'Path Type: max' in text
    path = {'start': start, 'end': end, 'setup': setup, 'source': source, 'pads': [], 'wire': 0.0,
            'other': 0.0, 'port_buffer': 0.0, 'port_drive': 0.0}
    section = 'launch'
    last_pin = None
    for line in lines:
        if 'input external delay' in line:
            numbers = re.findall(r'-?[\d.]+', line)
            path['input_delay'] = float(numbers[0])
            path['reference_pin'], path['reference'] = last_pin
            section = 'data'
            continue
        if 'data arrival time' in line and section == 'data':
            path['arrival'] = float(line.split()[0])
            section = 'capture'
            continue
        for label, key in (('clock uncertainty', 'uncertainty'), ('clock reconvergence pessimism', 'crpr'),
                           ('library setup time', 'library'), ('library hold time', 'library')):
            if label in line:
                path[key] = float(line.split()[0])
        if 'slack (' in line:
            path['slack'] = float(line.split()[0])
        match = ROW.match(line)
        if not match:
            continue
        fanout, delay, time, name, master = match.group(1), float(match.group(4)), float(match.group(5)), \
            match.group(7), match.group(8)
        if section in ('launch', 'capture'):
            last_pin = (name, time)
            if section == 'capture' and name.endswith('/CLK'):
                path['capture_pin'], path['capture'] = name, time - (PERIOD if setup else 0.0)
            continue
        instance = name.rsplit('/', 1)[0]
        if '/' not in name:
            path['port_drive'] += delay
        elif fanout is None:
            path['wire'] += delay
        elif instance.startswith('input'):
            path['port_buffer'] += delay
            path['port_buffer_master'] = master
        elif instance.startswith(('hold', 'key_pad')):
            path['pads'].append((instance, master, delay))
        else:
            path['other'] += delay
    for key in ('input_delay', 'arrival', 'capture', 'uncertainty', 'library', 'slack'):
        if key not in path:
            fail('no %s in the path of %s' % (key.replace('_', ' '), source))
    path.setdefault('crpr', 0.0)
    path['padding'] = sum(pad[2] for pad in path['pads'])
    # Positive offset: the capture register is clocked before the reference pin
    path['offset'] = path['reference'] - path['capture']
    return path


def check_sum(path):
    data = path['port_drive'] + path['port_buffer'] + path['padding'] + path['wire'] + path['other']
    if path['setup']:
        slack = PERIOD - path['offset'] - path['input_delay'] - data + path['uncertainty'] + path['library'] + path['crpr']
    else:
        slack = path['offset'] + path['input_delay'] + data - path['uncertainty'] - path['library'] - path['crpr']
    if abs(slack - path['slack']) > 0.1:
        fail('terms of %s add to %.2f ps, report says %.2f ps' % (path['source'], slack, path['slack']))


def read_arrivals(path):
    """Midway clock arrival (ps) of every core_clk register, from sign-off facts or a .sinks file."""
    arrivals = {}
    reference = None
    try:
        handle = open(path)
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))
    with handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink' and len(fields) == 4 and '/' not in fields[1]:
                if fields[1] == 'core_clk':
                    arrivals[fields[2]] = float(fields[3]) * 1000.0
            elif fields[0] == 'sink' and len(fields) == 4:
                arrivals[fields[1]] = (float(fields[2]) + float(fields[3])) / 2.0
            elif fields[0] == 'reference' and fields[1] == 'core_clk':
                reference = fields[2]
    if not arrivals:
        fail('no core_clk sink in %s' % path)
    return arrivals, reference


def signoff_key_slack(path, check):
    worst = None
    try:
        handle = open(path)
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))
    with handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[2] != check or len(fields) < 7:
                continue
            if re.match(r'key_(valid|data|tag)', fields[6]) and fields[5].startswith('u_key_port.') \
                    and 'rank1' in fields[5]:
                slack = float(fields[4]) * 1000.0
                worst = slack if worst is None else min(worst, slack)
    return worst


def table_lookup(text, cell, pin_block):
    """Mean of cell_rise and cell_fall of a cell at the given slew and load."""
    start = text.find('cell (%s)' % cell)
    if start < 0:
        fail('no cell %s in the Liberty' % cell)
    body = text[start:text.find('\n  cell (', start + 10)]
    slew, load = pin_block
    values = []
    for kind in ('cell_rise', 'cell_fall'):
        table = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^)]*)\)', body)
        if not table:
            fail('no %s table of %s' % (kind, cell))
        index_1 = [float(x) for x in table.group(1).split(',')]
        index_2 = [float(x) for x in table.group(2).split(',')]
        rows = [[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]+)"', table.group(3))]
        values.append(bilinear(index_1, index_2, rows, slew, load))
    return sum(values) / 2.0


def bilinear(index_1, index_2, rows, x, y):
    def bracket(index, value):
        for i in range(len(index) - 1):
            if value <= index[i + 1]:
                return i
        return len(index) - 2
    i, j = bracket(index_1, x), bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * ty
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * ty
    return low + (high - low) * tx


def candidate_ratios():
    ratios = {}
    texts = {}
    for cell, group, vt, date in CANDIDATES:
        delays = {}
        # Slew and load of the padding on the key paths (about 15 ps and 0.6 fF)
        for corner in ('SS', 'FF'):
            name = LIBERTY % (group, vt, corner, date)
            if name not in texts:
                try:
                    texts[name] = gzip.open(name, 'rt').read()
                except OSError as error:
                    fail('cannot read %s: %s' % (name, error))
            delays[corner] = table_lookup(texts[name], cell, (15.0, 0.6))
        ratios[cell] = (delays['SS'], delays['FF'], delays['SS'] / delays['FF'])
    return ratios


def print_budget(run, setup, hold, arrivals):
    rows = []
    for path, corner in ((setup, 'SS'), (hold, 'FF')):
        mid, reference = arrivals[corner]
        mean = sum(mid.values()) / len(mid)
        capture_mid = mid.get(path['capture_pin'])
        reference_mid = mid.get(path['reference_pin'])
        path['mean'] = mean
        path['from_mean'] = None if capture_mid is None else mean - capture_mid
        path['reference_from_mean'] = None if reference_mid is None else mean - reference_mid
        rows.append(path)
    say('%s: setup %s to %s, hold %s to %s' % (run, setup['start'], setup['end'], hold['start'], hold['end']))

    def cell(value):
        return '%.1f' % value if value is not None else 'n/a'
    print('\n%s key path budget (ps)' % run)
    print('%-44s %12s %12s' % ('Term', 'SS setup', 'FF hold'))
    lines = [
        ('Worst path', setup['start'], hold['start']),
        ('Reference pin clock arrival (in the path)', cell(setup['reference']), cell(hold['reference'])),
        ('Input delay from the reference pin', cell(setup['input_delay']), cell(hold['input_delay'])),
        ('Port pin and drive', cell(setup['port_drive']), cell(hold['port_drive'])),
        ('Port buffer (%s)' % setup.get('port_buffer_master', ''), cell(setup['port_buffer']), cell(hold['port_buffer'])),
    ]
    for index in range(max(len(setup['pads']), len(hold['pads']))):
        label = []
        values = []
        for path in (setup, hold):
            if index < len(path['pads']):
                label.append(path['pads'][index][1].replace('_ASAP7_75t', ''))
                values.append(cell(path['pads'][index][2]))
            else:
                values.append('-')
        lines.append(('Padding %d (%s)' % (index + 1, ' / '.join(label)), values[0], values[1]))
    lines += [
        ('Padding total', cell(setup['padding']), cell(hold['padding'])),
        ('Other cells', cell(setup['other']), cell(hold['other'])),
        ('Wire', cell(setup['wire']), cell(hold['wire'])),
        ('Capture register clock arrival (in the path)', cell(setup['capture']), cell(hold['capture'])),
        ('Offset E from the reference pin (early +)', cell(setup['offset']), cell(hold['offset'])),
        ('Mean core_clk arrival (midway)', cell(setup['mean']), cell(hold['mean'])),
        ('Register offset from the mean (early +)', cell(setup['from_mean']), cell(hold['from_mean'])),
        ('Reference pin offset from the mean', cell(setup['reference_from_mean']), cell(hold['reference_from_mean'])),
        ('Part of E due to the derates', cell(setup.get('derate_part')), cell(hold.get('derate_part'))),
        ('Uncertainty', cell(setup['uncertainty']), cell(hold['uncertainty'])),
        ('Library setup / hold time', cell(setup['library']), cell(hold['library'])),
        ('Slack', cell(setup['slack']), cell(hold['slack'])),
    ]
    for label, left, right in lines:
        print('%-44s %12s %12s' % (label, left, right))


def fit(runs, ratios, aim_low, aim_high):
    """Choose the offset and the padding for the hold aim and predict the rank 1 setup slack."""
    print('\nModel of the key path')
    print('S_ss = A - e - d_ss - P_ss   and   H_ff = e / r_clk - d_ff + P_ff + B')
    print('%-10s %8s %8s %8s %8s %8s %8s %8s %8s' % ('Run', 'A', 'B', 'e', 'd_ss', 'd_ff', 'r_clk', 'r_pad', 'P_ss'))
    models = []
    for run, setup, hold in runs:
        if setup.get('plain') is None or hold.get('plain') is None:
            say('%s has no path without derates, left out of the model' % run)
            continue
        e = setup['plain']['offset']
        d_ss = setup['offset'] - e
        d_ff = hold['plain']['offset'] - hold['offset']
        r_clk = setup['plain']['reference'] / hold['plain']['reference']
        r_pad = setup['padding'] / hold['padding'] if hold['padding'] else float('nan')
        a = PERIOD - setup['input_delay'] - setup['port_drive'] - setup['port_buffer'] - setup['wire'] \
            - setup['other'] + setup['uncertainty'] + setup['library'] + setup['crpr']
        b = hold['input_delay'] + hold['port_drive'] + hold['port_buffer'] + hold['wire'] + hold['other'] \
            - hold['uncertainty'] - hold['library'] - hold['crpr']
        predicted = a - e - d_ss - setup['padding']
        if abs(predicted - setup['slack']) > 0.2:
            fail('model of %s gives %.1f ps of setup against %.1f ps' % (run, predicted, setup['slack']))
        print('%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.2f %8.2f %8.1f' % (run, a, b, e, d_ss, d_ff, r_clk, r_pad, setup['padding']))
        models.append((run, a, b, d_ss, d_ff, r_clk, setup))

    print('\nPadding candidates at 15 ps input slew and 0.6 fF')
    print('%-22s %8s %8s %8s' % ('Cell', 'SS ps', 'FF ps', 'SS/FF'))
    for cell_name, (ss, ff, ratio) in sorted(ratios.items(), key=lambda item: item[1][2]):
        print('%-22s %8.1f %8.1f %8.2f' % (cell_name, ss, ff, ratio))

    print('\nChoice for a hold aim of %.0f to %.0f ps at FF, register within %.2f ps of the mean' % (aim_low, aim_high, PORT_SKEW_LIMIT))
    print('%-10s %-22s %6s %10s %10s %10s %10s %10s' % ('Run', 'Padding', 'Aim', 'e (SS)', 'From mean', 'P_ff', 'P_ss', 'Setup'))
    results = []
    for run, a, b, d_ss, d_ff, r_clk, setup in models:
        reference_from_mean = setup['reference_from_mean'] or 0.0
        for cell_name, (ss, ff, r_pad) in ratios.items():
            for aim in (aim_low, aim_high):
                best = None
                # Sweep the underated SS offset e over the range that keeps the register near the mean
                steps = int(2 * PORT_SKEW_LIMIT * 10)
                for step in range(steps + 1):
                    e = -PORT_SKEW_LIMIT + step / 10.0
                    from_mean = e + reference_from_mean
                    if abs(from_mean) > PORT_SKEW_LIMIT:
                        continue
                    pad_ff = aim - b - e / r_clk + d_ff
                    if pad_ff < 0:
                        continue
                    slack = a - e - d_ss - r_pad * pad_ff
                    if best is None or slack > best[0]:
                        best = (slack, e, from_mean, pad_ff, r_pad * pad_ff)
                if best:
                    results.append((run, cell_name, aim) + best)
                    print('%-10s %-22s %6.1f %10.1f %10.1f %10.1f %10.1f %10.1f' % (run, cell_name, aim, best[1], best[2], best[3], best[4], best[0]))
    return results


def main():
    parser = argparse.ArgumentParser(usage='key_budget.py --run NAME SETUP_RPT HOLD_RPT SS_ARRIVALS FF_ARRIVALS '
                                     '[--signoff NAME SS_FACTS FF_FACTS] [--run ...]')
    parser.add_argument('--run', nargs=5, action='append', required=True,
                        metavar=('NAME', 'SETUP_RPT', 'HOLD_RPT', 'SS_ARRIVALS', 'FF_ARRIVALS'))
    parser.add_argument('--signoff', nargs=3, action='append', default=[], metavar=('NAME', 'SS_FACTS', 'FF_FACTS'))
    parser.add_argument('--aim', nargs=2, type=float, default=[12.0, 15.0])
    arguments = parser.parse_args()

    runs = []
    for name, setup_report, hold_report, ss_arrivals, ff_arrivals in arguments.run:
        paths = []
        for report in (setup_report, hold_report):
            say('reading %s' % report)
            derated, plain = split_paths(report)
            path = parse_path(derated, report)
            check_sum(path)
            if plain:
                path['plain'] = parse_path(plain[plain.find('Startpoint:'):], report + ' without derates')
                path['derate_part'] = path['offset'] - path['plain']['offset']
            paths.append(path)
        if not paths[0]['setup'] or paths[1]['setup']:
            fail('%s: give the SS setup report first and the FF hold report second' % name)
        arrivals = {}
        for corner, source in (('SS', ss_arrivals), ('FF', ff_arrivals)):
            say('reading clock arrivals %s' % source)
            arrivals[corner] = read_arrivals(source)
        print_budget(name, paths[0], paths[1], arrivals)
        runs.append((name, paths[0], paths[1]))

    for name, ss_facts, ff_facts in arguments.signoff:
        setup = signoff_key_slack(ss_facts, 'setup')
        hold = signoff_key_slack(ff_facts, 'hold')
        if setup is None or hold is None:
            fail('no key port slack in %s or %s' % (ss_facts, ff_facts))
        print('\n%s sign-off key port slack: setup %.1f ps at SS, hold %.1f ps at FF' % (name, setup, hold))

    say('reading the padding candidates from the Liberty')
    fit(runs, candidate_ratios(), *arguments.aim)
    say('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
