#!/bin/sh
# Abstract with the fabric clock pin left a signal
# expect: check_views: FAIL: clock pin hclk is USE SIGNAL in hazel_cls.lef
lef="$1/hazel_cls.lef"
awk '/^ *PIN hclk *$/ { inside = 1 }
    inside && /^ *USE CLOCK ;/ { sub(/USE CLOCK/, "USE SIGNAL"); inside = 0 }
    { print }' "$lef" > "$lef.new" && mv "$lef.new" "$lef"
awk '/^ *PIN hclk *$/ { getline; getline; print }' "$lef" | grep -q "USE SIGNAL"
