#!/usr/bin/env python3
"""Hold and repair buffers of a routed layout by path class and stage"""
import argparse
import collections
import os
import re
import sys

KEY_PORTS = ('key_valid', 'key_data', 'key_tag')
AHB_PORTS = ('hresetn', 'hsel', 'haddr', 'htrans', 'hwrite', 'hsize', 'hwdata', 'hready')
HIGH_FANOUT = 16

# Same classes as the clock report, by instance name and master
NAMED_CLASSES = [
    (r'^clkbuf_', 'clock_buffer', r'^(BUF|CKINV|INV)'),
    (r'^hold[0-9]+$', 'hold', r'^(BUF|HB)'),
    (r'^key_pad[0-9]+$', 'hold', r'^(BUF|HB)'),
    (r'^spare_', 'spare', r'^(SDF|DFF|INV|BUF|NAND|NOR|AND|OR|AO|OA|A2O|O2A|MAJ|TIE|XOR|XNOR|HB)'),
    (r'^rebuffer[0-9]+$', 'repair', r'^(BUF|HB|INV|CKINV)'),
    (r'^load_slew[0-9]+$', 'repair', r'^(BUF|HB|INV)'),
    (r'^split[0-9]+$', 'repair', r'^(BUF|HB|INV)'),
    (r'^max_cap[0-9]+$', 'repair', r'^(BUF|HB|INV)'),
    (r'^wire[0-9]+$', 'repair', r'^(BUF|HB|INV)'),
    (r'^(input|output)[0-9]+$', 'port_buffer', r'^(BUF|HB)'),
    (r'^scan_(out|end)_buffer_[0-9]+$', 'port_buffer', r'^(BUF|HB)'),
    (r'^_[0-9]+__[0-9]+$', 'logic', r'^TIE'),
    (r'^(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_', 'tap', r'^TAPCELL'),
    (r'^FILLER_', 'fill', r'^(FILLER|DECAP)'),
    (r'^eco_clock_[0-9]+$', 'clock_buffer', r'^(BUF|CKINV|INV)'),
    (r'^eco_(cone|entry|readback)_', 'logic', r'^(?!SDF|DFF|ICG)'),
    (r'^eco_fill_', 'fill', r'^(FILLER|DECAP)'),
    (r'^eco14_', 'logic', r'^(?!SDF|DFF|ICG)'),
]
PASS_THROUGH = ('hold', 'repair', 'port_buffer')
MACRO_PINS = {'addr_in': 'address', 'wd_in': 'write data', 'we_in': 'write enable/mask', 'ce_in': 'chip enable',
              'clk': 'clock'}


def say(text):
    print('attribute_cells: %s' % text, flush=True)


def fail(text):
    say('FAIL: %s' % text)
    sys.exit(1)


def plain(name):
    return name.replace('\\', '')


def cell_class(name, master, is_macro):
    for pattern, label, masters in NAMED_CLASSES:
        if re.search(pattern, name):
            return label if re.search(masters, master) else None
    if not re.search(r'^_[0-9]+_$|\$_|\.', name):
        return None
    if is_macro:
        return 'macro'
    if re.match(r'(TAPCELL|FILLER|DECAP)', master):
        return None
    if master.startswith('ICG'):
        return 'clock_gate'
    if re.match(r'(SDF|DFF|DHL|DLL|ASYNC_DFF)', master):
        return 'flop'
    return 'logic'


def read_lef_pins(paths):
    directions = {}
    macros = set()
    for path in paths:
        if not os.path.isfile(path):
            fail('no LEF %s' % path)
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'CLASS' and macro and words[1] == 'BLOCK':
                    macros.add(macro)
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, macros


def def_statements(path, section):
    """Yield the statements of one DEF section, one string each"""
    if not os.path.isfile(path):
        fail('no DEF %s' % path)
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + ' '):
                    inside = True
                continue
            if line.startswith('END ' + section):
                return
            parts.append(line)
            if line.rstrip().endswith(';'):
                yield ' '.join(parts)
                parts = []
    if not inside:
        fail('no %s section in %s' % (section, path))
    fail('%s section of %s not closed' % (section, path))


