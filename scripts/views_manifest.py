#!/usr/bin/env python3
# Hand-off view manifest

import hashlib
import os
import subprocess
import sys

NAME = "views_manifest"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    result = subprocess.run(["git"] + list(args), capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("%s: FAIL: git %s: %s" % (NAME, " ".join(args), result.stderr.strip()))
    return result.stdout


if len(sys.argv) not in (4, 5):
    sys.exit("usage: views_manifest.py VIEWS_DIR LAYOUT_DIR RUN [REFERENCE_PIN_ORDER]")
views_dir, layout_dir, run = sys.argv[1:4]
reference = sys.argv[4] if len(sys.argv) == 5 else ""
manifest = os.path.join(views_dir, "manifest.txt")

# Name the checkout and the layout run
commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
state = "dirty, %d changed paths" % len(changes) if changes else "clean"
run = run or "not named (set VIEWS_RUN)"
print("%s: commit %s (%s), run %s" % (NAME, commit, state, run))

# Hash the layout it was built from and every view
sources = ["final.odb", "final.def", "final.v", "final.gds"]
files = []
for folder, _, names in os.walk(views_dir):
    for name in names:
        path = os.path.join(folder, name)
        if path != manifest and name != "done":
            files.append(os.path.relpath(path, views_dir))
files.sort()
if not files:
    sys.exit("%s: FAIL: no file in %s" % (NAME, views_dir))

lines = [
    "# Hazel-CLS hand-off views",
    "commit %s %s" % (commit, state),
    "run %s" % run,
    "note the memories fakeram_256x64 and fakeram_256x128 have no layout in the kit and are empty cells in hazel_cls.gds",
    "note hazel_cls.spef is extracted again from final.def by the open extractor with the platform's via resistance",
    "note hazel_cls.lef gives the clock pins USE CLOCK, where the routed database has them as signals",
    "note the Liberty views describe function mode only, without the bounds of the clock crossings",
    "note func_CORNER.sdc and shift_CORNER.sdc are for a timer with that corner alone and count the port budgets from "
    "that corner's reference registers, while func.sdc and shift.sdc are for the three corners loaded together",
    "note the clock-to-output arcs of the Liberty views carry the derates of the function constraints, scaled in after "
    "the timing model was written",
    "",
    "# layout  size_bytes  sha256  file",
]
for name in sources:
    path = os.path.join(layout_dir, name)
    if not os.path.isfile(path):
        sys.exit("%s: FAIL: %s missing" % (NAME, path))
    lines.append("layout %12d %s %s" % (os.path.getsize(path), digest(path), name))
if reference:
    if not os.path.isfile(reference):
        sys.exit("%s: FAIL: %s missing" % (NAME, reference))
    lines += ["", "# pin order reference  size_bytes  sha256  file",
              "reference %12d %s %s" % (os.path.getsize(reference), digest(reference), reference)]
lines += ["", "# view  size_bytes  sha256  file"]
for name in files:
    path = os.path.join(views_dir, name)
    lines.append("view %12d %s %s" % (os.path.getsize(path), digest(path), name))
with open(manifest, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("%s: PASS: %d views and %d layout files in %s" % (NAME, len(files), len(sources), manifest))
