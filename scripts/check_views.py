#!/usr/bin/env python3
# Hand-off view check

import os
import re
import sys

NAME = "check_views"
failures = []


def report(ok, text):
    if ok:
        print("%s: pass: %s" % (NAME, text))
    else:
        print("%s: FAIL: %s" % (NAME, text))
        failures.append(text)


def finish():
    if failures:
        print("%s: FAIL: %d problem(s), first: %s" % (NAME, len(failures), failures[0]))
        sys.exit(1)
    print("%s: PASS: every file present, abstract, clock pins, pin order and layout agree with the netlist" % NAME)
    sys.exit(0)


if len(sys.argv) not in (4, 5, 6) or (len(sys.argv) == 6 and sys.argv[5] not in ("places", "order")):
    sys.exit("usage: check_views.py VIEWS_DIR DESIGN RELEASE_DIR [REFERENCE_PIN_ORDER [places|order]]")
views_dir, design, release = sys.argv[1:4]
reference = sys.argv[4] if len(sys.argv) >= 5 else ""
keep = sys.argv[5] if len(sys.argv) == 6 else "places"
corners = ["SS", "TT", "FF"]
modes = ["func", "shift"]
expected = ["%s.%s" % (design, kind) for kind in ("lef", "gds", "v", "spef")]
expected += ["%s_%s.lib" % (design, corner) for corner in corners]
expected += ["%s.sdc" % mode for mode in modes]
expected += ["pin_order.txt", "release_memories.tcl"]

# Check that every view is there and not empty
print("%s: checking %s" % (NAME, views_dir))
for name in expected:
    path = os.path.join(views_dir, name)
    report(os.path.isfile(path) and os.path.getsize(path) > 0, "%s present and not empty" % name)
if failures:
    finish()

# Read the ports of the top module
ports = {}
with open(os.path.join(views_dir, design + ".v")) as handle:
    text = handle.read()
module = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(design), text, re.S | re.M)
if module is None:
    report(False, "no module %s in %s.v" % (design, design))
    finish()
for direction, low, high, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
    for port in (name.strip() for name in names.split(",")):
        if low == "":
            ports[port] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports["%s[%d]" % (port, bit)] = direction
report(len(ports) > 0, "%d ports in %s.v" % (len(ports), design))

# Read the pins of the abstract
pins = {}
with open(os.path.join(views_dir, design + ".lef")) as handle:
    lef = handle.read()
macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(design), re.escape(design)), lef, re.S | re.M)
if macro is None:
    report(False, "no macro %s in %s.lef" % (design, design))
    finish()
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
    use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    rects = re.findall(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins[name] = {
        "use": use.group(1) if use else "SIGNAL",
        "direction": direction.group(1).lower() if direction else "",
        "layers": layers,
        "rects": [tuple(float(value) for value in rect) for rect in rects],
    }

# Check the abstract against the netlist
supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
signals = sorted(name for name in pins if name not in supplies)
for name in sorted(set(ports) - set(signals)):
    report(False, "port %s of the netlist missing from %s.lef" % (name, design))
for name in sorted(set(signals) - set(ports)):
    report(False, "LEF pin %s missing from the netlist" % name)
for name in sorted(set(signals) & set(ports)):
    if pins[name]["direction"] != ports[name]:
        report(False, "LEF pin %s is %s, the netlist port %s" % (name, pins[name]["direction"], ports[name]))
report(set(signals) == set(ports), "%d signal pins in %s.lef match the netlist's ports" % (len(signals), design))
uses = sorted(pins[name]["use"] for name in supplies)
report(uses == ["GROUND", "POWER"], "one power and one ground pin (%s)" % ", ".join(supplies))
for name in supplies:
    report(pins[name]["layers"] == {"M9"} and len(pins[name]["rects"]) > 0,
           "supply pin %s has %d shapes, on %s" % (name, len(pins[name]["rects"]), ", ".join(sorted(pins[name]["layers"]))))

# Check that every clock pin is marked as one
clocks = set()
for mode in modes:
    with open(os.path.join(views_dir, mode + ".sdc")) as handle:
        clocks.update(re.findall(r"^\s*create_clock\s.*\[get_ports \{?([^}\]]+?)\}?\]", handle.read(), re.M))
report(len(clocks) > 0, "clocks enter at %s" % ", ".join(sorted(clocks)))
for name in sorted(clocks):
    use = pins[name]["use"] if name in pins else "missing"
    report(use == "CLOCK", "clock pin %s is USE %s in %s.lef" % (name, use, design))
for name in sorted(set(signals) - clocks):
    if pins[name]["use"] != "SIGNAL":
        report(False, "pin %s is USE %s in %s.lef, but no clock enters there" % (name, pins[name]["use"], design))

# Check the pin order against the abstract
order = []
with open(os.path.join(views_dir, "pin_order.txt")) as handle:
    lines = handle.read().splitlines()
report(len(lines) > 0 and lines[0].startswith("#") and "clockwise" in lines[0],
       "pin_order.txt names its order in the first line")
for line in lines[1:]:
    fields = line.split()
    if len(fields) != 6 or not fields[0].isdigit():
        report(False, "pin_order.txt: cannot read '%s'" % line)
        continue
    index, name, edge, layer, x, y = fields
    order.append(name)
    pin = pins.get(name)
    if pin is None:
        report(False, "pin_order.txt names %s, which is no LEF pin" % name)
        continue
    inside = any(rect[0] <= float(x) <= rect[2] and rect[1] <= float(y) <= rect[3] for rect in pin["rects"])
    if layer not in pin["layers"] or not inside:
        report(False, "pin_order.txt puts %s on %s at %s %s, off its LEF shape" % (name, layer, x, y))
report(sorted(order) == signals and len(order) == len(set(order)),
       "pin_order.txt lists each of the %d signal pins once" % len(order))

# Compare the pin order with that of an earlier release
# A layout on an outline of its own keeps the order, edges and layers, and its pins move along the edges.
if reference:
    with open(reference) as handle:
        earlier = handle.read().splitlines()
    if keep == "order":
        print("%s: pin order held to %s without the pin places" % (NAME, reference))

    def kept(line):
        return line if keep == "places" or line.startswith("#") else " ".join(line.split()[:4])

    changed = [(number, old, new) for number, (old, new) in enumerate(zip(earlier, lines), 1) if kept(old) != kept(new)]
    for number, old, new in changed[:10]:
        report(False, "pin_order.txt line %d differs from %s: '%s' there, '%s' here" % (number, reference, old, new))
    report(len(earlier) == len(lines),
           "pin_order.txt has %d lines, %s has %d" % (len(lines), reference, len(earlier)))
    report(not changed, "pin_order.txt equals %s (%d lines differ)" % (reference, len(changed)))

# Check the layout's cells
# Every cell needs its layout but the memories, which the kit ships without one.
import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(views_dir, design + ".gds"))
tops = [cell.name for cell in layout.top_cells()]
report(tops == [design], "one top cell %s in %s.gds (found %s)" % (design, design, ", ".join(tops)))
macros = set()
for name in os.listdir(os.path.join(release, "lef")):
    if name.endswith(".lef"):
        with open(os.path.join(release, "lef", name)) as handle:
            macros.update(re.findall(r"^MACRO\s+(\S+)\s*$", handle.read(), re.M))
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    report(name in macros, "empty cell %s is a memory of the release" % name)
report(all(layout.cell(name) is not None for name in macros),
       "every memory of the release (%s) has a cell" % ", ".join(sorted(macros)))

finish()
