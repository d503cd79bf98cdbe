#!/bin/sh
# Typical timing view with the late rising arc of hrdata[0] lowered by 10 ps
# target: views-liberty VIEWS_LIBERTY_CORNERS=TT
# expect: compare_view_liberty: over: TT hrdata[0] output_max rise, unsafe
python3 - "$1/hazel_cls_TT.lib" <<'SCRIPT'
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
pin = text.index('pin("hrdata[0]")')
end_of_pin = text.index("pin(", pin + 1)
late = None
for found in re.finditer(r"timing\(\) \{", text[pin:end_of_pin]):
    start = pin + found.start()
    group = text[start:text.index("cell_rise(", start)]
    if "sdf_cond" not in group:
        late = start
        break
if late is None:
    sys.exit("no late arc on hrdata[0]")
table = text.index("cell_rise(", late)
start = text.index("values(", table)
end = text.index(");", start)
lowered = re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) - 10.0), text[start:end])
with open(path, "w") as handle:
    handle.write(text[:start] + lowered + text[end:])
SCRIPT
