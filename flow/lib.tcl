# Layout flow procedures

# Read the platform, the memory release and the stage settings
proc read_platform {} {
    global platform release vt_list
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [glob $release/lef/*.lef] {
        read_lef $macro
    }

    # The macros' only view is typical, so it serves both corners.
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt $vt_list {
            foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
                read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
            }
        }
        foreach lib [glob $release/lib/*.lib] {
            read_liberty -corner $corner $lib
        }
    }
}

# Set the wire values of the platform
proc set_wire_values {} {
    global platform clock_wire_layer
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# Read the constraints of the flow
# The constraints read ::clock_tree_built, which the stages from the clock tree on set to 1.
proc read_constraints {} {
    global flow_sdc
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    foreach file $flow_sdc {
        read_sdc $file
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Open a saved stage with its constraints
proc load_stage {name} {
    global pnr_dir repair_dont_use
    read_platform
    read_db $pnr_dir/$name.odb
    read_constraints
    set_wire_values
    if {[llength $repair_dont_use] > 0} {
        set_dont_use $repair_dont_use
    }
    puts "flow: loaded $name"
}

# Save a stage as database, DEF, netlist and constraints
proc save_stage {name} {
    global pnr_dir
    file mkdir $pnr_dir
    write_db $pnr_dir/$name.odb
    write_def $pnr_dir/$name.def
    write_verilog $pnr_dir/$name.v
    write_sdc $pnr_dir/$name.sdc
    puts "flow: saved $name"
}

# Utilization of cells and macros over the core, in percent
proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / $core_area}]
}

# Report a stage and keep the summary lines
proc report_stage {name} {
    global pnr_dir
    file mkdir $pnr_dir/reports
    set report $pnr_dir/reports/$name.rpt
    set utilization [format %.1f [core_utilization]]
    set instances [llength [[ord::get_db_block] getInsts]]
    set cells 0
    set fast_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr fast_cells
        }
    }
    set slvt [format %.1f [expr {100.0 * $fast_cells / max($cells, 1)}]]
    set lines [list "stage $name" "instances $instances" "utilization_pct $utilization" "slvt_pct $slvt"]
    if {[llength [all_clocks]] > 0} {
        lappend lines "setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
        lappend lines "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
        lappend lines "hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
        lappend lines "hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
        lappend lines "slew_violations [sta::max_slew_violation_count]"
        lappend lines "capacitance_violations [sta::max_capacitance_violation_count]"
    }
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    foreach line $lines {
        puts "flow: $line"
    }
    if {[llength [all_clocks]] > 0} {
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $pnr_dir/reports/$name.setup.rpt
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $pnr_dir/reports/$name.hold.rpt
    }
}

# Extract the routed wires and time with them
# The extraction reaches the timer only through a SPEF, so it is written and read back.
proc extract_for_timing {name} {
    global platform pnr_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $pnr_dir/$name.spef
    read_spef $pnr_dir/$name.spef
}

# Repair hold to the margin
# With hold_margin_scan set, the scan inputs keep a margin of their own: a first pass with the scan inputs' hold
# checks disabled pads the other ends to hold_margin, and a second pads the scan inputs still under
# hold_margin_scan. The timing of both passes is the same as sign-off's; only the order of the ends differs.
proc repair_hold {} {
    global hold_margin hold_margin_scan
    if {$hold_margin_scan eq ""} {
        repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
        return
    }
    set flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
    set_disable_timing -from CLK -to SI $flops
    repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
    unset_disable_timing -from CLK -to SI $flops
    repair_timing -hold -hold_margin $hold_margin_scan {*}[hold_repair_options]
}
