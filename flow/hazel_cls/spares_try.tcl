# Hazel-CLS spare placement on a copy of a routed layout

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
source flow/hazel_cls/spares.tcl
set ::clock_tree_built 1
set start [setting SPARES_START $pnr_dir/start.odb]

# Open the routed copy
read_platform
read_db $start
read_constraints
set_wire_values
set block [ord::get_db_block]
file mkdir $pnr_dir/reports
puts "spares: start $start"

# Start the incremental route before any edit
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Take out the fill
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "spares: $fill fill cells taken out"

# Place the spares, fill again and route their tie nets
set spares [place_spares]
puts "spares: [llength $spares] cells placed"
filler_placement $fill_cells
global_connect
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/spares_try.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 0
check_placement -verbose
puts "spares: placement legal"

# Save the layout with spares
extract_for_timing final
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_sdc $pnr_dir/final.sdc
report_stage final
