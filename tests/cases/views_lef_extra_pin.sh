#!/bin/sh
# Abstract with a pin that the netlist lacks
# expect: check_views: FAIL: LEF pin spare_in missing from the netlist
lef="$1/hazel_cls.lef"
awk '/^ *PIN irq *$/ && !done {
    print "  PIN spare_in"; print "    DIRECTION INPUT ;"; print "    USE SIGNAL ;"; print "    PORT";
    print "      LAYER M4 ;"; print "        RECT 0 100 0.2 100.018 ;"; print "    END"; print "  END spare_in";
    done = 1 } { print }' "$lef" > "$lef.new" && mv "$lef.new" "$lef"
grep -q "PIN spare_in" "$lef"
