#!/usr/bin/env python3
"""Cone list for a functional ECO"""

# Usage: eco_cones.py NEW_NETLIST OLD_NETLIST POINTS OUT_TCL
#
# Reads the synthesized netlist of the changed RTL and the routed netlist of the start layout,
# and writes, for the layout tool, the new registers and the fan-in cones of the listed points as
# they stand in the new netlist. A cone ends at registers, input ports and constants, which the
# layout tool finds again by register or port name. Registers keep their RTL names in both
# netlists, while gate and net names differ.

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def base_name(instance):
    name = instance.lstrip("\\").split("$")[0]
    return name.replace("\\[", "[").replace("\\]", "]")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, bus, msb, lsb, names in DECLARATION.findall(text):
            for name in names.replace(" ", "").split(","):
                bits = [name] if not bus else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(body) if net.strip()}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            fail(f"{path}: no cell read")
        self.registers = {}
        for name, (cell, pins) in self.cells.items():
            if cell.startswith(("DFF", "SDF")):
                self.registers[base_name(name)] = name


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_cones.py NEW_NETLIST OLD_NETLIST POINTS OUT_TCL")
    new = Netlist(sys.argv[1])
    old = Netlist(sys.argv[2])
    print(f"eco_cones: {len(new.cells)} cells and {len(new.registers)} registers in the new netlist, "
          f"{len(old.registers)} registers in the start layout")

    # Read the points
    cones = []
    twins = {}
    for number, line in enumerate(open(sys.argv[3]), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            cones.append(("register", words[1]))
        elif words[0] == "pin" and len(words) == 3:
            cones.append(("pin", words[1], words[2]))
        elif words[0] == "output" and len(words) == 2:
            cones.append(("output", words[1]))
        elif words[0] == "twin" and len(words) == 3:
            twins[words[1]] = words[2]
        else:
            fail(f"{sys.argv[3]}:{number}: cannot read '{line.strip()}'")

    # Compare the register sets
    added = sorted(set(new.registers) - set(old.registers))
    lost = sorted(set(old.registers) - set(new.registers))
    if lost:
        fail(f"registers of the start layout missing from the new netlist: {' '.join(lost[:10])}")
    print(f"eco_cones: {len(added)} new registers")

    # Walk the fan-in cones
    cone_cells = {}
    references = {}
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    def walk(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            references[net] = ("constant", net[-1])
            return
        if net in new.inputs:
            references[net] = ("input", net)
            return
        if net not in new.drivers:
            fail(f"net {net} of the new netlist has no driver")
        cell_name, pin = new.drivers[net]
        cell, pins = new.cells[cell_name]
        if base_name(cell_name) in new.registers and new.registers[base_name(cell_name)] == cell_name:
            references[net] = ("register", base_name(cell_name), pin)
            return
        if cell.startswith("ICG"):
            fail(f"cone reaches the clock gate {cell_name}")
        if cell_name in cone_cells:
            return
        cone_cells[cell_name] = (cell, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                walk(input_net)

    def register_input(name, pin):
        if name not in new.registers:
            fail(f"register {name} is not in the new netlist")
        return new.cells[new.registers[name]][1][pin]

    points = []
    for cone in cones:
        if cone[0] == "register":
            net = register_input(cone[1], "D")
            points.append(("register", cone[1], "D", net))
        elif cone[0] == "pin":
            instance = [name for name in new.cells if base_name(name) == cone[1]]
            if len(instance) != 1:
                fail(f"instance {cone[1]} not found once in the new netlist")
            net = new.cells[instance[0]][1][cone[2]]
            points.append(("pin", cone[1], cone[2], net))
        else:
            if cone[1] not in new.outputs:
                fail(f"output {cone[1]} is not in the new netlist")
            points.append(("output", cone[1], "", cone[1] if cone[1] not in new.drivers else cone[1]))
    for name in added:
        twin_of = None
        for prefix, original in twins.items():
            if name.startswith(prefix + "[") or name == prefix:
                twin_of = original + name[len(prefix):]
        if twin_of is not None:
            continue
        points.append(("register", name, "D", register_input(name, "D")))
    for point in points:
        walk(point[3])

    # Write the edits for the layout tool
    with open(sys.argv[4], "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the 1.1 synthesis; do not edit\n")
        for name in added:
            cell, pins = new.cells[new.registers[name]]
            twin_of = None
            for prefix, original in twins.items():
                if name.startswith(prefix + "[") or name == prefix:
                    twin_of = original + name[len(prefix):]
            out.write(f"eco_register {{{new.registers[name].lstrip(chr(92))}}} {{{name}}} "
                      f"{{{twin_of or ''}}}\n")
        for net, reference in sorted(references.items(), key=lambda item: net_name(item[0])):
            out.write(f"eco_reference {net_name(net)} {' '.join('{' + part + '}' for part in reference)}\n")
        for number, (cell_name, (cell, pins)) in enumerate(sorted(cone_cells.items())):
            connections = " ".join(f"{pin} {net_name(net)}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell eco_cone_{number} {cell} {{{connections}}}\n")
        for kind, name, pin, net in points:
            out.write(f"eco_point {kind} {{{name}}} {{{pin}}} {net_name(net)}\n")
    print(f"eco_cones: {len(points)} points, {len(cone_cells)} cone cells, {len(references)} cone inputs "
          f"-> {sys.argv[4]}")


if __name__ == "__main__":
    main()
