#!/usr/bin/env python3
"""Pin table for the integration guide"""

import argparse
import re
import sys

EDGE_AXIS = {"south": "x", "north": "x", "west": "y", "east": "y"}


def say(text):
    print(f"pin_table: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Read each signal pin's direction from the abstract
def read_directions(lef_path):
    directions = {}
    pin = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:1] == ["DIRECTION"]:
                directions[pin] = words[1].rstrip(";").lower()
            elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                directions.pop(pin, None)
                pin = None
            elif pin and words == ["END", pin]:
                pin = None
    return directions


# Read the pins in order along each edge
def read_order(order_path):
    pins = []
    with open(order_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) == 6 and words[0].isdigit():
                words = words[1:]
            if len(words) != 5 or words[1] not in EDGE_AXIS:
                fail(f"{order_path}:{number}: cannot read '{line.rstrip()}'")
            name, edge, layer, x, y = words
            pins.append({"name": name, "edge": edge, "layer": layer, "x": float(x), "y": float(y)})

    # Count along each edge from west to east or from south to north, whatever order the file has
    edges = ["south", "west", "north", "east"]
    pins.sort(key=lambda pin: (edges.index(pin["edge"]), pin[EDGE_AXIS[pin["edge"]]]))
    return pins


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Join neighbouring bits of one bus into one row
def group(pins, directions):
    rows = []
    place = {}
    for pin in pins:
        edge = pin["edge"]
        place[edge] = place.get(edge, 0) + 1
        base, bit = split_name(pin["name"])
        position = pin[EDGE_AXIS[edge]]
        entry = dict(pin, base=base, bit=bit, place=place[edge], position=position,
                     direction=directions[pin["name"]])
        last = rows[-1][-1] if rows else None
        if (last and bit is not None and last["base"] == base and last["bit"] is not None
                and bit == last["bit"] + 1 and last["edge"] == edge and last["layer"] == pin["layer"]):
            rows[-1].append(entry)
        else:
            rows.append([entry])
    return rows


def span(first, last, text=str):
    return text(first) if first == last else f"{text(first)} to {text(last)}"


def format_rows(rows):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Direction",
        "     - Edge",
        "     - Layer",
        "     - Order along the edge",
        "     - Centre (um)",
        "     - Pitch (um)",
    ]
    for row in rows:
        first, last = row[0], row[-1]
        name = first["name"] if len(row) == 1 else f"{first['base']}[{last['bit']}:{first['bit']}]"
        steps = [round(b["position"] - a["position"], 3) for a, b in zip(row, row[1:])]
        pitch = span(min(steps), max(steps), lambda value: f"{value:.3f}") if steps else ""
        axis = EDGE_AXIS[first["edge"]]
        lines += [
            f"   * - ``{name}``",
            f"     - {first['direction']}",
            f"     - {first['edge']}",
            f"     - {first['layer']}",
            f"     - {span(first['place'], last['place'])}",
            f"     - {axis} {span(first['position'], last['position'], lambda value: f'{value:.3f}')}",
            f"     - {pitch}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the views")
    parser.add_argument("order", help="pin order of the views")
    parser.add_argument("--doc", required=True, help="document whose marked table is replaced")
    parser.add_argument("--marker", default="pin table", help="name of the table's start and end markers")
    args = parser.parse_args()
    start = f".. {args.marker} start"
    end = f".. {args.marker} end"

    say(f"reading {args.lef}")
    directions = read_directions(args.lef)
    say(f"{len(directions)} signal pins in the abstract")
    say(f"reading {args.order}")
    pins = read_order(args.order)
    say(f"{len(pins)} pins in the pin order")

    # Match both views
    ordered = {pin["name"] for pin in pins}
    unplaced = sorted(set(directions) - ordered)
    unknown = sorted(ordered - set(directions))
    if unplaced:
        fail(f"in the abstract but not in the pin order: {' '.join(unplaced)}")
    if unknown:
        fail(f"in the pin order but not in the abstract: {' '.join(unknown)}")
    if not pins:
        fail("no pins")

    rows = group(pins, directions)
    for edge in EDGE_AXIS:
        count = sum(1 for pin in pins if pin["edge"] == edge)
        say(f"{edge}: {count} pins")
    say(f"{len(rows)} rows")

    # Replace the marked table
    with open(args.doc) as handle:
        text = handle.read()
    pattern = re.compile(rf"^{re.escape(start)}\n.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.doc} needs exactly one block from '{start}' to '{end}'")
    table = "\n".join([start, ""] + [line.rstrip() for line in format_rows(rows)] + ["", end])
    text = pattern.sub(lambda match: table, text)
    with open(args.doc, "w") as handle:
        handle.write(text)
    say(f"PASS: {len(pins)} pins in {len(rows)} rows written to {args.doc}")


if __name__ == "__main__":
    main()
