#!/usr/bin/env python3
"""Scan chain balance check"""

import argparse
import sys


def say(text):
    print(f"check_chain_balance: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains_txt")
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    args = parser.parse_args()

    # Read the traced chains
    say(f"reading {args.chains_txt}")
    try:
        with open(args.chains_txt) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {args.chains_txt}: {error.strerror}")
    chains = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 5 or not words[0].isdigit() or not words[1].isdigit():
            fail(f"line {number} of {args.chains_txt} is not a chain row: {line.strip()}")
        index = int(words[0])
        if index in chains:
            fail(f"chain {index} is listed twice in {args.chains_txt}")
        chains[index] = (int(words[1]), " ".join(words[3:-1]))
    if not chains:
        fail(f"no chain in {args.chains_txt}")

    # List the chains of each clock
    clocks = {}
    for index in sorted(chains):
        length, clock = chains[index]
        clocks.setdefault(clock, []).append((index, length))
    for clock, members in clocks.items():
        lengths = [length for _, length in members]
        listing = ", ".join(f"{index}:{length}" for index, length in members)
        say(f"{clock}: {len(members)} chains of {min(lengths)} to {max(lengths)} flops ({listing})")

    # Compare the longest chain with the mean
    total = sum(length for length, _ in chains.values())
    mean = total / len(chains)
    longest = max(chains, key=lambda index: chains[index][0])
    excess = 100.0 * (chains[longest][0] / mean - 1.0)
    say(f"mean {mean:.2f} flops over {len(chains)} chains, {total} flops in all")
    say(f"longest chain {longest} at {chains[longest][0]} flops, {excess:.2f}% over the mean")
    if excess > args.tolerance_pct:
        fail(f"chain {longest} is {excess:.2f}% over the mean, more than {args.tolerance_pct:g}%")
    say(f"PASS: longest chain within {args.tolerance_pct:g}% of the mean in {args.chains_txt}")


if __name__ == "__main__":
    main()
