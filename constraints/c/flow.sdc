# Layout constraints (ps, fF), derivative C

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Leave scan_en free at the function clocks, so that placement, the clock tree and repair see the
# shift paths and the scan enable tree beside the function paths. Hold repair then covers the
# chains in one pass, and sign-off holds scan_en by case analysis in each mode.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because their Liberty is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
source flow/hazel_cls/corner_arrival.tcl

# Key and result interface
set core_budget [at_mean_arrival core_clk]
# Each budget counts from the register nearest the mean of the corner that sign-off checks it at: the
# maximum from the slow corner's, the minimum from the fast corner's.
set_input_delay {*}[at_corner_mean_arrival core_clk slow] -max 650 [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}[at_corner_mean_arrival core_clk fast] -min 0 [get_ports {key_valid key_data[*] key_tag[*]}]
set_output_delay {*}[at_corner_mean_arrival core_clk slow] -max 650 [get_ports {res_valid res_bitmap[*] res_tag[*] res_miss}]
set_output_delay {*}[at_corner_mean_arrival core_clk fast] -min 0 [get_ports {res_valid res_bitmap[*] res_tag[*] res_miss}]

# Core reset
set_input_delay {*}$core_budget -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_budget -min 0 [get_ports core_rst_n]

# Scan enable
# scan_en changes only in scan test, where both clocks run at the 10 ns test period, and it reaches
# the pin 0.5 to 5.0 ns after a rising edge. Bound it by the test period on either clock, because
# the function period does not apply to it. The bound names the port, so it also takes the place of
# the crossing bound for scan_en, and the hold check stays at the launching edge.
set_input_delay {*}$core_budget -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$core_budget -min 500 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]

# AHB-Lite slave, interrupt and fabric reset
set fabric_budget [at_mean_arrival hclk]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric_budget -max 900 $fabric_inputs
set_input_delay {*}$fabric_budget -min 0 $fabric_inputs
set_output_delay {*}$fabric_budget -max 1000 $fabric_outputs
set_output_delay {*}$fabric_budget -min 0 $fabric_outputs
set_input_delay {*}$fabric_budget -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_budget -min 500 -add_delay [get_ports scan_en]

# Scan ports
# Time the scan ports on the clock of their chain, because the first and last flops of a stitched
# chain are endpoints in this mode too. Chains 0 to 13 run on core_clk and 14 to 15 on hclk, and
# each side gets half the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fabric_scan_in [get_ports {scan_in[14] scan_in[15]}]
set fabric_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_budget -max 500 $core_scan_in
set_input_delay {*}$core_budget -min 0 $core_scan_in
set_output_delay {*}$core_budget -max 500 $core_scan_out
set_output_delay {*}$core_budget -min 0 $core_scan_out
set_input_delay {*}$fabric_budget -max 1000 $fabric_scan_in
set_input_delay {*}$fabric_budget -min 0 $fabric_scan_in
set_output_delay {*}$fabric_budget -max 1000 $fabric_scan_out
set_output_delay {*}$fabric_budget -min 0 $fabric_scan_out

# Crossings
# Bound each crossing between core_clk and hclk to 1000 ps and drop its hold check, because the two
# clocks are asynchronous and every crossing ends on a two-flop synchronizer or on data that a
# synchronized toggle qualifies.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
