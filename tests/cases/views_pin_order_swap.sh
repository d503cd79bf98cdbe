#!/bin/sh
# Two key pins swapped in the abstract and the pin order, as a new layout could place them
# expect: check_views: FAIL: pin_order.txt line 2 differs from
for file in "$1/hazel_cls.lef" "$1/pin_order.txt"; do
    sed -e 's/key_data\[0\]\([ ;]\|$\)/key_data[swap]\1/' -e 's/key_data\[1\]\([ ;]\|$\)/key_data[0]\1/' \
        -e 's/key_data\[swap\]/key_data[1]/' "$file" > "$file.new" && mv "$file.new" "$file"
done
sed -n 2p "$1/pin_order.txt" | grep -q 'key_data\[1\]'
