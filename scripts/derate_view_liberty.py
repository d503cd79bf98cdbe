#!/usr/bin/env python3
# Derated clock-to-output arcs

import re
import sys

NAME = "derate_view_liberty"
MARK = "clock-to-output delays derated"
DELAY_TABLES = {"cell_rise", "cell_fall"}
SLEW_TABLES = {"rise_transition", "fall_transition"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
INPUT_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path",
}
CORRECTION_COLUMNS = ["port", "load_ff", "near_ff", "far_ff", "side", "edge", "lumped_ps", "correction_ps"]
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"\\/]+|\s+', re.S)


class ParseError(Exception):
    pass


def fail(text):
    print("%s: FAIL: %s" % (NAME, text))
    sys.exit(1)


def read_derates(path):
    """Return the early and late factors that the constraints put on every cell and net."""
    factors = {}
    named = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if "timing_derate" not in line or line.startswith("#"):
            continue
        where = "%s line %d" % (path, number)
        if not line.startswith("set_timing_derate "):
            raise ParseError("%s: cannot read '%s'" % (where, line))
        objects = ""
        found = re.match(r"^(.*?)\s*(\[[^\]]*\])$", line)
        if found:
            line, objects = found.groups()
        side = kind = factor = None
        for word in line.split()[1:]:
            if word in ("-early", "-late") and side is None:
                side = word[1:]
            elif word in ("-cell_delay", "-net_delay") and kind is None:
                kind = word[1:]
            elif re.fullmatch(r"\d+(\.\d+)?", word) and factor is None:
                factor = float(word)
            else:
                raise ParseError("%s: cannot read '%s' in '%s'" % (where, word, line))
        if None in (side, kind, factor):
            raise ParseError("%s: expected -early or -late, -cell_delay or -net_delay and a factor" % where)
        if objects:
            named.append("%s %s %g on %s" % (side, kind, factor, objects))
            continue
        if (side, kind) in factors and factors[(side, kind)] != factor:
            raise ParseError("%s: a second %s %s derate" % (where, side, kind))
        factors[(side, kind)] = factor

    result = {}
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or net is None:
            raise ParseError("%s: no %s derate on every cell and net" % (path, side))
        if cell != net:
            raise ParseError("%s: %s derate %g on cells but %g on nets, which one factor cannot carry" % (
                path, side, cell, net))
        result[side] = cell
    if not 0 < result["early"] <= 1 <= result["late"]:
        raise ParseError("%s: early %g and late %g do not bracket 1" % (path, result["early"], result["late"]))
    return result, named


def read_liberty(path):
    """Parse Liberty into groups of (kind, arguments, attributes, groups, spans of the values strings)."""
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ParseError("%s: cannot read '%s' at offset %d" % (path, text[position:match.start()][:20], position))
        position = match.end()
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        tokens.append((word, match.start(), match.end()))
    if position != len(text):
        raise ParseError("%s: cannot read '%s' at offset %d" % (path, text[position:][:20], position))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ParseError("%s ends early" % path)
        token = tokens[index]
        if expected is not None and token[0] != expected:
            raise ParseError("%s: expected '%s', found '%s' at offset %d" % (path, expected, token[0], token[1]))
        index += 1
        return token

    def peek():
        if index >= len(tokens):
            raise ParseError("%s ends early" % path)
        return tokens[index][0]

    def group(kind):
        take("(")
        arguments = []
        spans = []
        while peek() != ")":
            word, start, end = take()
            if word != ",":
                arguments.append(word.strip('"'))
                spans.append((start, end))
        take(")")
        if index < len(tokens) and peek() == "{":
            take("{")
            attributes = {}
            groups = []
            while peek() != "}":
                name = take()[0]
                if peek() == ":":
                    take(":")
                    value = []
                    while peek() != ";":
                        value.append(take()[0].strip('"'))
                    take(";")
                    attributes[name] = " ".join(value)
                else:
                    inner = group(name)
                    if inner[3] is None:
                        attributes[name] = inner
                    else:
                        groups.append(inner)
            take("}")
            return (kind, arguments, attributes, groups, spans)
        if index < len(tokens) and peek() == ";":
            take(";")
        return (kind, arguments, None, None, spans)

    library = group(take()[0])
    if index != len(tokens):
        raise ParseError("%s: text after the library group" % path)
    if library[0] != "library":
        raise ParseError("%s: begins with %s, not a library group" % (path, library[0]))
    return text, library


