# Hazel-CLS power recovery on the routed design

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage 5_route

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing 5_recover_before
report_stage 5_recover_before

# Worst setup slack through any pin of a cell, in ps
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Raise the threshold of cells with setup slack above the reserve, then lower it again where paths fell below
# Cells of one footprint swap in place, so that no wire moves.
proc raise_threshold {from to reserve headroom {cells *}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp "^(.*_ASAP7_75t_)$from\$" [$master getName] -> base] || ![string match $cells [$master getName]]
                || [string match clkbuf* [$inst getName]] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set target [$db findMaster $base$to]
        if {$target eq "NULL"} {
            continue
        }
        if {[cell_slack $inst] > $reserve + $headroom} {
            lappend swapped [list $inst $master]
        }
    }
    foreach entry $swapped {
        lassign $entry inst master
        regexp {^(.*_ASAP7_75t_)} [$master getName] -> base
        $inst swapMaster [$db findMaster $base$to]
    }
    set raised [llength $swapped]

    # Read the constraints again, because the port budgets count from the registers' mean clock arrival, which
    # the flops' new clock pins move
    for {set round 0} {$round < 8} {incr round} {
        read_constraints
        set kept {}
        set lowered {}
        foreach entry $swapped {
            lassign $entry inst master
            if {[cell_slack $inst] < $reserve} {
                lappend lowered $entry
            } else {
                lappend kept $entry
            }
        }
        if {[llength $lowered] == 0} {
            break
        }
        foreach entry $lowered {
            lassign $entry inst master
            $inst swapMaster $master
        }
        set swapped $kept
    }
    read_constraints
    puts "recover: $from to $to on [llength $swapped] cells of $cells, $raised tried, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

# Raise the threshold of one cell at a time, keeping each change whose cell keeps the reserve
# The pass above raises every cell over the reserve at once and lowers again each one whose paths fell under it,
# so a path with several such cells loses them all. Here the cells are taken one by one, those of most slack
# first, and each is timed before the next. Flops are left to the pass above, because their clock pins move the
# port budgets.
proc raise_threshold_one_by_one {from to reserve {cells *}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp "^(.*_ASAP7_75t_)$from\$" [$master getName] -> base] || ![string match $cells [$master getName]]
                || [string match clkbuf* [$inst getName]] || [regexp {^(ICG|TAPCELL|FILLER|DECAP|SDFH)} [$master getName]]} {
            continue
        }
        if {[$db findMaster $base$to] eq "NULL"} {
            continue
        }
        set slack [cell_slack $inst]
        if {$slack > $reserve} {
            lappend candidates [list $inst $master [$db findMaster $base$to] $slack]
        }
    }
    set kept 0
    foreach entry [lsort -real -decreasing -index 3 $candidates] {
        lassign $entry inst master target
        $inst swapMaster $target
        if {[cell_slack $inst] < $reserve} {
            $inst swapMaster $master
        } else {
            incr kept
        }
    }
    puts "recover: $from to $to one by one on $kept cells of $cells, [llength $candidates] tried, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

# Count the cells by master, to name what the recovery changed
proc master_of_cells {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

if {!$power_recovery} {
    puts "recover: power recovery is off in these settings"
} else {
    set before [master_of_cells]

    # Take out fillers and decaps to make room for the resized cells
    foreach inst [$block getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }

    # Give setup slack above the reserve back as smaller cells and higher thresholds
    # The reserve is counted in this timer, which reads setup at SS worse than sign-off does.
    global_route -start_incremental
    # Flops first, because each one saves the most, on every clock edge
    foreach cells {SDFH* *} {
        raise_threshold SL L $recovery_setup_reserve $recovery_headroom $cells
        raise_threshold L R $recovery_setup_reserve $recovery_headroom $cells
    }
    if {$recovery_one_by_one} {
        raise_threshold_one_by_one SL L $recovery_setup_reserve
        raise_threshold_one_by_one L R $recovery_setup_reserve
    }
    repair_design -slew_margin $slew_margin

    # Check hold at the fast corner and pad what the smaller cells broke
    repair_hold
    detailed_placement

    # Name the changes
    set after [master_of_cells]
    set resized 0
    set swapped 0
    set touched {}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            continue
        }
        set old [dict get $before $name]
        if {$old eq $master} {
            continue
        }
        regsub {_ASAP7_75t_[A-Z]+$} $old {} old_base
        regsub {_ASAP7_75t_[A-Z]+$} $master {} new_base
        if {$old_base eq $new_base} {
            incr swapped
        } else {
            incr resized
            lappend touched $name
        }
    }
    puts "recover: $swapped cells to another threshold, $resized to another size"

    # Route the nets of resized and new cells again
    foreach name $touched {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    global_route -end_incremental
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $pnr_dir/reports/5_recover.drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 0
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_for_timing 5_recover
}

save_stage 5_recover
report_stage 5_recover
