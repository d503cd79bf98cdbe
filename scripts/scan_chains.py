#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import fnmatch
import glob
import os
import re
import sys

SETTINGS = ["flow/hazel_cls/setup.tcl"]
FIRST_STAGE = "sync_stage1"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


def say(text):
    print(f"scan_chains: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


# Read the chain split from the settings files, the last setting winning as when they are sourced
def read_split(paths):
    values = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ValueError(f"no settings file {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.match(r"\s*set\s+(scan_chains|scan_core_chains)\s(.*)", line)
                if not match:
                    continue
                if not re.fullmatch(r"\s*\d+\s*", match.group(2)):
                    raise ValueError(f"{path}:{number}: {match.group(1)} is not a plain number")
                values[match.group(1)] = int(match.group(2))
    for name in ("scan_chains", "scan_core_chains"):
        if name not in values:
            raise ValueError(f"no {name} in {' '.join(paths)}")
    chains, core_chains = values["scan_chains"], values["scan_core_chains"]
    if not 0 < core_chains < chains:
        raise ValueError(f"{core_chains} core_clk chains of {chains} in {' '.join(paths)}")
    return chains, core_chains


# Read the output pins of every cell model
def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        module = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "module":
                    module = base_name(re.match(r"module\s+(\w+)", line.strip()).group(1))
                    outputs.setdefault(module, set())
                elif words[0] == "output" and module:
                    text = re.sub(r"\[[^\]]*\]", " ", line.split("output", 1)[1])
                    text = re.sub(r"\b(reg|wire|logic)\b", " ", text)
                    for name in text.replace(";", ",").replace(")", ",").split(","):
                        if name.strip():
                            outputs[module].add(name.strip())
                elif words[0] == "endmodule":
                    module = None
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        plain = text[1:]
        return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else text
    return text


# Parse the flat netlist into instances and assignments
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"no module in {path}")
    statements = [""]
    for piece in re.findall(r"\\\S+\s|[^;\\]+|;|\\", body.group(1)):
        if piece == ";":
            statements.append("")
        else:
            statements[-1] += piece
    instances = {}
    aliases = {}
    unparsed = 0
    token = r"(?:\\\S+\s|[^\s(),;{}]+)"
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"assign\s+(" + token + r")\s*=\s*(" + token + r")\s*$", statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(" + token + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            unparsed += 1
            if unparsed <= 5:
                say(f"unparsed statement: {statement[:100]}")
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + token + r")?\s*\)", match.group(3)):
            if value.startswith("{"):
                pins[pin] = [net_name(item) for item in value[1:-1].split(",")]
            elif value:
                pins[pin] = [net_name(value)]
        instances[net_name(match.group(2))] = (match.group(1), pins)
    if unparsed:
        fail(f"{unparsed} statements of {path} could not be parsed")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", nargs="+", default=SETTINGS)
    parser.add_argument("--spares", help="name pattern of spare flops, which stay off the chains with every input tied")
    args = parser.parse_args()

    try:
        chains, core_chains = read_split(args.settings)
    except ValueError as error:
        fail(error)
    say(f"{chains} chains from {' '.join(args.settings)}: 0 to {core_chains - 1} on core_clk, "
        f"{core_chains} to {chains - 1} on hclk")

    model_files = []
    for pattern in args.models:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no cell models match {pattern}")
        model_files += found
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")

    say(f"reading {args.netlist}")
    outputs = read_outputs(model_files)
    instances, aliases = read_netlist(args.netlist)
    say(f"{len(instances)} instances, {len(aliases)} assignments")

    # Map every net to its driving pin
    drivers = {}
    for name, (cell, pins) in instances.items():
        base = base_name(cell)
        if base not in outputs:
            fail(f"no model for cell {cell} of {name}")
        for pin, nets in pins.items():
            if pin in outputs[base]:
                for net in nets:
                    drivers[net] = (name, pin)

    def resolve(net):
        seen = 0
        while net in aliases and seen < 8:
            net = aliases[net]
            seen += 1
        return net

    def driver_of(net):
        return drivers.get(resolve(net))

    # Trace a clock pin back to its port through buffers, inverters and clock gates
    def clock_port(net):
        inversions = 0
        for _ in range(64):
            net = resolve(net)
            driver = drivers.get(net)
            if driver is None:
                return net, inversions
            cell, pins = instances[driver[0]]
            base = base_name(cell)
            if base.startswith("ICG"):
                net = pins["CLK"][0]
            elif base.startswith(BUFFERS):
                net = pins["A"][0]
            elif base.startswith(INVERTERS):
                net = pins["A"][0]
                inversions += 1
            else:
                return f"{cell} {driver[0]}", inversions
        return "a loop", inversions

    flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    say(f"{len(flops)} scan flops")
    if not flops:
        fail("the netlist holds no scan flop")

    # Trace each chain from scan_out back to scan_in
    problems = []
    chained = {}
    rows = []
    for index in range(chains):
        start = f"scan_out[{index}]"
        net = start
        chain = []
        inversions = 0
        end = None
        for _ in range(len(instances) + 1):
            net = resolve(net)
            driver = drivers.get(net)
            if driver is None:
                end = net
                break
            name, pin = driver
            cell, pins = instances[name]
            base = base_name(cell)
            if base.startswith("SDFH") and pin == "QN":
                chain.append(name)
                inversions += 1
                net = pins["SI"][0]
            elif base.startswith(BUFFERS):
                net = pins["A"][0]
            elif base.startswith(INVERTERS):
                inversions += 1
                net = pins["A"][0]
            else:
                end = f"{cell} {name}"
                break
        if end != f"scan_in[{index}]":
            problems.append(f"chain {index} reaches {end} instead of scan_in[{index}]")
            continue
        chain.reverse()

        clocks = {}
        for flop in chain:
            if flop in chained:
                problems.append(f"flop {flop} is on chains {chained[flop]} and {index}")
            chained[flop] = index
            port, clock_inversions = clock_port(instances[flop][1]["CLK"][0])
            if clock_inversions % 2:
                port += " inverted"
            clocks[port] = clocks.get(port, 0) + 1
        expected = "core_clk" if index < core_chains else "hclk"
        for port, count in clocks.items():
            if port != expected:
                problems.append(f"chain {index} has {count} flops clocked from {port}, not {expected}")
        if not chain:
            problems.append(f"chain {index} holds no flop")
            continue
        last = chain[-1]
        if FIRST_STAGE in last:
            problems.append(f"chain {index} ends on synchronizer first stage {last}")
        clock = "/".join(sorted(clocks))
        rows.append((index, len(chain), inversions % 2, clock, last))
        say(f"chain {index}: {len(chain)} flops, {inversions} inversions, clock {clock}, last {last}")

    missing = sorted(flops - set(chained))
    if args.spares:
        # A spare flop that a metal change has used is stitched into a chain and traced like any other
        for name in sorted(name for name in chained if fnmatch.fnmatchcase(name, args.spares)):
            say(f"spare flop {name} on chain {chained[name]}")
        spares = [name for name in missing if fnmatch.fnmatchcase(name, args.spares)]
        for name in spares:
            cell, pins = instances[name]
            for pin in ("CLK", "D", "SI", "SE"):
                driver = driver_of(pins[pin][0]) if pins.get(pin) else None
                if driver is None or not base_name(instances[driver[0]][0]).startswith("TIE"):
                    problems.append(f"spare flop {name} has its {pin} pin on no tie cell")
                    break
        missing = [name for name in missing if name not in spares]
        say(f"{len(spares)} spare flops off the chains, every input on a tie cell")
        if not spares:
            problems.append(f"no spare flop matches {args.spares}")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("# chain length inverted clock last\n")
        for row in rows:
            handle.write(" ".join(str(item) for item in row) + "\n")
    say(f"wrote {args.out}")

    if len(rows) != chains:
        problems.append(f"only {len(rows)} of {chains} chains traced")
    lengths = [row[1] for row in rows]
    if lengths:
        say(f"lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops in all")
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        fail(f"{len(problems)} problems in {args.netlist}")
    say(f"PASS: {chains} chains in {args.netlist}")


if __name__ == "__main__":
    main()