def read_components(path):
    components = {}
    for statement in def_statements(path, 'COMPONENTS'):
        words = statement.split()
        if len(words) < 3 or words[0] != '-':
            fail('unparsed component in %s: %s' % (path, statement.strip()[:120]))
        components[plain(words[1])] = words[2]
    return components


def read_nets(path):
    """Return the connections of every signal net: list of (instance or PIN, pin)"""
    nets = {}
    for statement in def_statements(path, 'NETS'):
        head = re.split(r'\s\+\s|;', statement, maxsplit=1)[0]
        match = re.match(r'\s*-\s+(\S+)(.*)$', head, re.S)
        if not match:
            fail('unparsed net in %s: %s' % (path, statement.strip()[:120]))
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
        nets[plain(match.group(1))] = [(plain(instance), plain(pin)) for instance, pin in pins]
    return nets


def rank_label(instance):
    match = re.search(r'_rank(\d+)[\[$]', instance)
    if match:
        return 'rank %s' % match.group(1)
    if instance.startswith('u_result.'):
        return 'rank 11'
    return 'no rank, %s' % instance.split('.')[0].split('[')[0]


def macro_group(instance):
    if instance.startswith('u_level1.'):
        return 'level-1 node'
    if instance.startswith('u_level2.'):
        return 'level-2 node'
    if re.match(r'g_lane\[\d+\]\.u_lane\.u_half[01]_sram', instance):
        return 'lane rule'
    return 'unknown %s' % instance


def port_group(port):
    base = port.split('[')[0]
    if base in KEY_PORTS:
        return 'key'
    if base in AHB_PORTS:
        return 'AHB'
    return base


class Layout:
    def __init__(self, def_path, directions, block_masters):
        self.masters = read_components(def_path)
        self.nets = read_nets(def_path)
        say('%d instances and %d nets read from %s' % (len(self.masters), len(self.nets), def_path))
        self.classes = {}
        unclassified = []
        for name, master in self.masters.items():
            label = cell_class(name, master, master in block_masters)
            if label is None:
                unclassified.append('%s (%s)' % (name, master))
            self.classes[name] = label
        if unclassified:
            fail('%d cells in no class, first %s' % (len(unclassified), ', '.join(unclassified[:5])))

        # Driver and loads of each net, and the net on each pin
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == 'PIN':
                    if self.is_input_port(pin):
                        self.driver[net] = ('PIN', pin)
                    else:
                        self.loads[net].append(('PIN', pin))
                    continue
                master = self.masters.get(instance)
                if master is None:
                    fail('net %s names unknown instance %s' % (net, instance))
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    fail('no direction for pin %s of %s (%s)' % (pin, instance, master))
                self.pin_net[(instance, pin)] = net
                if direction == 'OUTPUT':
                    self.driver[net] = (instance, pin)
                elif direction == 'INPUT':
                    self.loads[net].append((instance, pin))
        self.outputs = {}
        for (instance, pin), net in self.pin_net.items():
            if directions[self.masters[instance]][pin] == 'OUTPUT':
                self.outputs.setdefault(instance, net)

    input_ports = None

    def is_input_port(self, name):
        return name.split('[')[0] in self.input_ports

    def is_flop(self, instance):
        return self.classes.get(instance) == 'flop'

    def input_net(self, instance, pin='A'):
        return self.pin_net.get((instance, pin))

    def root(self, net):
        """Walk back through buffers of the flow to the real driver"""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ('none', net)
            instance, pin = driver
            if instance != 'PIN' and self.classes[instance] in PASS_THROUGH:
                net = self.input_net(instance)
                continue
            return driver
        return ('none', net)

    def clock_of(self, flop, memo={}):
        net = self.input_net(flop, 'CLK')
        seen = set()
        while net is not None and net not in seen:
            if net in memo:
                return memo[net]
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == 'PIN':
                for item in seen:
                    memo[item] = pin
                return pin
            kind = self.classes[instance]
            if kind == 'clock_gate':
                net = self.input_net(instance, 'CLK')
            elif kind in ('clock_buffer',) + PASS_THROUGH:
                net = self.input_net(instance)
            else:
                break
        fail('no clock port behind %s/CLK' % flop)


