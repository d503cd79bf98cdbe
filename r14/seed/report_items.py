#!/usr/bin/env python3
"""Sign-off report items of one check"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("check", help="name of the check, such as bench")
    parser.add_argument("--fails", help="the one item that must fail; without it every item must pass")
    parser.add_argument("--says", help="text that the failing item and its log must hold")
    parser.add_argument("--figure", action="append", default=[], help="figure of the check to print")
    args = parser.parse_args()
    name = f"report_items: {args.check}"

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL: cannot read {args.report}: {error}")
        return 1
    check = report.get("checks", {}).get(args.check)
    if not check or not check.get("items"):
        print(f"{name}: FAIL: no items in {args.report}, verdict {report.get('verdict')}")
        return 1

    # Print every item and the figures asked for
    for item in check["items"]:
        print(f"  {item['status']:5} {item['name']}: {item['text']}")
    for figure in args.figure:
        value = check.get("figures", {}).get(figure, {}).get("value")
        print(f"  {figure} = {value:.3f}" if isinstance(value, float) else f"  {figure} = {value}")
        if value is None:
            print(f"{name}: FAIL: no figure {figure}")
            return 1

    failed = [item for item in check["items"] if item["status"] != "pass"]
    if not args.fails:
        if check["status"] != "pass" or failed:
            print(f"{name}: FAIL: {len(failed)} items failed, check {check['status']}")
            return 1
        print(f"{name}: PASS: {len(check['items'])} items passed")
        return 0

    # Exactly the named item must fail, with the text
    if check["status"] != "fail" or [item["name"] for item in failed] != [args.fails]:
        print(f"{name}: FAIL: expected {args.fails} alone to fail, got {[item['name'] for item in failed]}, "
              f"check {check['status']}")
        return 1
    text = failed[0]["text"]
    if args.says and args.says not in text:
        print(f"{name}: FAIL: {args.fails} failed without '{args.says}'")
        return 1

    # Show the lines of the run's own log that hold the text
    match = re.search(r"; see (\S+)$", text)
    if args.says and match:
        try:
            with open(match.group(1)) as handle:
                lines = [line.rstrip("\n") for line in handle if args.says in line]
        except OSError as error:
            print(f"{name}: FAIL: cannot read the run's log: {error}")
            return 1
        if not lines:
            print(f"{name}: FAIL: the run's log {match.group(1)} does not hold '{args.says}'")
            return 1
        print(f"  log {match.group(1)}:")
        for line in lines:
            print(f"    {line}")
    print(f"{name}: PASS: {args.fails} alone failed" + (f", with '{args.says}'" if args.says else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
