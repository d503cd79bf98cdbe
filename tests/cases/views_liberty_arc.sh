#!/bin/sh
# Typical timing view with one setup arc raised by 20 ps
# target: views-liberty VIEWS_LIBERTY_CORNERS=TT
# expect: compare_view_liberty: over: TT key_tag[3] setup rise
python3 - "$1/hazel_cls_TT.lib" <<'SCRIPT'
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
pin = text.index('pin("key_tag[3]")')
arc = text.index("timing_type : setup_rising;", pin)
table = text.index("rise_constraint(", arc)
start = text.index("values(", table)
end = text.index(");", start)
raised = re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + 20.0), text[start:end])
with open(path, "w") as handle:
    handle.write(text[:start] + raised + text[end:])
SCRIPT
