#!/bin/sh
# Function constraints without the result port budgets
# expect: func.sdc leaves endpoints unconstrained
sdc="$1/func.sdc"
grep -v '^set_output_delay .*res_bitmap' "$sdc" > "$sdc.new" && mv "$sdc.new" "$sdc"
! grep -q '^set_output_delay .*res_bitmap' "$sdc"
