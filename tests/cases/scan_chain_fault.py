#!/usr/bin/env python3
"""Scan chain fault in a netlist copy"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["si", "se"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    instances, _ = scan_chains.read_netlist(args.netlist)
    qn_owner = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("SDFH") and "QN" in pins:
            qn_owner[pins["QN"][0]] = name

    # Pick a flop whose scan input comes straight from the flop before it
    target = previous = None
    for name, (cell, pins) in sorted(instances.items()):
        if cell.startswith("SDFH") and pins.get("SI", [None])[0] in qn_owner:
            target, previous = name, qn_owner[pins["SI"][0]]
            break
    if target is None:
        sys.exit("scan_chain_fault: no flop follows another directly")

    if args.kind == "si":
        # Bypass the flop before the target, which drops it from the chain
        pin, old, new = "SI", instances[target][1]["SI"][0], instances[previous][1]["SI"][0]
        print(f"scan_chain_fault: {target} takes SI from {new}, bypassing {previous}")
    else:
        # Hold the target's scan enable low through a tie cell
        ties = [pins["L"][0] for cell, pins in instances.values() if cell.startswith("TIELO") and "L" in pins]
        if not ties:
            sys.exit("scan_chain_fault: no tie-low cell")
        pin, old, new = "SE", instances[target][1]["SE"][0], ties[0]
        print(f"scan_chain_fault: {target} takes SE from tie net {new}")

    with open(args.netlist) as handle:
        text = handle.read()
    escaped = target if not target.startswith("\\") else target + " "
    start = re.search(re.escape(escaped) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(old)), f".{pin}({new} )", statement)
    if count != 1:
        sys.exit(f"scan_chain_fault: pin {pin} of {target} not found")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text[:start.start()] + changed + text[end:])
    print(f"scan_chain_fault: wrote {args.out}")


if __name__ == "__main__":
    main()
