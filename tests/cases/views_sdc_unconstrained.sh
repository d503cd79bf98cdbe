#!/bin/sh
# Typical function constraints without the result port budgets
# expect: func_TT.sdc leaves endpoints unconstrained
sdc="$1/func_TT.sdc"
grep -v '^set_output_delay .*res_bitmap' "$sdc" > "$sdc.new" && mv "$sdc.new" "$sdc"
! grep -q '^set_output_delay .*res_bitmap' "$sdc"
