#!/usr/bin/env python3
# Mark the spare groups and the cells of a fix on a picture of the whole routed layout

import argparse
import re
import subprocess
import sys


def fail(text):
    print(f"mark_layout: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare report: group band x0 y0 x1 y1 cells")
    parser.add_argument("--cells", help="ECO cell list: name master x y; without it no fix is marked")
    parser.add_argument("--fix", default="eco14_* u_commit.l1_*_d*", help="name patterns of the fix's cells")
    parser.add_argument("--um-per-pixel", type=float, default=0.1)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    die = None
    units = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match:
                die = (int(match.group(1)), int(match.group(2)))
                break
    if die is None or units is None:
        fail(f"no UNITS or DIEAREA in {args.def_file}")
    die_w, die_h = die[0] / units, die[1] / units

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True)
    if size.returncode != 0:
        fail(f"cannot read {args.picture}")
    width, height = (int(value) for value in size.stdout.split())
    # The picture is centred on the die with an equal margin on each side
    left = (width - die_w / args.um_per_pixel) / 2
    bottom = (height - die_h / args.um_per_pixel) / 2

    def pixel(x, y):
        return left + x / args.um_per_pixel, height - bottom - y / args.um_per_pixel

    draws = []
    groups = 0
    with open(args.spares) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or not fields[0].startswith("spare_"):
                continue
            if len(fields) != 7:
                fail(f"unparsed spare line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            cx, cy = pixel((x0 + x1) / 2, (y0 + y1) / 2)
            draws.append(f"circle {cx:.0f},{cy:.0f} {cx + 30:.0f},{cy:.0f}")
            groups += 1
    if groups == 0:
        fail(f"no spare group in {args.spares}")

    patterns = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in args.fix.split()]
    xs, ys = [], []
    command = ["convert", args.picture, "-fill", "none", "-strokewidth", "8", "-stroke", "white"]
    for draw in draws:
        command += ["-draw", draw]
    if args.cells is None:
        command += ["-resize", f"{args.width}x", "-colors", "256", f"PNG8:{args.out}"]
        if subprocess.run(command).returncode != 0:
            fail("convert failed")
        print(f"mark_layout: {groups} spare groups in white -> {args.out}")
        return 0
    with open(args.cells) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed cell line: {line.strip()}")
            name = fields[0].replace("\\", "")
            if any(p.match(name) for p in patterns):
                xs.append(float(fields[2]))
                ys.append(float(fields[3]))
    if not xs:
        fail(f"no cell of the fix in {args.cells}")
    x0, y0 = pixel(min(xs) - 2, min(ys) - 2)
    x1, y1 = pixel(max(xs) + 3, max(ys) + 3)

    command += ["-stroke", "red", "-draw", f"rectangle {x0:.0f},{y1:.0f} {x1:.0f},{y0:.0f}",
                "-resize", f"{args.width}x", "-colors", "256", f"PNG8:{args.out}"]
    if subprocess.run(command).returncode != 0:
        fail("convert failed")
    print(f"mark_layout: {groups} spare groups in white, {len(xs)} cells of the fix in red -> {args.out}")


if __name__ == "__main__":
    main()
