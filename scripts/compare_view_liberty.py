#!/usr/bin/env python3
# Liberty views against a fresh timer

import os
import re
import shlex
import subprocess
import sys

NAME = "compare_view_liberty"
KINDS = ["setup", "hold", "output_max", "output_min"]
CHECK_KINDS = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
SKIPPED_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
SAFE_SIGN = {"setup": 1, "hold": 1, "output_max": 1, "output_min": -1}


class LibertyError(Exception):
    pass


def fail(text):
    print("%s: FAIL: %s" % (NAME, text))
    sys.exit(1)


def read_liberty(path):
    """Parse a Liberty file into nested groups of (kind, arguments, attributes, groups)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError("%s ends early" % path)
        token = tokens[position]
        if expected is not None and token != expected:
            raise LibertyError("%s: expected '%s', found '%s' at token %d" % (path, expected, token, position))
        position += 1
        return token

    def body():
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                attributes[name] = " ".join(value)
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(token.strip('"'))
            take(")")
            if position < len(tokens) and tokens[position] == "{":
                take("{")
                inner_attributes, inner_groups = body()
                take("}")
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    take(";")
                attributes[name] = arguments
        return attributes, groups

    name = take()
    take("(")
    arguments = [take().strip('"')]
    take(")")
    take("{")
    attributes, groups = body()
    take("}")
    return (name, arguments, attributes, groups)


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value != ""]


def table_value(table, templates, point, where):
    """Return the entry of one table at the sample point, which must be an index point."""
    kind, arguments, attributes, _ = table
    if arguments[0] == "scalar":
        return numbers(attributes["values"])[0]
    if arguments[0] not in templates:
        raise LibertyError("%s: unknown template %s" % (where, arguments[0]))
    variables, indexes = templates[arguments[0]]
    indexes = dict(indexes)
    for number in range(1, 4):
        if "index_%d" % number in attributes:
            indexes[number] = numbers(attributes["index_%d" % number])
    values = numbers(attributes["values"])
    offset = 0
    stride = 1
    for number in sorted(variables, reverse=True):
        variable = variables[number]
        if variable not in point:
            raise LibertyError("%s: no sample value for %s" % (where, variable))
        index = indexes.get(number, [])
        matches = [slot for slot, entry in enumerate(index)
                   if abs(entry - point[variable]) <= 1e-6 * max(1.0, abs(entry))]
        if not matches:
            raise LibertyError("%s: %s %g is not an index point of %s (%s)" % (
                where, variable, point[variable], kind, ", ".join("%g" % entry for entry in index)))
        offset += matches[0] * stride
        stride *= len(index)
    if len(values) != stride:
        raise LibertyError("%s: %s has %d values for %d index points" % (where, kind, len(values), stride))
    return values[offset]


def load_points(table, templates):
    """Return the output load index points of one table."""
    kind, arguments, attributes, _ = table
    if arguments[0] == "scalar" or arguments[0] not in templates:
        return None
    variables, indexes = templates[arguments[0]]
    for number, variable in variables.items():
        if variable == "total_output_net_capacitance":
            if "index_%d" % number in attributes:
                return numbers(attributes["index_%d" % number])
            return indexes.get(number, [])
    return None


def liberty_arcs(path, design, clock_slew, data_slew, load):
    """Collect each port's arc values at the sample point, and the output pins' own capacitance.

    An output whose tables do not all reach the load is compared at the largest load that is an index
    point of every one of its tables, so that nothing is interpolated."""
    library = read_liberty(path)
    templates = {}
    cell = None
    for kind, arguments, attributes, groups in library[3]:
        if kind == "lu_table_template":
            variables = {}
            indexes = {}
            for number in range(1, 4):
                if "variable_%d" % number in attributes:
                    variables[number] = attributes["variable_%d" % number]
                if "index_%d" % number in attributes:
                    indexes[number] = numbers(attributes["index_%d" % number])
            templates[arguments[0]] = (variables, indexes)
        elif kind == "cell" and arguments[0] == design:
            cell = (attributes, groups)
    if cell is None:
        raise LibertyError("%s: no cell %s" % (path, design))

    pins = []
    for kind, arguments, attributes, groups in cell[1]:
        if kind == "pin":
            pins.append((arguments[0], attributes, groups))
        elif kind == "bus":
            pins += [(inner[1][0], inner[2], inner[3]) for inner in groups if inner[0] == "pin"]

    arcs = {}
    capacitance = {}
    port_load = {}
    for port, attributes, groups in pins:
        direction = attributes.get("direction", "")
        if direction == "output":
            capacitance[port] = float(attributes.get("capacitance", "0"))
            common = None
            for timing in (group for group in groups if group[0] == "timing"):
                if timing[2].get("timing_type", "combinational") != "rising_edge":
                    continue
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall"):
                        points = load_points(table, templates)
                        if points is not None:
                            common = set(points) if common is None else common & set(points)
            if common:
                below = [entry for entry in common if entry <= load * (1 + 1e-9) and entry >= capacitance[port]]
                if not below:
                    raise LibertyError("%s: output %s has no load index point from %g to %g fF in all its tables" % (
                        path, port, capacitance[port], load))
                port_load[port] = max(below)
        point_load = port_load.get(port, load)
        for timing in (group for group in groups if group[0] == "timing"):
            timing_type = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin", "")
            where = "%s pin %s %s" % (os.path.basename(path), port, timing_type)
            if timing_type in SKIPPED_TYPES:
                continue
            tables = {table[0]: table for table in timing[3]}
            if timing_type in CHECK_KINDS:
                point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                kind = CHECK_KINDS[timing_type]
                for edge in ("rise", "fall"):
                    if edge + "_constraint" not in tables:
                        continue
                    value = table_value(tables[edge + "_constraint"], templates, point, where)
                    key = (port, kind, edge, clock)
                    arcs[key] = max(arcs.get(key, value), value)
            elif timing_type == "rising_edge":
                # The early clock-to-output stands in a second arc of its own, so the smaller of the
                # two arcs is the minimum, as a timer at the top takes it.
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": point_load}
                for edge in ("rise", "fall"):
                    if "cell_" + edge not in tables:
                        continue
                    value = table_value(tables["cell_" + edge], templates, point, where)
                    for kind, pick in (("output_max", max), ("output_min", min)):
                        key = (port, kind, edge, clock)
                        arcs[key] = pick(arcs.get(key, value), value)
            else:
                raise LibertyError("%s: cannot compare a %s arc" % (where, timing_type))
    return arcs, capacitance, port_load


def read_allowances(text):
    """Parse PORT:KIND:LIMIT_PS entries, where * in PORT stands for any text."""
    allowances = []
    for entry in text.split():
        fields = entry.split(":")
        if len(fields) != 3 or fields[1] not in SAFE_SIGN:
            raise LibertyError("cannot read the allowance '%s', expected PORT:KIND:LIMIT_PS" % entry)
        try:
            limit = float(fields[2])
        except ValueError:
            raise LibertyError("cannot read the limit of the allowance '%s'" % entry)
        pattern = re.compile("^%s$" % ".*".join(re.escape(part) for part in fields[0].split("*")))
        allowances.append((entry, pattern, fields[1], limit))
    return allowances


def allowance_for(allowances, port, kind):
    for allowance in allowances:
        if allowance[2] == kind and allowance[1].match(port):
            return allowance
    return None


def port_clocks(path):
    """Map each budgeted port of the view constraints to its clock."""
    clocks = {}
    budget = re.compile(r"set_(input|output)_delay \S+ -clock \[get_clocks \{([^}]+)\}\] .*\[get_ports \{([^}]+)\}\]\s*$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("create_clock "):
                found = re.search(r"-name (\S+) .*\[get_ports \{([^}]+)\}\]", line)
                if not found:
                    raise LibertyError("%s: cannot read '%s'" % (path, line.strip()))
                clocks[found.group(2)] = ("clock", found.group(1))
            if not re.match(r"set_(input|output)_delay ", line):
                continue
            found = budget.match(line)
            if not found:
                raise LibertyError("%s: cannot read '%s'" % (path, line.strip()))
            direction, clock, port = found.groups()
            if clocks.get(port, (direction, clock)) != (direction, clock):
                raise LibertyError("%s: port %s has budgets on two clocks" % (path, port))
            clocks[port] = (direction, clock)
    if not any(direction == "clock" for direction, _ in clocks.values()):
        raise LibertyError("%s: no create_clock on a port" % path)
    return clocks


def run_corner(corner, views_dir, design, timer, environment, clock_slew, data_slew, load):
    liberty = os.path.join(views_dir, "%s_%s.lib" % (design, corner))
    logs = os.path.join(views_dir, "logs")
    print("%s: %s at %g ps on the clocks, %g ps on the inputs and %g fF on the outputs" % (
        NAME, liberty, clock_slew, data_slew, load))
    arcs, capacitance, port_load = liberty_arcs(liberty, design, clock_slew, data_slew, load)
    clocks = port_clocks(os.path.join(views_dir, "func_%s.sdc" % corner))
    for port in sorted(port for port in port_load if abs(port_load[port] - load) > 1e-9):
        print("%s: %s at %s compared at %g fF, the largest load that every one of its tables holds" % (
            NAME, port, corner, port_load[port]))

    # Write each port's sample point for the timer
    # The top's timer adds the output pin's own capacitance to the load, so the timer gets the
    # index point less that capacitance as the pin load.
    points = os.path.join(logs, "liberty_points_%s.tsv" % corner)
    with open(points, "w") as handle:
        for port in sorted(clocks):
            direction, clock = clocks[port]
            if direction == "clock":
                handle.write("clock\t%s\t%s\t%g\n" % (port, clock, clock_slew))
            elif direction == "input":
                handle.write("input\t%s\t%s\t%g\n" % (port, clock, data_slew))
            else:
                if port not in capacitance:
                    raise LibertyError("%s: output %s is no output pin of the view" % (liberty, port))
                port_point = port_load.get(port, load)
                if capacitance[port] > port_point:
                    raise LibertyError("%s: output %s has %g fF of its own, more than the %g fF load" % (
                        liberty, port, capacitance[port], port_point))
                handle.write("output\t%s\t%s\t%.6f\n" % (port, clock, port_point - capacitance[port]))

    # Time the ports in a fresh session
    record = os.path.join(logs, "liberty_timer_%s.tsv" % corner)
    log = os.path.join(logs, "liberty_timer_%s.log" % corner)
    if os.path.exists(record):
        os.remove(record)
    settings = dict(os.environ, VIEWS_DIR=views_dir, VIEW_CORNER=corner, VIEW_POINTS=points, VIEW_RECORD=record)
    settings.update(environment)
    print("%s: timing the ports at %s -> %s" % (NAME, corner, log))
    with open(log, "w") as handle:
        status = subprocess.run(timer + [os.path.join("scripts", "view_port_timing.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=settings).returncode
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("view_port_timing: ")]
    if status != 0 or not lines or not lines[-1].startswith("view_port_timing: PASS"):
        raise LibertyError("timer at %s: %s, see %s" % (corner, lines[-1] if lines else "no result", log))
    print(lines[-1])

    timed = {}
    with open(record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in KINDS + ["through"]:
                raise LibertyError("%s: cannot read '%s'" % (record, line.strip()))
            port, kind, edge, clock, value, endpoint = fields
            timed[(port, kind, edge, clock)] = (float(value), endpoint)
    return arcs, timed


if len(sys.argv) != 12:
    sys.exit("usage: compare_view_liberty.py VIEWS_DIR DESIGN CORNERS TIMER ENVIRONMENT "
             "CLOCK_SLEW_PS DATA_SLEW_PS LOAD_FF TOLERANCE_PS RESULT_TSV ALLOWANCES")
views_dir, design, corners, timer, environment = sys.argv[1:6]
clock_slew, data_slew, load, tolerance = (float(value) for value in sys.argv[6:10])
result = sys.argv[10]
environment = dict(item.split("=", 1) for item in shlex.split(environment))
try:
    allowances = read_allowances(sys.argv[11])
except LibertyError as error:
    fail(str(error))
for entry, _, kind, limit in allowances:
    print("%s: %s may lie up to %g ps on the safe side" % (NAME, entry, limit))

rows = []
for corner in corners.split():
    try:
        arcs, timed = run_corner(corner, views_dir, design, shlex.split(timer), environment, clock_slew, data_slew, load)
    except (OSError, LibertyError, IndexError, KeyError, ValueError) as error:
        fail("%s: %s" % (corner, error))
    for key in sorted(set(arcs) | set(timed)):
        port, kind, edge, clock = key
        liberty = arcs.get(key)
        timer_value, endpoint = timed.get(key, (None, ""))
        if liberty is None or timer_value is None:
            difference = None
        else:
            difference = liberty - timer_value
        rows.append((corner, port, kind, edge, clock, liberty, timer_value, difference, endpoint))

# Judge every arc past the tolerance against the allowances
# An allowance covers only a difference on the safe side and within its limit.
verdicts = []
used = set()
for row in rows:
    corner, port, kind, edge, clock, liberty, timer_value, difference, endpoint = row
    if difference is None:
        verdicts.append("one side")
        continue
    if abs(difference) <= tolerance:
        verdicts.append("within")
        continue
    allowance = allowance_for(allowances, port, kind)
    if allowance is None:
        verdicts.append("over")
    elif difference * SAFE_SIGN[kind] < 0:
        verdicts.append("unsafe")
    elif abs(difference) > allowance[3]:
        verdicts.append("past allowance")
    else:
        verdicts.append("safe")
        used.add(allowance[0])

# Write every arc, its difference and its verdict
with open(result, "w") as handle:
    handle.write("corner\tport\tkind\tedge\tclock\tliberty_ps\ttimer_ps\tdifference_ps\tendpoint\tverdict\n")
    for (corner, port, kind, edge, clock, liberty, timer_value, difference, endpoint), verdict in zip(rows, verdicts):
        handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
            corner, port, kind, edge, clock,
            "missing" if liberty is None else "%.2f" % liberty,
            "missing" if timer_value is None else "%.3f" % timer_value,
            "missing" if difference is None else "%.3f" % difference, endpoint, verdict))
print("%s: wrote %d arcs to %s" % (NAME, len(rows), result))

# Print the largest difference per corner and kind, then the worst arcs past the tolerance
print("%-6s %-10s %-16s %-5s %11s %10s %13s %6s %6s %6s" % (
    "corner", "kind", "port", "edge", "liberty_ps", "timer_ps", "difference_ps", "arcs", "safe", "over"))
over = []
empty = 0
for corner in corners.split():
    for kind in KINDS + ["through"]:
        chosen = [row for row in rows if row[0] == corner and row[2] == kind]
        if not chosen and kind == "through":
            continue
        if not chosen:
            empty += 1
            over.append("%s %s: no arc in the view or the timer" % (corner, kind))
            print("%-6s %-10s no arc in the view or the timer" % (corner, kind))
            continue
        judged = [(row, verdict) for row, verdict in zip(rows, verdicts) if row[0] == corner and row[2] == kind]
        compared = [row for row in chosen if row[7] is not None]
        missing = [row for row in chosen if row[7] is None]
        past = [row for row, verdict in judged if verdict in ("over", "unsafe", "past allowance")]
        safe = [row for row, verdict in judged if verdict == "safe"]
        if compared:
            worst = max(compared, key=lambda row: abs(row[7]))
            print("%-6s %-10s %-16s %-5s %11.2f %10.3f %13.3f %6d %6d %6d" % (
                corner, kind, worst[1], worst[3], worst[5], worst[6], worst[7], len(compared), len(safe), len(past)))
        for row in missing[:5]:
            side = "the view" if row[5] is None else "the timer"
            over.append("%s %s %s %s: no arc in %s" % (corner, row[1], kind, row[3], side))
        if missing:
            print("%-6s %-10s %d arcs on one side only, first: %s %s" % (
                corner, kind, len(missing), missing[0][1], missing[0][3]))
        verdict_of = {id(row): verdict for row, verdict in judged}
        for row in sorted(past, key=lambda row: -abs(row[7]))[:5]:
            verdict = verdict_of[id(row)]
            over.append("%s %s %s %s%s: Liberty %.2f ps, timer %.3f ps, %+.3f ps" % (
                corner, row[1], kind, row[3], "" if verdict == "over" else ", " + verdict,
                row[5], row[6], row[7]))
        if len(past) > 5:
            over.append("%s %s: %d more arcs past %.1f ps in %s" % (corner, kind, len(past) - 5, tolerance, result))
        for row in sorted(safe, key=lambda row: -abs(row[7])):
            print("%s: safe: %s %s %s %s: Liberty %.2f ps, timer %.3f ps, %+.3f ps, allowed by %s" % (
                NAME, corner, row[1], kind, row[3], row[5], row[6], row[7], allowance_for(allowances, row[1], kind)[0]))

for entry, _, _, _ in allowances:
    if entry not in used:
        print("%s: allowance %s covers no arc in this run" % (NAME, entry))
for line in over:
    print("%s: over: %s" % (NAME, line))
failed = sum(1 for verdict in verdicts if verdict in ("one side", "over", "unsafe", "past allowance"))
accepted = verdicts.count("safe")
if failed or empty:
    fail("%d of %d arcs differ by more than %.1f ps without an allowance or are on one side only, "
         "%d kinds without an arc" % (failed, len(rows), tolerance, empty))
print("%s: PASS: %d arcs within %.1f ps of the timer and %d on the safe side within their allowance" % (
    NAME, len(rows) - accepted, tolerance, accepted))
