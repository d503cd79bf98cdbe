# Hazel-CLS placement

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
source flow/hazel_cls/scan.tcl
load_stage 2_pdn

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once for wire length, then stitch the chains by location
global_placement -density $place_density -skip_io
scan_stitch_chains

# Put a buffer at every data port
buffer_ports -inputs -outputs
global_connect

# Keep the port buffers
# Timing repair can remove a port's buffer and drive logic straight from the pin. Fixing the
# signal port nets keeps every buffer in place, and repair can still size it. The supply nets stay
# free, because the fill cells are connected to them after routing.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk hclk}} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# Place again for timing with the chains in
global_placement -timing_driven -density $place_density -skip_initial_place {*}$place_timing_options
estimate_parasitics -placement

# Buffer long and heavy nets, scan_en included
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins"

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
