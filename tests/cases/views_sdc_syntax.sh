#!/bin/sh
# Shift constraints with a command that the timer does not know
# expect: shift.sdc reads with an error
echo 'set_input_delay_max 100 -clock core_clk [get_ports scan_in[0]]' >> "$1/shift.sdc"
