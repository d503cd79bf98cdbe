#!/usr/bin/env python3
"""Global-route congestion by floorplan region, from the router's congestion report and the routed DEF's macros.

Each entry of the report is a gcell edge whose usage exceeds the router's adjusted capacity. The regions are the
routing strip north of the leaf macros, the north end (top quarter) and the rest of each lane channel, the bank
row, and the south band under it. Usage: congestion_map.py REPORT DEF LEF [LEF ...]
"""
import re
import sys


def macro_boxes(def_file, sizes):
    """Return the macros of a DEF as (name, master, x0, y0, x1, y1) in um."""
    units = 1000.0
    boxes = []
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r'^UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = float(match.group(1))
            match = pattern.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                boxes.append((name, master, x0, y0, x0 + width, y0 + height))
    return boxes


def main():
    if len(sys.argv) < 4:
        print('congestion_map: FAIL: usage: congestion_map.py REPORT DEF LEF [LEF ...]')
        return 1
    report, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for master, width, height in re.findall(r'^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S | re.M):
            sizes[master] = (float(width), float(height))
    boxes = macro_boxes(def_file, sizes)
    leaves = [box for box in boxes if 'half' in box[0]]
    if not leaves:
        print('congestion_map: FAIL: no leaf macros in %s' % def_file)
        return 1
    leaf_bottom = min(box[3] for box in leaves)
    leaf_top = max(box[5] for box in leaves)
    banks = [box for box in boxes if box not in leaves]
    bank_bottom = min(box[3] for box in banks) if banks else leaf_bottom
    north_end = leaf_top - (leaf_top - leaf_bottom) / 4
    channels = {}
    for box in leaves:
        lane = int(re.search(r'lane[^0-9]*(\d+)', box[0]).group(1))
        channels.setdefault(lane, []).append(box)
    spans = {}
    for lane, pair in channels.items():
        pair.sort(key=lambda box: box[2])
        spans[lane] = (pair[0][4], pair[1][2])

    counts = {}
    edges = 0
    excess = 0
    entry = None
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)', line)
            if match:
                entry = int(match.group(3))
                continue
            match = re.match(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
            if match:
                if entry is None:
                    print('congestion_map: FAIL: a box without its usage: %s' % line)
                    return 1
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                if y >= leaf_top:
                    region = 'routing strip north of the leaves'
                elif y >= leaf_bottom:
                    region = 'over the leaf macros'
                    for lane, (west, east) in spans.items():
                        if west <= x <= east:
                            region = 'lane %d channel, %s' % (lane, 'north end' if y >= north_end else 'below it')
                elif y >= bank_bottom:
                    region = 'bank row'
                else:
                    region = 'south band'
                total = counts.setdefault(region, [0, 0])
                total[0] += 1
                total[1] += entry
                edges += 1
                excess += entry
                entry = None
    print('congestion_map: %s, %d gcell edges over the adjusted capacity by %d tracks' % (report, edges, excess))
    for region in sorted(counts):
        print('  %-40s %5d edges %5d tracks' % (region, counts[region][0], counts[region][1]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
