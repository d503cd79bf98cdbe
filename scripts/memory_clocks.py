#!/usr/bin/env python3
"""Memory clocks and their slack"""
import argparse
import re
import sys

GOAL = 20.0
NAME = r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?'


def say(text):
    print('memory_clocks: %s' % text, flush=True)


def fail(text):
    say('FAIL: %s' % text)
    sys.exit(1)


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))


def read_macro_clocks(path):
    memories = {}
    with open_or_fail(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 11 and fields[0].endswith('u_macro'):
                memories[fields[0]] = {'clock': float(fields[1]), 'drivers': int(fields[3]),
                                       'drivers_mean': float(fields[4]), 'drivers_mean_signoff': float(fields[6])}
    if len(memories) != 21:
        fail('%d memories in %s, expected 21' % (len(memories), path))
    return memories


def read_slacks(path, memories):
    for memory in memories.values():
        memory['slack_in'] = memory['slack_out'] = None
    lines = 0
    with open_or_fail(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max' or len(fields) < 7:
                continue
            lines += 1
            slack = float(fields[4]) * 1000.0
            end, start = fields[5].rsplit('/', 1)[0], fields[6].rsplit('/', 1)[0]
            if end in memories:
                memory = memories[end]
                memory['slack_in'] = slack if memory['slack_in'] is None else min(memory['slack_in'], slack)
            if start in memories:
                memory = memories[start]
                memory['slack_out'] = slack if memory['slack_out'] is None else min(memory['slack_out'], slack)
    if lines == 0:
        fail('no setup slack in %s' % path)
    for name, memory in memories.items():
        if memory['slack_in'] is None:
            fail('no setup slack into %s in %s' % (name, path))
        # Each endpoint keeps only its worst path, so a memory that starts none of them has no figure out.
        if memory['slack_out'] is None:
            say('%s starts no worst path of an endpoint, slack out not known' % name)


def read_netlist(path, memories):
    """Nets driven by each cell (output pin Y) and the instances on each net."""
    text = open_or_fail(path).read()
    drives = {}
    loads = {}
    memory_nets = {}
    masters = {}
    for match in re.finditer(r'^\s*(\w+)\s+(' + NAME + r')\s*\((.*?)\);', text, re.M | re.S):
        master, instance, body = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        masters[instance] = master
        if instance in memories:
            for net in re.findall(NAME, re.sub(r'\.\w+\(', ' ', body)):
                memory_nets.setdefault(net, set()).add(instance)
            continue
        for pin, net in re.findall(r'\.(\w+)\((' + NAME + r')\s*\)', body):
            if pin == 'Y':
                drives[instance] = net
            else:
                loads.setdefault(net, []).append(instance)
    if not memory_nets:
        fail('no memory found in %s' % path)
    return masters, drives, loads, memory_nets


def memory_of(buffer, masters, drives, loads, memory_nets):
    """Follow a hold buffer through the hold buffers after it to the memory whose input it pads, if any."""
    seen = set()
    queue = [buffer]
    found = set()
    while queue:
        instance = queue.pop()
        if instance in seen:
            continue
        seen.add(instance)
        net = drives.get(instance)
        if net is None:
            continue
        found |= memory_nets.get(net, set())
        for load in loads.get(net, []):
            if load.startswith('hold'):
                queue.append(load)
    return found


def main():
    parser = argparse.ArgumentParser(usage='memory_clocks.py MACRO_CLOCKS SS_FACTS CELLS_TSV NETLIST [--gap PS]')
    parser.add_argument('macro_clocks', help='macro_clocks.txt of the attribution')
    parser.add_argument('ss_facts', help="sign-off's sta.tsv, function mode at SS")
    parser.add_argument('cells', help='cells.tsv of the attribution')
    parser.add_argument('netlist', help='routed netlist (final.v)')
    parser.add_argument('--gap', type=float, default=10.0, help='timer gap at sign-off, ps')
    arguments = parser.parse_args()

    memories = read_macro_clocks(arguments.macro_clocks)
    say('%d memories read from %s' % (len(memories), arguments.macro_clocks))
    read_slacks(arguments.ss_facts, memories)
    say('least setup slack into and out of every memory read from %s' % arguments.ss_facts)

    holds = []
    with open_or_fail(arguments.cells) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 3 and fields[2] == 'hold':
                holds.append(fields[0])
    if not holds:
        fail('no hold buffer in %s' % arguments.cells)
    say('%d hold buffers in %s, tracing them in %s' % (len(holds), arguments.cells, arguments.netlist))
    masters, drives, loads, memory_nets = read_netlist(arguments.netlist, memories)
    for memory in memories.values():
        memory['holds'] = 0
    placed = 0
    for buffer in holds:
        if buffer not in drives:
            fail('hold buffer %s not in %s' % (buffer, arguments.netlist))
        for name in memory_of(buffer, masters, drives, loads, memory_nets):
            memories[name]['holds'] += 1
            placed += 1
    say('%d hold buffers pad memory inputs' % placed)

    print('\nMemory clocks at SS (ps); the clock is the layout timer\'s, the slacks are sign-off\'s')
    print('%-38s %7s %8s %7s %8s %8s %6s %8s %8s' % ('Memory', 'Clock', 'Drivers', 'Offset', 'In', 'Out', 'Holds',
                                                 'Earlier', 'Clock'))
    floor = GOAL + arguments.gap
    for name in sorted(memories):
        memory = memories[name]
        offset = memory['clock'] - memory['drivers_mean']
        earlier = max(0.0, memory['slack_in'] - floor)
        out = 'n/a' if memory['slack_out'] is None else '%+.1f' % memory['slack_out']
        print('%-38s %7.1f %8.1f %+7.1f %+8.1f %8s %6d %8.1f %8.1f' % (
            name, memory['clock'], memory['drivers_mean'], offset, memory['slack_in'], out,
            memory['holds'], earlier, memory['clock'] - earlier))
    print('\nEarlier: how far the clock can move earlier with +%.1f ps (goal +%.1f, gap %.1f) left at the inputs'
          % (floor, GOAL, arguments.gap))
    say('PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
