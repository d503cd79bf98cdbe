#!/bin/sh
# Function constraints that name a clock the design does not have
# expect: func.sdc reads with an error: Warning
echo 'set_input_delay 100 -clock [get_clocks fabric_clk] [get_ports key_valid]' >> "$1/func.sdc"
