#!/bin/sh
# 1.3 bench with the node writes of each workload round cut from 150 to 120
# expect: compare_bench: FAIL, naming the stream_nodes line as outside the reset-length lines
set -e
mkdir -p "$2"
bench="$2/hazel_cls_tb.sv"
sed 's/^\(      stream_nodes(\)150\();\)$/\1120\2/' "$1" > "$bench"
grep -q '^      stream_nodes(120);$' "$bench"
echo "bench_workload_line: wrote $bench with 120 node writes a round"
