#!/bin/sh
# Typical function constraints with the reference registers of a session that loads other corners
# target: views-slack-check
# expect: compare_view_slack: FAIL: func at TT:
reference() {
    grep -m 1 -o 'core_clk}\] .*-reference_pin \[get_pins {[^}]*' "$1" | sed 's/.*{//'
}
typical=$(reference "$1/func_TT.sdc")
for other in func.sdc func_SS.sdc func_FF.sdc; do
    found=$(reference "$1/$other")
    if [ -n "$typical" ] && [ -n "$found" ] && [ "$found" != "$typical" ]; then
        echo "views_reference_corner: func_TT.sdc replaced by $other, whose budgets count from $found"
        exec cp "$1/$other" "$1/func_TT.sdc"
    fi
done
exit 1
