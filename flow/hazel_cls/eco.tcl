# Hazel-CLS ECO on the routed design

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage $eco_start

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing 6_eco_before
if {$read_constraints_after_parasitics} {
    read_constraints
}
report_stage 6_eco_before

set violated [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 \
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {!$violated && !$eco_trim} {
    puts "eco: no violation on the extracted wires, nothing to change"
} else {
    # Take out fillers and decaps to make room for the repair
    foreach inst [$block getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }

    # Hold every placed cell where it stands, so that only new and resized cells move
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    # Repair on the extracted wires within an incremental route
    global_route -start_incremental
    if {$eco_trim} {
        source flow/hazel_cls/trim.tcl
        trim_padding $recovery_setup_reserve $hold_margin $key_trim_aim [dict keys $key_padding_masters] $eco_trim_cells
        set held [lmap inst $held { expr {$inst in $::trim_removed ? [continue] : $inst} }]
    }
    repair_design -slew_margin $slew_margin
    repair_timing -setup -skip_pin_swap
    repair_hold

    # Mend the slew of the new hold cells, then hold behind them
    repair_design -slew_margin $slew_margin
    repair_hold
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    repair_antennas -ratio_margin 30

    # Route what changed and fill again
    detailed_route -output_drc $pnr_dir/reports/6_eco.drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 0
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_for_timing 6_eco
}

save_stage 6_eco
report_stage 6_eco
