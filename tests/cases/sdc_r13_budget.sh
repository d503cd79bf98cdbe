#!/bin/sh
# Release 1.3 function constraints with the key input budget cut from 650 to 600 ps
# expect: compare_sdc: FAIL, showing the key input delay at 600 ps
set -e
mkdir -p "$1"
sdc="$1/func.sdc"
sed 's/^\(set_input_delay {\*}\$core_budget -max\) 650 \(\[get_ports {key_valid \)/\1 600 \2/' constraints/r13/func.sdc > "$sdc"
grep -q 'core_budget -max 600 \[get_ports {key_valid ' "$sdc"
echo "sdc_r13_budget: wrote $sdc with the key input delay at 600 ps"