def load_axis(table, templates, where):
    """Return whether the load runs along the rows of a table, and the load of each column."""
    template = templates.get(table[1][0])
    if template is None:
        raise ParseError("%s: %s uses the unknown template %s" % (where, table[0], table[1][0]))
    variables, indexes = template
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        along_rows, number = True, 2
    elif variables == ["total_output_net_capacitance"]:
        along_rows, number = False, 1
    else:
        raise ParseError("%s: %s varies %s, not the clock slew and the output load" % (
            where, table[0], " and ".join(variables)))
    index = table[2].get("index_%d" % number, indexes.get(number))
    if index is None:
        raise ParseError("%s: %s has no index of its output loads" % (where, table[0]))
    try:
        loads = [float(entry) for entry in ",".join(index[1]).split(",")]
    except ValueError:
        raise ParseError("%s: cannot read the output loads of %s" % (where, table[0]))
    return along_rows, loads


def scale_values(table, factor, where, offsets, along_rows):
    """Add the offset of each load column to a delay table, then scale it."""
    values = table[2].get("values")
    if values is None or not values[1]:
        raise ParseError("%s: %s has no values" % (where, table[0]))
    rows = []
    for row in values[1]:
        try:
            rows.append([float(entry) for entry in row.split(",")])
        except ValueError:
            raise ParseError("%s: cannot read %s values '%s'" % (where, table[0], row))
    if any(len(row) != len(offsets) for row in (rows if along_rows else rows[:1])):
        raise ParseError("%s: %s has rows of other length than its %d loads" % (where, table[0], len(offsets)))
    rows = [[(entry + offset) * factor for entry, offset in zip(row, offsets)] for row in rows]
    edits = []
    for (start, end), row in zip(values[4], rows):
        scaled = ",".join(("%.2f" % entry).rstrip("0").rstrip(".") for entry in row)
        edits.append((start, end, '"%s"' % scaled))
    return edits


