# Hazel-CLS routing

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 4_cts

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Place the spare groups in the room that the clock step left
if {$spares_before_route} {
    source flow/hazel_cls/spares.tcl
    place_spares
    set handle [open $pnr_dir/reports/spares.txt a]
    puts $handle [spare_nearest_group $spare_error_registers]
    close $handle
}

# Route globally, and on overflow keep the crowded route for a look
file mkdir $pnr_dir/reports
set congestion_report $pnr_dir/reports/5_global_route.congestion.rpt
set routable [expr {![catch {global_route -congestion_report_file $congestion_report} message]}]
if {!$routable} {
    puts "route: $message"
    global_route -congestion_report_file $congestion_report -allow_congestion
}

# Repair on global wires
estimate_parasitics -global_routing
if {$read_constraints_after_parasitics} {
    read_constraints
}
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
if {$key_padding_aim > 0} {
    source flow/hazel_cls/key_padding.tcl
    pad_key_inputs $key_padding_aim $key_padding_masters $key_padding_rounds $key_port_buffer global_routing
}
repair_hold
detailed_placement
if {[catch {global_route -end_incremental} message]} {
    puts "route: $message"
    set routable 0
    global_route -congestion_report_file $congestion_report -allow_congestion
}

# Protect gates from long wires
repair_antennas -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
save_stage 5_global_route
report_stage 5_global_route
if {!$routable} {
    error "route: global route overflows, so detailed routing is not started"
}

# Route in detail, signals no higher than the ceiling
detailed_route -output_drc $pnr_dir/reports/5_route.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 0
check_antennas -report_file $pnr_dir/reports/5_route.antenna.rpt

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_for_timing 5_route
save_stage 5_route
report_stage 5_route
