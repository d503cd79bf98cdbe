#!/usr/bin/env python3
"""Release bench against the 1.1 bench"""

import argparse
import difflib
import hashlib
import re
import sys

RESET_NAMES = ("core_reset_min", "fabric_reset_min", "core_reset_rated", "fabric_reset_rated")
BOUND_NAME = "crossing_bound_ns"
PERIOD_NAMES = ("period_ns", "hclk_period_ns")
WORDS = ("int", "real", "void", "$ceil", "$value$plusargs")
PLUSARGS = ("period_ns=%f", "core_min=%d", "fabric_min=%d")

IDENTIFIER = re.compile(r"\$?[A-Za-z_][A-Za-z0-9_$]*")
STRING = re.compile(r'"([^"\\]*)"')
TARGET = re.compile(r"^(?:(?:int|real)\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:=(?!=)|;)")

# Run settings, and the plusargs read at the start of the test
BLOCKS = (
    ("run settings", re.compile(r"^\s*// Run settings\s*$"), re.compile(r"^\s*// Ports\s*$")),
    ("plusargs", re.compile(r'\$value\$plusargs\("test=%s"'), re.compile(r"\$urandom\(seed\)")),
)

# Blocks of the node and root-cut stream check, which may change only from their pinned 1.1 text to their pinned new
# text. Each digest is the SHA-256 of the block's lines joined by newlines, up to the line before its end pattern.
STREAM_BLOCKS = (
    ("stream check", re.compile(r"^\s*// Node and root-cut writes back to back"),
     re.compile(r"^\s*// Rule that matches the given key"),
     "8e2fc45045437335f6ad49f0b910ada523ba3ec5e1015462c26da251d4cc8220",
     "1a817c0e01e28857115218252f6e8ac54658941ba97d55b80fdea75abb683f38"),
    ("stream verdict", re.compile(r'^\s*\$display\("node writes in the next idle slot'),
     re.compile(r"^\s*if \(stream_rule_prompt != stream_rule_total\)"),
     "98f80ecd548159f9491b596592a2cfd819d679b3a05b937df8dc67e3080d9413",
     "193175f6a7a7661d2ab2a49bcd981905806ae38c828c1a249641834c9fae0a08"),
)

failures = 0


def say(text):
    print(f"compare_bench: {text}", flush=True)


def fail(text):
    global failures
    failures += 1
    say(f"FAIL: {text}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        say(f"FAIL: cannot read {path}: {error.strerror}")
        sys.exit(1)


# Line ranges of the blocks where the reset lengths may change, 0-based and with the end excluded
def find_blocks(path, lines):
    ranges = []
    for name, start_pattern, end_pattern in BLOCKS:
        start = next((i for i, line in enumerate(lines) if start_pattern.search(line)), None)
        end = None
        if start is not None:
            end = next((i for i in range(start + 1, len(lines)) if end_pattern.search(lines[i])), None)
        if start is None or end is None:
            say(f"FAIL: no {name} block in {path}")
            sys.exit(1)
        ranges.append((name, start, end))
    return ranges


# Check each stream block against its digest, and fold it into one line of the bench's (index, text) pairs
def fold_stream_blocks(path, lines, side):
    folded = list(enumerate(lines))
    for name, start_pattern, end_pattern, old_digest, new_digest in STREAM_BLOCKS:
        starts = [i for i, line in enumerate(lines) if start_pattern.search(line)]
        if len(starts) != 1:
            fail(f"{path} has {len(starts)} starts of the {name} block, where it needs one")
            continue
        start = starts[0]
        end = next((i for i in range(start + 1, len(lines)) if end_pattern.search(lines[i])), None)
        if end is None:
            fail(f"{path} has no end of the {name} block")
            continue
        digest = hashlib.sha256("\n".join(lines[start:end]).encode()).hexdigest()
        pinned = old_digest if side == "reference" else new_digest
        if digest == pinned:
            say(f"the {name} block of {path}, lines {start + 1} to {end}, is the pinned text")
        else:
            fail(f"the {name} block of {path}, lines {start + 1} to {end}, differs from its pinned text (sha256 {digest})")
        folded = [item for item in folded if not start <= item[0] < end]
        folded.append((start, f"<{name} block>"))
        folded.sort()
    return folded


def block_of(ranges, index):
    for name, start, end in ranges:
        if start <= index < end:
            return name
    return None


# Reason why a changed line is not a reset-length line, or None
def refuse(text):
    code = text.split("//", 1)[0].strip()
    if not code:
        return None
    for literal in STRING.findall(code):
        if literal not in PLUSARGS:
            return f'reads the plusarg "{literal}"'
    bare = STRING.sub('""', code)
    names = IDENTIFIER.findall(bare)
    allowed = RESET_NAMES + (BOUND_NAME,) + PERIOD_NAMES + WORDS
    others = sorted({name for name in names if name not in allowed})
    if others:
        return f"names {', '.join(others)}"
    if "$value$plusargs" in names:
        return None
    target = TARGET.match(bare)
    if not target:
        return "is neither a plusarg read nor a setting of a reset length"
    if target.group(1) not in RESET_NAMES + (BOUND_NAME,):
        return f"sets {target.group(1)}, which is not a reset length"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="1.1 bench")
    parser.add_argument("bench", help="bench of the new release")
    args = parser.parse_args()

    old = read_lines(args.reference)
    new = read_lines(args.bench)
    old_blocks = find_blocks(args.reference, old)
    new_blocks = find_blocks(args.bench, new)
    say(f"{args.bench} against {args.reference}")

    # Check the stream blocks and take them out of the comparison
    old_folded = fold_stream_blocks(args.reference, old, "reference")
    new_folded = fold_stream_blocks(args.bench, new, "bench")

    # Collect the changed lines of both sides
    changes = []
    old_texts = [text for _, text in old_folded]
    new_texts = [text for _, text in new_folded]
    matcher = difflib.SequenceMatcher(None, old_texts, new_texts, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        changes += [("-", args.reference, *old_folded[i], old_blocks) for i in range(old_start, old_end)]
        changes += [("+", args.bench, *new_folded[i], new_blocks) for i in range(new_start, new_end)]
    say(f"{sum(1 for change in changes if change[0] == '-')} lines removed, "
        f"{sum(1 for change in changes if change[0] == '+')} added")

    # Check each changed line
    for sign, path, index, text, ranges in changes:
        where = f"line {index + 1} of {path}"
        block = block_of(ranges, index)
        if block is None:
            fail(f"{where} differs outside the reset-length lines and the stream blocks: {sign} {text.strip()}")
            continue
        reason = refuse(text)
        if reason:
            fail(f"{where} in the {block} block {reason}: {sign} {text.strip()}")
        else:
            say(f"allowed in the {block} block: {sign} {text.strip()}")

    # Require each length to be set from the periods or from another length
    added = [text.split("//", 1)[0] for sign, _, _, text, _ in changes if sign == "+"]
    sources = PERIOD_NAMES + RESET_NAMES
    for name in RESET_NAMES:
        settings = [text for text in added if re.match(rf"\s*{name}\s*=(?!=)", text)]
        if not any(set(IDENTIFIER.findall(text.split("=", 1)[1])) & set(sources) for text in settings):
            fail(f"{args.bench} does not set {name} from the periods")

    if failures:
        say(f"FAIL: {failures} problems")
        return 1
    say("PASS: the benches differ only in the reset lengths and the stream blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
