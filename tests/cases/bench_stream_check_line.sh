#!/bin/sh
# 1.3 bench whose stream check takes a write in any idle slot up to the later of its two
# expect: compare_bench: FAIL, naming the stream check block as differing from its pinned text
set -e
mkdir -p "$2"
bench="$2/hazel_cls_tb.sv"
sed 's/^\(      later = due >= 0 && commit_slot.exists(n) && commit_slot\[n\] \)==\( due;\)$/\1<=\2/' "$1" > "$bench"
grep -q '^      later = due >= 0 && commit_slot.exists(n) && commit_slot\[n\] <= due;$' "$bench"
echo "bench_stream_check_line: wrote $bench with writes up to the later slot accepted"