def sink_kind(layout, instance, pin):
    """Kind of an end pin that no flow buffer passes on"""
    if instance == 'PIN':
        return ('output port', port_group(pin))
    kind = layout.classes[instance]
    master = layout.masters[instance]
    if kind == 'macro':
        if pin.split('[')[0] not in MACRO_PINS:
            fail('unknown macro pin %s/%s' % (instance, pin))
        return ('macro', macro_group(instance), MACRO_PINS[pin.split('[')[0]])
    if kind == 'flop':
        if pin == 'SI' and master.startswith('SDFH'):
            return ('scan', layout.clock_of(instance))
        if pin == 'D':
            return ('register', rank_label(instance))
        if pin == 'SE':
            return ('scan enable',)
        return ('flop pin', pin)
    if kind == 'clock_gate':
        return ('clock gate', pin)
    return None


def end_kinds(layout, net, memo, through_logic):
    """Kinds of the end pins behind a net, through flow buffers and, if asked, logic"""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    kinds = set()
    for instance, pin in layout.loads.get(net, []):
        if instance != 'PIN' and layout.classes[instance] in PASS_THROUGH:
            output = layout.outputs.get(instance)
            if output is not None:
                kinds |= end_kinds(layout, output, memo, through_logic)
            continue
        kind = sink_kind(layout, instance, pin)
        if kind is not None:
            kinds.add(kind)
        elif through_logic:
            output = layout.outputs.get(instance)
            if output is None:
                kinds.add(('logic', 'no output'))
            else:
                kinds |= end_kinds(layout, output, memo, through_logic)
        else:
            kinds.add(('logic input',))
    memo[net] = frozenset(kinds)
    return memo[net]