def read_corrections(path):
    """Return the correction of each lumped output, keyed by port, side and edge, as load to ps."""
    corrections = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CORRECTION_COLUMNS:
        raise ParseError("%s: expected the columns %s" % (path, " ".join(CORRECTION_COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CORRECTION_COLUMNS) or fields[4] not in ("late", "early") \
                or fields[5] not in ("rise", "fall"):
            raise ParseError("%s line %d: cannot read '%s'" % (path, number, line))
        try:
            load, correction = float(fields[1]), float(fields[7])
        except ValueError:
            raise ParseError("%s line %d: cannot read '%s'" % (path, number, line))
        if correction < 0:
            raise ParseError("%s line %d: the lumped load lowers the arc of %s" % (path, number, fields[0]))
        corrections.setdefault((fields[0], fields[4], fields[5]), {})[load] = correction
    return corrections


def derate(library, factors, corrections):
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            variables = [group[2][name] for name in ("variable_1", "variable_2", "variable_3") if name in group[2]]
            indexes = {number: group[2]["index_%d" % number] for number in (1, 2, 3)
                       if "index_%d" % number in group[2]}
            templates[group[1][0]] = (variables, indexes)
    cells = [group for group in library[3] if group[0] == "cell"]
    if not cells:
        raise ParseError("no cell in the library")
    edits = []
    counts = {"early": 0, "late": 0, "outputs": 0, "lumped": 0}
    applied = set()
    outputs = set()
    for cell in cells:
        pins = []
        for group in cell[3]:
            if group[0] == "pin":
                pins.append((group, group[2].get("direction", "")))
            elif group[0] == "bus":
                for inner in group[3]:
                    if inner[0] == "pin":
                        pins.append((inner, inner[2].get("direction", group[2].get("direction", ""))))
        for pin, direction in pins:
            name = pin[1][0]
            timings = [group for group in pin[3] if group[0] == "timing"]
            if direction == "input":
                for timing in timings:
                    timing_type = timing[2].get("timing_type", "combinational")
                    if timing_type not in INPUT_TYPES:
                        raise ParseError("input pin %s has a %s arc, which is no check" % (name, timing_type))
                continue
            if direction != "output":
                raise ParseError("pin %s has direction '%s'" % (name, direction))
            if timings:
                counts["outputs"] += 1
                outputs.add(name)
            arcs = {}
            for timing in timings:
                timing_type = timing[2].get("timing_type", "combinational")
                related = timing[2].get("related_pin", "")
                where = "pin %s %s arc from %s" % (name, timing_type, related)
                if timing_type not in OUTPUT_TYPES:
                    raise ParseError("%s: only clock-to-output arcs can be derated" % where)
                side = "early" if "sdf_cond" in timing[2] else "late"
                arcs.setdefault((timing_type, related), []).append(side)
                tables = [group[0] for group in timing[3]]
                if not DELAY_TABLES & set(tables):
                    raise ParseError("%s: no cell_rise or cell_fall table" % where)
                moved = False
                for table in timing[3]:
                    if table[0] in DELAY_TABLES:
                        along_rows, loads = load_axis(table, templates, where)
                        edge = table[0][len("cell_"):]
                        by_load = corrections.get((name, side, edge), {})
                        offsets = []
                        for load in loads:
                            found = [key for key in by_load if abs(key - load) <= 1e-6 * max(1.0, load)]
                            offsets.append(by_load[found[0]] if found else 0.0)
                            if found:
                                applied.add((name, side, edge, found[0]))
                                moved = True
                        edits += scale_values(table, factors[side], where, offsets, along_rows)
                    elif table[0] not in SLEW_TABLES:
                        raise ParseError("%s: unknown table %s" % (where, table[0]))
                counts[side] += 1
                if moved:
                    counts["lumped"] += 1
            # The early arc is the one with an sdf_cond, so each clock needs exactly one of each.
            for (timing_type, related), sides in sorted(arcs.items()):
                if sorted(sides) != ["early", "late"]:
                    raise ParseError("pin %s has %s arcs from %s, not one early and one late" % (
                        name, " and ".join(sorted(sides)), related))
    if counts["outputs"] == 0:
        raise ParseError("no output pin with a clock-to-output arc")
    listed = {(port, side, edge, load) for (port, side, edge), by_load in corrections.items() for load in by_load}
    missing = sorted({entry[0] for entry in listed} - outputs)
    if missing:
        raise ParseError("%s listed as lumped but no output with clock-to-output arcs" % ", ".join(missing))
    return edits, counts, len(applied), len(listed) - len(applied)


if len(sys.argv) != 5:
    sys.exit("usage: derate_view_liberty.py MODEL_LIB CONSTRAINTS_SDC VIEW_LIB LUMPED_TSV")
model, constraints, view, lumped = sys.argv[1:5]

# Read the factors
try:
    factors, named = read_derates(constraints)
except (OSError, ParseError) as error:
    fail(str(error))
print("%s: %s derates cells and nets by %g early and %g late" % (NAME, constraints, factors["early"], factors["late"]))
for line in named:
    print("%s: left out %s, which views-liberty shows if it lies on a clock-to-output path" % (NAME, line))

# Read the arcs to move toward the lumped load
try:
    corrections = read_corrections(lumped)
except (OSError, ParseError) as error:
    fail(str(error))
ports = sorted({port for port, _, _ in corrections})
print("%s: %s lists %d outputs that the open timer lumps%s" % (
    NAME, lumped, len(ports), (": " + " ".join(ports)) if ports else ""))

# Scale the delay tables
try:
    text, library = read_liberty(model)
    if MARK in text:
        raise ParseError("derated already")
    edits, counts, applied, unheld = derate(library, factors, corrections)
except (OSError, ParseError) as error:
    fail("%s: %s" % (model, error))
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
head = re.search(r"^library\s*\(", text, re.M).start()
text = "%s/* %s by %g late and %g early, as %s gives */\n%s" % (
    text[:head], MARK, factors["late"], factors["early"], constraints, text[head:])
with open(view, "w") as handle:
    handle.write(text)
print("%s: %d late and %d early arcs of %d outputs, %d delay rows scaled" % (
    NAME, counts["late"], counts["early"], counts["outputs"], len(edits)))
print("%s: %d arcs moved toward the lumped load at %d table columns, %d listed loads beyond their tables" % (
    NAME, counts["lumped"], applied, unheld))
print("%s: wrote %s" % (NAME, view))
