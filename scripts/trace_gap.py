#!/usr/bin/env python3
# Hazel-CLS timer gap by path component

import argparse
import re
import statistics
import sys
from pathlib import Path

# Sessions of the trace, each one step nearer to sign-off, and the settings tried
STEPS = [
    ("layout", "layout timer, constraints read before the parasitics"),
    ("layout_parasitics", "the same, parasitics read first"),
    ("layout_signoff_spef", "the same, sign-off's extraction"),
    ("signoff", "sign-off's Liberty, DEF, extraction and order"),
    ("signoff_joint", "the same, joint inputs off"),
]
REMEDIES = [
    ("layout", "layout timer as the flow reads it"),
    ("layout_parasitics", "parasitics read first"),
    ("layout_remedy", "parasitics read first, joint inputs off"),
    ("signoff_joint", "sign-off's inputs, joint inputs off"),
]
NUMBER = re.compile(r"^-?\d+(\.\d+)?(e[-+]?\d+)?$")


class Failure(Exception):
    pass


def say(text):
    print(f"trace_gap: {text}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no {path}")
    return path


def split_row(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def parse_path(lines, source):
    path = {"source": source, "points": [], "nets": [], "capture_points": []}
    state = "header"
    previous_time = 0.0
    start_instance = None
    for number, line in lines:
        where = f"{source}:{number}"
        text = line.strip()
        if state == "header":
            if text.startswith("Startpoint: "):
                match = re.match(r"Startpoint: (\S+) \((.*)\)$", text)
                if not match:
                    raise Failure(f"{where}: cannot read the startpoint")
                path["start"], path["start_kind"] = match.groups()
            elif text.startswith("Endpoint: "):
                match = re.match(r"Endpoint: (\S+) \((.*)\)$", text)
                if not match:
                    raise Failure(f"{where}: cannot read the endpoint")
                path["end"], path["end_kind"] = match.groups()
            elif text.startswith("Path Group: "):
                path["group"] = text.split(": ", 1)[1]
            elif text.startswith("Path Type: "):
                if text != "Path Type: max":
                    raise Failure(f"{where}: not a setup path")
            elif text.startswith("Fanout") or text == "":
                pass
            elif text.startswith("-----"):
                state = "launch"
                path["launch_edge"] = 0.0
                path["launch_latency"] = 0.0
                path["input_external"] = 0.0
                if "port" not in path.get("start_kind", "port"):
                    start_instance = path["start"]
            else:
                raise Failure(f"{where}: cannot read '{text}'")
            continue
        numbers, description = split_row(line)
        if text == "" or text.startswith("-----"):
            continue
        if description.endswith(" (net)") and not numbers:
            net = description[: -len(" (net)")]
            if state == "data":
                path["nets"].append(net)
            continue
        if description.startswith("slack ("):
            path["slack"] = numbers[-1]
            state = "done"
            continue
        if state == "done":
            raise Failure(f"{where}: '{text}' after the slack")
        pin = re.match(r"^([\^v]) (\S+) \((.+)\)$", description)
        if state == "launch":
            if re.match(r"^clock \S+ \((rise|fall) edge\)$", description):
                path["launch_edge"] = numbers[-1]
            elif description == "clock source latency":
                pass
            elif description in ("^ input external delay", "v input external delay"):
                path["launch_latency"] = previous_time - path["launch_edge"]
                path["input_external"] = numbers[-2]
                state = "data"
            elif pin:
                name = pin.group(2)
                if start_instance and name.startswith(start_instance + "/"):
                    path["launch_latency"] = numbers[-1] - path["launch_edge"]
                    path["launch_pin"] = name
                    state = "data"
            else:
                raise Failure(f"{where}: cannot read '{text}' in the launch clock")
            previous_time = numbers[-1] if numbers else previous_time
            continue
        if state == "data":
            if description == "data arrival time":
                path["arrival"] = numbers[-1]
                state = "capture"
                path["capture_latency"] = None
                for key in ("uncertainty", "crpr", "setup", "output_external", "max_delay"):
                    path[key] = 0.0
            elif pin:
                if len(numbers) not in (3, 5):
                    raise Failure(f"{where}: {len(numbers)} values on a pin line")
                path["points"].append({
                    "pin": pin.group(2), "cell": pin.group(3), "driver": len(numbers) == 5,
                    "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1]})
            else:
                raise Failure(f"{where}: cannot read '{text}' in the data path")
            continue
        if state == "capture":
            if re.match(r"^clock \S+ \((rise|fall) edge\)$", description):
                path["capture_edge"] = numbers[-1]
                path["capture_clock"] = description.split()[1]
                path["capture_latency"] = 0.0
            elif description == "clock source latency":
                pass
            elif description in ("max_delay", "min_delay"):
                path["max_delay"] = numbers[-2]
                path["capture_edge"] = numbers[-1]
                path["capture_latency"] = 0.0
            elif pin:
                path["capture_latency"] = numbers[-1] - path["capture_edge"]
                path["capture_pin"] = pin.group(2)
                path["capture_points"].append(pin.group(3))
            elif description == "clock uncertainty":
                path["uncertainty"] = numbers[-2]
            elif description == "clock reconvergence pessimism":
                path["crpr"] = numbers[-2]
            elif description in ("library setup time", "clock gating setup time"):
                path["setup"] = numbers[-2]
            elif description == "output external delay":
                path["output_external"] = numbers[-2]
            elif description == "data required time":
                path["required"] = numbers[-1]
            elif description == "data arrival time":
                pass
            else:
                raise Failure(f"{where}: cannot read '{text}' in the capture clock")
            continue
        raise Failure(f"{where}: cannot read '{text}'")
    if state != "done":
        raise Failure(f"{source}: the path to {path.get('end', 'an endpoint')} ends before its slack")
    for key in ("start", "end", "group", "arrival", "required", "capture_latency"):
        if path.get(key) is None:
            raise Failure(f"{source}: the path to {path.get('end', 'an endpoint')} has no {key}")
    return summarize(path)


def summarize(path):
    cell = wire = macro = 0.0
    for point in path["points"]:
        if not point["driver"]:
            wire += point["delay"]
        elif point["cell"].startswith("fakeram"):
            macro += point["delay"]
        else:
            cell += point["delay"]
    path["cell"] = cell
    path["wire"] = wire
    path["macro"] = macro
    path["end_slew"] = path["points"][-1]["slew"] if path["points"] else 0.0
    path["max_slew"] = max((point["slew"] for point in path["points"]), default=0.0)
    path["pins"] = tuple(point["pin"] for point in path["points"])
    path["gated"] = any(cell.startswith("ICG") for cell in path["capture_points"])
    return path


def read_paths(path):
    paths = {}
    endpoint = None
    block = []

    def close():
        if endpoint is None:
            return
        found = []
        current = []
        for number, line in block:
            if line.startswith("Startpoint: ") and current:
                found.append(current)
                current = []
            current.append((number, line))
        if current:
            found.append(current)
        found = [lines for lines in found if any(line.startswith("Startpoint: ") for _, line in lines)]
        if not found:
            raise Failure(f"{path}: no path to {endpoint}")
        parsed = [parse_path(lines, path) for lines in found]
        paths[endpoint] = min(parsed, key=lambda item: item["slack"])

    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("endpoint\t"):
                close()
                endpoint = line.split("\t", 1)[1]
                block = []
            elif endpoint is None and line.strip():
                raise Failure(f"{path}:{number}: text before the first endpoint")
            else:
                block.append((number, line))
    close()
    return paths


def read_slacks(path, kinds=None):
    slacks = {}
    worst = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 6 and fields[3] in ("port", "macro", "register"):
                slacks[fields[1]] = float(fields[2])
                if kinds is not None:
                    kinds[fields[1]] = (fields[3], fields[4], fields[5] == "1")
            elif fields[0] == "worst" and len(fields) == 2:
                worst = float(fields[1])
            elif fields[0] == "unannotated" and len(fields) == 2:
                pass
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if worst is None or not slacks:
        raise Failure(f"{path}: no worst slack or no endpoint")
    return worst, slacks


def read_clocks(path):
    clocks = {"reference": {}, "mean": {}, "mean_at_constraints": {}, "sink": {}}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                clocks["reference"][(fields[1], fields[2])] = fields[3]
            elif fields[0] in ("mean", "mean_at_constraints") and len(fields) == 3:
                clocks[fields[0]][fields[1]] = float(fields[2])
            elif fields[0] == "sink" and len(fields) == 7:
                early = float(fields[5]) if NUMBER.match(fields[5]) else None
                late = float(fields[6]) if NUMBER.match(fields[6]) else None
                clocks["sink"][fields[1]] = {
                    "clocks": fields[2], "macro": fields[3] == "1", "gate": fields[4] == "1",
                    "early": early, "late": late}
            else:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    return clocks


def read_signoff(folder):
    table = need(Path(folder) / "timing/func/SS/sta.tsv")
    slacks = {}
    worst = None
    sinks = {}
    references = {}
    nearest = {}
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack" and fields[1] == "max":
                    value = float(fields[4]) * 1000
                    slacks[fields[5]] = min(value, slacks.get(fields[5], value))
                elif fields[0] == "worst" and fields[1] == "max":
                    worst = float(fields[2]) * 1000
                elif fields[0] == "sink":
                    sinks.setdefault(fields[1], {})[fields[2]] = float(fields[3]) * 1000
                elif fields[0] == "reference":
                    references[fields[1]] = (fields[2], float(fields[3]) * 1000)
                elif fields[0] == "nearest":
                    clock, pin = fields[1].split(",", 1)
                    nearest[clock] = pin
            except (IndexError, ValueError):
                raise Failure(f"{table}:{number}: cannot read '{line.strip()}'")
    if worst is None or not slacks:
        raise Failure(f"{table}: no setup slacks")
    return {"worst": worst, "slacks": slacks, "sinks": sinks, "references": references, "nearest": nearest}


def read_spef(path, wanted=None):
    names = {}
    nets = {}
    current = None
    section = None
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                name = names.get(fields[1], fields[1])
                current = None
                if wanted is None or name in wanted:
                    current = nets[name] = {"total": float(fields[2]) * 1000, "ground": 0.0, "coupling": 0.0,
                                            "resistance": 0.0}
                section = "net"
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif line.startswith("*"):
                section = "net"
            elif line.strip():
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    current["ground"] += float(fields[2]) * 1000
                elif section == "cap" and len(fields) == 4:
                    current["coupling"] += float(fields[3]) * 1000
                elif section == "res" and len(fields) == 4:
                    current["resistance"] += float(fields[3])
                else:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def classify(path):
    if "output port" in path["end_kind"]:
        kind = "output port"
    elif path["points"] and path["points"][-1]["cell"].startswith("fakeram"):
        kind = "macro input"
    elif "input port" in path["start_kind"]:
        kind = "from input port"
    elif path["group"] == "path delay":
        kind = "crossing"
    elif path["points"] and path["points"][0]["cell"].startswith("fakeram"):
        kind = "from macro"
    elif path["gated"]:
        kind = "register, gated clock"
    else:
        kind = "register, tree clock"
    return kind, path.get("capture_clock", "none")


def spread(values):
    if not values:
        return "-"
    values = sorted(values)
    return (f"{statistics.median(values):+6.1f} [{values[0]:+6.1f}, {values[-1]:+6.1f}] "
            f"{sum(value < 0 for value in values):3d} of {len(values)} worse")


def percentiles(values):
    if not values:
        return "-"
    values = sorted(values)
    return (f"{statistics.median(values):+6.1f} [{values[len(values) // 20]:+6.1f}, "
            f"{values[len(values) * 19 // 20]:+6.1f}]")


def components(path):
    return [
        ("slack", path["slack"]),
        ("launch clock latency", path["launch_latency"]),
        ("input external delay", path["input_external"]),
        ("data cells", path["cell"]),
        ("data wires", path["wire"]),
        ("macro access", path["macro"]),
        ("capture clock latency", path["capture_latency"]),
        ("CRPR", path["crpr"]),
        ("uncertainty", path["uncertainty"]),
        ("setup time", path["setup"]),
        ("output external delay", path["output_external"]),
        ("endpoint slew", path["end_slew"]),
        ("largest data slew", path["max_slew"]),
    ]


def derate(derated, raw):
    if derated is None or raw is None:
        return "not traced"
    same = derated["pins"] == raw["pins"]
    text = (f"data {derated['cell'] + derated['wire'] + derated['macro'] - raw['cell'] - raw['wire'] - raw['macro']:+.1f}, "
            f"launch {derated['launch_latency'] - raw['launch_latency']:+.1f}, "
            f"capture {derated['capture_latency'] - raw['capture_latency']:+.1f}, "
            f"slack {derated['slack'] - raw['slack']:+.1f}")
    return text + ("" if same else " (another worst path without derates)")


def ratios(derated_paths, raw_paths):
    sums = {"cells": [0.0, 0.0], "macros": [0.0, 0.0], "wires": [0.0, 0.0], "launch": [0.0, 0.0],
            "capture": [0.0, 0.0]}
    for end, derated in derated_paths.items():
        raw = raw_paths.get(end)
        if raw is None or raw["pins"] != derated["pins"] or raw.get("capture_pin") != derated.get("capture_pin"):
            continue
        for new, old in zip(derated["points"], raw["points"]):
            key = "wires" if not new["driver"] else "macros" if new["cell"].startswith("fakeram") else "cells"
            sums[key][0] += new["delay"]
            sums[key][1] += old["delay"]
        if "launch_pin" in derated:
            sums["launch"][0] += derated["launch_latency"]
            sums["launch"][1] += raw["launch_latency"]
        sums["capture"][0] += derated["capture_latency"]
        sums["capture"][1] += raw["capture_latency"]
    return {key: (value[0] / value[1] if value[1] > 0 else None) for key, value in sums.items()}


def main():
    parser = argparse.ArgumentParser(description="Timer gap by path component")
    parser.add_argument("--trace-dir", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--top", type=int, default=200)
    parser.add_argument("--endpoints", help="write the endpoints to trace and stop")
    parser.add_argument("--layout-slacks", help="with --endpoints, a session's slacks to add")
    arguments = parser.parse_args()

    signoff = read_signoff(arguments.signoff)
    say(f"read sign-off's {len(signoff['slacks'])} setup endpoints, worst {signoff['worst']:.1f} ps")

    # Write the endpoints for the sessions: sign-off's worst, and the layout timer's once it has run
    if arguments.endpoints:
        ends = sorted(signoff["slacks"], key=signoff["slacks"].get)[: arguments.top]
        if arguments.layout_slacks:
            _, slacks = read_slacks(arguments.layout_slacks)
            # Rank both timers over the endpoints that both time, as the comparison does
            common = [end for end in slacks if end in signoff["slacks"]]
            for key in (signoff["slacks"].get, slacks.get):
                ends += [end for end in sorted(common, key=key)[: arguments.top] if end not in ends]
        Path(arguments.endpoints).write_text("".join(f"{end}\n" for end in ends))
        say(f"wrote {len(ends)} endpoints to {arguments.endpoints}")
        say("PASS")
        return

    trace = Path(arguments.trace_dir)
    sessions = {}
    kinds = {}
    for name, label in STEPS + [item for item in REMEDIES if item[0] not in dict(STEPS)]:
        worst, slacks = read_slacks(trace / name / "slacks.tsv", kinds if name == "layout" else None)
        sessions[name] = {
            "label": label, "worst": worst, "slacks": slacks,
            "paths": read_paths(trace / name / "paths.rpt"),
            "raw": read_paths(trace / name / "paths_raw.rpt"),
            "clocks": read_clocks(trace / name / "clocks.tsv"),
        }
        say(f"read session {name}: worst {worst:.1f} ps, {len(sessions[name]['paths'])} paths")
    layout = sessions["layout"]
    inputs = sessions["signoff"]
    so_slacks = signoff["slacks"]
    common = [end for end in layout["slacks"] if end in so_slacks]
    if not common:
        raise Failure("no endpoint in common with sign-off")
    by_layout = sorted(common, key=layout["slacks"].get)
    by_signoff = sorted(common, key=so_slacks.get)
    top = list(dict.fromkeys(by_layout[: arguments.top] + by_signoff[: arguments.top]))
    worst_ends = list(dict.fromkeys(by_layout[: arguments.count] + by_signoff[: arguments.count]))
    for end in top:
        for name in sessions:
            if end not in sessions[name]["slacks"]:
                raise Failure(f"{end} is not timed in session {name}")
        for name in ("layout", "signoff"):
            if end not in sessions[name]["paths"]:
                raise Failure(f"no path to {end} in session {name}")

    # Read the parasitics of the nets on the traced paths
    nets = set()
    for name in ("layout", "signoff"):
        for path in sessions[name]["paths"].values():
            nets.update(path["nets"])
    flow_spef = read_spef(arguments.flow_spef)
    signoff_spef = read_spef(arguments.signoff_spef)
    say(f"read {len(flow_spef)} nets of {arguments.flow_spef} and {len(signoff_spef)} of {arguments.signoff_spef}")
    missing = [net for net in nets if net not in flow_spef or net not in signoff_spef]
    if missing:
        raise Failure(f"{len(missing)} traced nets are in only one extraction, first {missing[0]}")

    out = []
    write = out.append
    write(f"Timer gap of {arguments.label}: the layout tool's setup slack at SS against sign-off's, in ps")
    write("")

    # Compare the sessions
    write("Sessions")
    write("")
    write(f"{'session':22s} {'worst':>7s}  {'output ports':28s}  {'other endpoints':28s}  what it reads")
    for name, label in STEPS + [item for item in REMEDIES if item[0] not in dict(STEPS)]:
        slacks = sessions[name]["slacks"]
        ports = [slacks[end] - so_slacks[end] for end in top if "/" not in end]
        others = [slacks[end] - so_slacks[end] for end in top if "/" in end]
        write(f"{name:22s} {sessions[name]['worst']:7.1f}  {spread(ports):28s}  {spread(others):28s}  {label}")
    write(f"{'sign-off':22s} {signoff['worst']:7.1f}  {'':28s}  {'':28s}  its own timer and inputs")
    write("")
    write(f"Gaps are the session's slack less sign-off's: median [least, most] over the {len(top)} endpoints that")
    write(f"are among the {arguments.top} worst of the layout timer or of sign-off.")
    write("")

    # Follow the worst endpoints step by step
    write("Worst endpoints, slack in each session")
    write("")
    header = (f"{'endpoint':48s} {'layout':>7s} {'order':>6s} {'extr.':>6s} {'inputs':>6s} {'joint':>6s} "
              f"{'timer':>6s} {'signoff':>8s} {'gap':>6s}")
    write(header)
    for end in worst_ends:
        values = [sessions[name]["slacks"][end] for name, _ in STEPS]
        steps = [values[index + 1] - values[index] for index in range(len(values) - 1)]
        timer = so_slacks[end] - values[-1]
        write(f"{end:48s} {values[0]:7.1f} " + " ".join(f"{step:+6.1f}" for step in steps)
              + f" {timer:+6.1f} {so_slacks[end]:8.1f} {values[0] - so_slacks[end]:+6.1f}")
    write("")
    write("order: reading the parasitics before the constraints; extr.: sign-off's extraction in place of the")
    write("flow's; inputs: sign-off's Liberty, DEF and reading order; joint: set_joint_inputs 0, which times")
    write("the inputs of a gate that one net drives one by one; timer: what is left between sign-off's own")
    write("timer and the layout tool on the same inputs. The five steps add up to the gap.")
    write("")

    # Split the worst paths into their components
    write("Components of the worst paths, layout timer (a) against the layout tool on sign-off's inputs (b)")
    for end in worst_ends:
        first = layout["paths"][end]
        second = inputs["paths"][end]
        kind, clock = classify(first)
        write("")
        write(f"{end} ({kind}, {clock}), sign-off {so_slacks[end]:.1f}")
        write(f"  (a) from {first['start']}" + (f", capture at {first['capture_pin']}" if "capture_pin" in first else ""))
        write(f"  (b) from {second['start']}" + (f", capture at {second['capture_pin']}" if "capture_pin" in second else ""))
        if first["pins"] != second["pins"]:
            write("  the two worst paths differ in their pins")
        write(f"  {'component':24s} {'(a)':>9s} {'(b)':>9s} {'a-b':>8s}")
        for (label, value), (_, other) in zip(components(first), components(second)):
            write(f"  {label:24s} {value:9.1f} {other:9.1f} {value - other:+8.1f}")
        derated_a = derate(first, layout["raw"].get(end))
        derated_b = derate(second, inputs["raw"].get(end))
        write(f"  derates (a): {derated_a}")
        write(f"  derates (b): {derated_b}")
        flow_c = sum(flow_spef[net]["total"] for net in first["nets"])
        signoff_c = sum(signoff_spef[net]["total"] for net in first["nets"])
        flow_r = sum(flow_spef[net]["resistance"] for net in first["nets"])
        signoff_r = sum(signoff_spef[net]["resistance"] for net in first["nets"])
        write(f"  nets of (a), {len(first['nets'])}: flow {flow_c:.2f} fF {flow_r:.0f} ohm, "
              f"sign-off {signoff_c:.2f} fF {signoff_r:.0f} ohm")
    write("")

    # Group the endpoints by class
    write("Gap by endpoint class, layout timer less sign-off")
    write("")
    classes = {}
    for end in top:
        classes.setdefault(classify(layout["paths"][end]), []).append(end)
    write(f"{'class':34s} {'layout timer':28s}  {'after order':28s}  {'after extraction':28s}")
    for key in sorted(classes, key=lambda item: (item[0], item[1])):
        ends = classes[key]
        columns = [spread([sessions[name]["slacks"][end] - so_slacks[end] for end in ends])
                   for name in ("layout", "layout_parasitics", "layout_signoff_spef")]
        write(f"{key[0] + ', ' + key[1]:34s} {columns[0]:28s}  {columns[1]:28s}  {columns[2]:28s}")
    write("")
    write(f"Over all {len(common)} endpoints in common: median [5%, 95%]")
    write("")
    write(f"{'kind':34s} {'count':>6s}  {'layout timer':22s}  {'after order':22s}  {'after extraction':22s}  "
          f"{'joint inputs off':22s}")
    groups = {}
    for end in common:
        kind, clock, gate = kinds[end]
        label = {"port": "output port", "macro": "macro input"}.get(kind, "register, gated clock" if gate
                                                                   else "register, tree clock")
        groups.setdefault((label, clock), []).append(end)
    for key in sorted(groups):
        ends = groups[key]
        columns = [percentiles([sessions[name]["slacks"][end] - so_slacks[end] for end in ends])
                   for name in ("layout", "layout_parasitics", "layout_signoff_spef", "signoff_joint")]
        write(f"{key[0] + ', ' + key[1]:34s} {len(ends):6d}  " + "  ".join(f"{column:22s}" for column in columns))
    write("")
    gaps = sorted((layout["slacks"][end] - so_slacks[end], end) for end in top)
    write("Layout timer better than sign-off, largest five:")
    for gap, end in sorted(gaps, reverse=True)[:5]:
        kind, clock = classify(layout["paths"][end])
        write(f"  {gap:+6.1f}  {end} ({kind}, {clock})")
    write("")

    # Compare the settings of the layout timer
    write("Settings of the layout timer against sign-off, gap over the same endpoints")
    write("")
    write(f"{'session':22s} {'worst':>7s}  {'output ports':28s}  {'other endpoints':28s}  {'best':>6s}")
    for name, label in REMEDIES:
        slacks = sessions[name]["slacks"]
        ports = [slacks[end] - so_slacks[end] for end in top if "/" not in end]
        others = [slacks[end] - so_slacks[end] for end in top if "/" in end]
        write(f"{name:22s} {sessions[name]['worst']:7.1f}  {spread(ports):28s}  {spread(others):28s}  "
              f"{max(ports + others):+6.1f}  {label}")
    write("")
    write("best: the most by which the session reads an endpoint better than sign-off.")
    write("")

    # Compare the port budgets and their reference pins
    write("Port budgets: reference pins and mean clock arrival")
    write("")
    for clock in sorted(signoff["nearest"]):
        means = [value for value in signoff["sinks"].get(clock, {}).values()]
        if not means:
            raise Failure(f"no sign-off sinks of {clock}")
        so_pin = signoff["nearest"][clock]
        write(f"{clock}: sign-off mean {statistics.fmean(means):.1f} over {len(means)} registers, "
              f"reference {so_pin} at {signoff['references'][clock][1]:.1f} midway")
        for name, _ in STEPS:
            clocks = sessions[name]["clocks"]
            pin = clocks["reference"].get(("set_output_delay", clock))
            if pin is None:
                raise Failure(f"session {name} has no reference pin of {clock}")
            sink = clocks["sink"].get(pin)
            so_sink = clocks["sink"].get(so_pin)
            if sink is None or so_sink is None:
                raise Failure(f"session {name} has no arrival at {pin} or {so_pin}")
            before = clocks["mean_at_constraints"].get(clock)
            write(f"  {name:20s} mean {clocks['mean'][clock]:6.1f}"
                  + (f" ({before:.1f} when the constraints were read)" if before is not None else "")
                  + f", reference {pin} early {sink['early']:.1f} late {sink['late']:.1f};"
                  + f" sign-off's pin early {so_sink['early']:.1f} late {so_sink['late']:.1f}")
    write("")
    for end in worst_ends:
        path = inputs["paths"][end]
        if "output port" not in path["end_kind"]:
            continue
        clocks = inputs["clocks"]
        clock = path["capture_clock"]
        so_pin = signoff["nearest"][clock]
        late = clocks["sink"][so_pin]["late"]
        required = path["capture_edge"] + late + path["uncertainty"] + path["output_external"]
        write(f"{end}: with the late arrival at sign-off's reference pin and no CRPR, (b) would require "
              f"{required:.1f} against {path['required']:.1f} ps, slack {path['slack'] + required - path['required']:.1f} "
              f"against sign-off's {so_slacks[end]:.1f}")
    write("")

    # Measure the derates
    write("Derates measured on the traced paths, derated delay over the delay without derates")
    write("")
    for name, _ in STEPS:
        measured = ratios(sessions[name]["paths"], sessions[name]["raw"])
        write(f"  {name:20s} " + ", ".join(
            f"{key} {value:.3f}" if value is not None else f"{key} none" for key, value in measured.items()))
    write("")

    # Compare the extractions
    write("Extractions over all nets in both files (flow's against sign-off's)")
    write("")
    common_nets = [net for net in flow_spef if net in signoff_spef and signoff_spef[net]["total"] > 0.05]
    for label, chosen in (("clock nets", [net for net in common_nets if net.startswith("clknet")]),
                          ("signal nets", [net for net in common_nets if not net.startswith("clknet")]),
                          ("nets of the traced paths", [net for net in common_nets if net in nets])):
        if not chosen:
            continue
        capacitance = sorted(flow_spef[net]["total"] / signoff_spef[net]["total"] for net in chosen)
        resistance = sorted(flow_spef[net]["resistance"] / signoff_spef[net]["resistance"]
                            for net in chosen if signoff_spef[net]["resistance"] > 0)
        write(f"  {label}, {len(chosen)}: capacitance {sum(flow_spef[net]['total'] for net in chosen):.0f} against "
              f"{sum(signoff_spef[net]['total'] for net in chosen):.0f} fF, per net x{statistics.median(capacitance):.3f} "
              f"(10% x{capacitance[len(capacitance) // 10]:.3f}, 90% x{capacitance[len(capacitance) * 9 // 10]:.3f}); "
              f"resistance per net x{statistics.median(resistance):.3f}")
    ground = sum(flow_spef[net]["ground"] for net in common_nets), sum(signoff_spef[net]["ground"] for net in common_nets)
    coupling = sum(flow_spef[net]["coupling"] for net in common_nets), sum(signoff_spef[net]["coupling"] for net in common_nets)
    write(f"  to ground {ground[0]:.0f} against {ground[1]:.0f} fF, coupling {coupling[0]:.0f} against {coupling[1]:.0f} fF")

    # Write the endpoint table
    with open(trace / "endpoints.tsv", "w") as handle:
        handle.write("endpoint\tclass\tclock\t" + "\t".join(name for name, _ in STEPS) + "\tsignoff\n")
        for end in top:
            kind, clock = classify(layout["paths"][end])
            values = "\t".join(f"{sessions[name]['slacks'][end]:.2f}" for name, _ in STEPS)
            handle.write(f"{end}\t{kind}\t{clock}\t{values}\t{so_slacks[end]:.2f}\n")
    (trace / "report.txt").write_text("\n".join(out) + "\n")
    say(f"wrote {trace / 'report.txt'} and {trace / 'endpoints.tsv'}")
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