def end_count(layout, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = 0
    count = 0
    for instance, pin in layout.loads.get(net, []):
        if instance != 'PIN' and layout.classes[instance] in PASS_THROUGH and instance in layout.outputs:
            count += end_count(layout, layout.outputs[instance], memo)
        else:
            count += 1
    memo[net] = count
    return count


def hold_label(kind, root):
    if kind[0] == 'scan':
        return 'scan QN->SI, %s' % kind[1]
    if kind[0] == 'macro':
        return 'macro input, %s, %s' % (kind[1], kind[2])
    if root[0] == 'PIN' and port_group(root[1]) == 'key':
        return 'key ports'
    if root[0] == 'PIN' and port_group(root[1]) == 'AHB':
        return 'AHB ports'
    if kind[0] == 'register':
        if root[0] == 'PIN':
            return 'other, from port %s' % port_group(root[1])
        return 'register to register, %s' % kind[1]
    return 'other, %s' % ' '.join(kind)


def repair_label(layout, kinds, root, fanout):
    if root[0] == 'PIN' and root[1] == 'scan_en':
        return 'scan_en tree'
    if fanout >= HIGH_FANOUT:
        return 'high-fanout net'
    names = set()
    for kind in kinds:
        if kind[0] == 'register':
            names.add('flop D')
        elif kind[0] == 'scan':
            names.add('flop SI')
        elif kind[0] == 'macro':
            names.add('macro input')
        elif kind[0] == 'output port':
            names.add('output port')
        else:
            names.add(kind[0])
    return names.pop() if len(names) == 1 else 'mixed (%s)' % ', '.join(sorted(names))


def first_stage(name, stage_names, labels):
    """Stage where the name last came in and stayed to the end"""
    created = None
    for label in reversed(labels):
        if name in stage_names[label]:
            created = label
        else:
            break
    return created


def table(handle, title, rows, header):
    handle.write('%s\n\n' % title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = '  '.join('%-*s' % (widths[0], header[0]) if column == 0 else '%*s' % (widths[column], header[column])
                     for column in range(len(header)))
    handle.write(line + '\n' + '-' * len(line) + '\n')
    for row in rows:
        handle.write('  '.join('%-*s' % (widths[0], row[0]) if column == 0 else '%*s' % (widths[column], row[column])
                               for column in range(len(row))) + '\n')
    handle.write('\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start-dir', required=True)
    parser.add_argument('--start-stages', required=True)
    parser.add_argument('--pnr-dir', required=True)
    parser.add_argument('--pnr-stages', required=True)
    parser.add_argument('--pnr-label', default='')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    # Read the layout under study
    directions, block_masters = read_lef_pins(arguments.lef)
    layout_def = os.path.join(arguments.pnr_dir, 'final.def')
    Layout.input_ports = set()
    for statement in def_statements(layout_def, 'PINS'):
        match = re.match(r'\s*-\s+(\S+).*DIRECTION\s+(\w+)', statement, re.S)
        if not match:
            fail('unparsed pin in %s: %s' % (layout_def, statement.strip()[:120]))
        if match.group(2) == 'INPUT':
            Layout.input_ports.add(plain(match.group(1)).split('[')[0])
    layout = Layout(layout_def, directions, block_masters)

    # Names of every stage, in flow order
    labels = []
    stage_names = {}
    for folder, stages, prefix in ((arguments.start_dir, arguments.start_stages.split(), ''),
                                   (arguments.pnr_dir, arguments.pnr_stages.split(), arguments.pnr_label)):
        for stage in stages:
            path = os.path.join(folder, stage + '.def')
            if not os.path.isfile(path):
                say('no %s, stage %s left out' % (path, stage))
                continue
            label = prefix + stage if not prefix else '%s %s' % (prefix, stage)
            stage_names[label] = read_components(path)
            labels.append(label)
            say('stage %s: %d instances' % (label, len(stage_names[label])))
    if not labels or not any(label.endswith('final') for label in labels[-1:]):
        fail('the stage list must end with the final layout of %s' % arguments.pnr_dir)

    # Sort every hold and repair buffer
    os.makedirs(arguments.out, exist_ok=True)
    logic_memo = {}
    buffer_memo = {}
    count_memo = {}
    rows = []
    for name in sorted(layout.masters):
        kind = layout.classes[name]
        if kind not in ('hold', 'repair'):
            rows.append((name, layout.masters[name], kind, '', '', ''))
            continue
        stage = first_stage(name, stage_names, labels)
        if stage is None:
            fail('%s is in the layout but not in its final stage' % name)
        output = layout.outputs.get(name)
        if output is None:
            fail('%s drives no net' % name)
        root = layout.root(layout.input_net(name))
        if kind == 'hold':
            kinds = end_kinds(layout, output, logic_memo, True)
            if not kinds:
                fail('hold buffer %s reaches no end pin' % name)
            found = sorted({hold_label(item, root) for item in kinds})
            detail = found[0] if len(found) == 1 else 'mixed: ' + ' + '.join(found)
        else:
            kinds = end_kinds(layout, output, buffer_memo, False)
            root_net = layout.input_net(name)
            while True:
                driver = layout.driver.get(root_net)
                if driver is None or driver[0] == 'PIN' or layout.classes[driver[0]] not in PASS_THROUGH:
                    break
                root_net = layout.input_net(driver[0])
            detail = repair_label(layout, kinds, root, end_count(layout, root_net, count_memo))
        prefix = re.sub(r'[0-9]+$', '', name)
        if re.match(r'(INV|CKINV)', layout.masters[name]):
            prefix += ' (inverter)'
        rows.append((name, layout.masters[name], kind, stage, prefix, detail))

    with open(os.path.join(arguments.out, 'cells.tsv'), 'w') as handle:
        handle.write('instance\tcell\tclass\tstage\tkind\tpath_class\n')
        for row in rows:
            handle.write('\t'.join(row) + '\n')

    # Tables
    holds = [row for row in rows if row[2] == 'hold']
    repairs = [row for row in rows if row[2] == 'repair']
    say('%d hold buffers and %d repair buffers sorted' % (len(holds), len(repairs)))

    def grouped(items, key):
        counter = collections.Counter(key(row) for row in items)
        return sorted(counter.items(), key=lambda entry: (-entry[1], entry[0]))

    def coarse(detail):
        if detail.startswith('mixed'):
            return 'mixed'
        if detail.startswith('macro input'):
            return 'macro input'
        if detail.startswith('register to register'):
            return 'register to register'
        if detail.startswith('scan QN->SI'):
            return 'scan QN->SI'
        if detail.startswith('other'):
            return 'other'
        return detail

    with open(os.path.join(arguments.out, 'hold_buffers.txt'), 'w') as handle:
        handle.write('Hold buffers of %s by the class of path they pad\n\n' % layout_def)
        total = len(holds)
        table(handle, 'By class', [(label, count, '%.1f%%' % (100.0 * count / total))
                                   for label, count in grouped(holds, lambda row: coarse(row[5]))],
              ('class', 'buffers', 'share'))
        table(handle, 'By class in detail', [(label, count) for label, count in grouped(holds, lambda row: row[5])
                                              if not label.startswith('mixed')], ('class', 'buffers'))
        table(handle, 'Mixed, by the classes of their end pins',
              [(label[7:], count) for label, count in grouped(holds, lambda row: row[5]) if label.startswith('mixed')],
              ('classes', 'buffers'))
        table(handle, 'By stage of creation', [(label, sum(1 for row in holds if row[3] == label))
                                               for label in labels], ('stage', 'buffers'))
        table(handle, 'Masters', [(label, count) for label, count in grouped(holds, lambda row: row[1])],
              ('cell', 'buffers'))

    with open(os.path.join(arguments.out, 'repair_buffers.txt'), 'w') as handle:
        handle.write('Timing-repair buffers of %s by stage, kind and net\n\n' % layout_def)
        table(handle, 'By stage and name', [(label, *[sum(1 for row in repairs if row[3] == label and
                                                          row[4].split()[0] == prefix)
                                                      for prefix in ('load_slew', 'rebuffer', 'split')],
                                             sum(1 for row in repairs if row[3] == label and 'inverter' in row[4]),
                                             sum(1 for row in repairs if row[3] == label))
                                            for label in labels],
              ('stage', 'load_slew', 'rebuffer', 'split', 'inverters', 'all'))
        table(handle, 'By the net they drive', [(label, count) for label, count in grouped(repairs, lambda row: row[5])],
              ('net', 'buffers'))
        table(handle, 'By stage and net', [('%s, %s' % key, count) for key, count in
                                           grouped(repairs, lambda row: (row[3], row[5]))], ('stage, net', 'buffers'))
        table(handle, 'Masters', [(label, count) for label, count in grouped(repairs, lambda row: row[1])],
              ('cell', 'buffers'))

    # Masters that placement's dont-use list bars
    barred = [row for row in rows if re.search(r'x1p|xp', row[1]) and row[2] not in ('tap', 'fill', 'macro')]
    with open(os.path.join(arguments.out, 'barred_masters.txt'), 'w') as handle:
        handle.write('Cells on x1p and xp masters in %s\n\n' % layout_def)
        table(handle, 'By class', [(label, count) for label, count in grouped(barred, lambda row: row[2])],
              ('class', 'cells'))
        table(handle, 'By class and stage of creation (hold and repair buffers only)',
              [('%s, %s' % key, count) for key, count in grouped(
                  [row for row in barred if row[3]], lambda row: (row[2], row[3]))], ('class, stage', 'cells'))
        table(handle, 'Standard cells on x1p and xp masters in each stage',
              [(label, sum(1 for name, master in stage_names[label].items()
                           if re.search(r'x1p|xp', master) and not re.match(r'(FILLER|DECAP|TAPCELL)', master)))
               for label in labels], ('stage', 'cells'))
        table(handle, 'Masters', [(label, count) for label, count in grouped(barred, lambda row: row[1])],
              ('cell', 'cells'))
    say('%d cells on x1p or xp masters' % len(barred))
    say('wrote cells.tsv, hold_buffers.txt, repair_buffers.txt and barred_masters.txt in %s' % arguments.out)
    say('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
