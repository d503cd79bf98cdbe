# Hazel-CLS erratum E6 functional ECO on a routed layout, with spare cells
#
# The first-level error events are held one more cycle ahead of u_commit.l1_*_q. Each new l1_*_d flop takes
# the data net that drives its l1_*_q in the start layout, and each l1_*_q then takes its l1_*_d, behind the
# same synchronous reset as before where the RTL resets it. No cone is copied. Release 1.4 starts from 1.2's
# routed database and S4 1.1 from S4 1.0's, with ECO_START, PNR_DIR and the settings layers chosen by the build.

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set start [setting ECO_START $build_dir/r12/pnr/final.odb]
set inverter_master INVx1_ASAP7_75t_R
set reset_gate_master NOR2xp33_ASAP7_75t_R

# Open the routed start
read_platform
read_db $start
read_constraints
set_wire_values
if {[llength $repair_dont_use] > 0} {
    set_dont_use $repair_dont_use
}
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $pnr_dir/reports
report_stage eco_start
puts "eco: start $start"

source flow/hazel_cls/eco_lib.tcl

# Registers of the fix: new name, start register, reset by the RTL
set fix {
    u_commit.l1_corr_d    u_commit.l1_corr_q    1
    u_commit.l1_unc_d     u_commit.l1_unc_q     1
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend fix u_commit.l1_addr_d\[$bit\] u_commit.l1_addr_q\[$bit\] 0
}

# Core reset as the commit unit sees it: the pin ORed with its synchronized copy
# Its tree is followed through buffers and inverters; each net keeps its polarity, 0 for the reset's own.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc reset_tree {} {
    global block
    set pin_net [[$block findBTerm core_rst_n] getNet]
    set sync_net [pin_net [register u_core_reset.u_pin_sync.sync_stage2] QN]
    # Port and synchronizer copy, each through any chain of buffers, hold buffers and inverters
    set sources [dict create]
    foreach {kind net} [list pin $pin_net sync $sync_net] {
        set nets [list $net]
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    set next [pin_net $inst Y]
                    if {[lsearch -exact $nets $next] < 0} {
                        lappend nets $next
                    }
                }
            }
        }
        dict set sources $kind $nets
    }

    # The root gate takes both copies and nothing else; synthesis may merge the join into gates with other
    # inputs too, and those are the tree's loads, not its root.
    set roots {}
    foreach net [dict get $sources pin] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|SDF)} [[$inst getMaster] getName]]} {
                continue
            }
            set kinds {}
            foreach other [$inst getITerms] {
                if {![$other isInputSignal] || [$other getNet] eq "NULL"} {
                    continue
                }
                if {[lsearch -exact [dict get $sources pin] [$other getNet]] >= 0} {
                    lappend kinds pin
                } elseif {[lsearch -exact [dict get $sources sync] [$other getNet]] >= 0} {
                    lappend kinds sync
                } else {
                    lappend kinds other
                }
            }
            if {[lsearch $kinds sync] >= 0 && [lsearch $kinds other] < 0} {
                lappend roots [pin_net $inst Y]
            }
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
        error "eco: [llength $roots] gates join core_rst_n and its synchronized copy"
    }
    set tree [dict create [[lindex $roots 0] getName] [list [lindex $roots 0] 0]]
    set pending [list [list [lindex $roots 0] 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net polarity
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next [list [pin_net $inst Y] $polarity]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set next [list [pin_net $inst Y] [expr {1 - $polarity}]]
            } else {
                continue
            }
            set name [[lindex $next 0] getName]
            if {![dict exists $tree $name]} {
                dict set tree $name $next
                lappend pending $next
            }
        }
    }
    return $tree
}
set reset_nets [reset_tree]
puts "eco: core reset root [lindex [dict keys $reset_nets] 0], [dict size $reset_nets] nets through buffers and inverters"

proc reset_in_cone {register_name} {
    # The reset net that gates a register's data input, searched three gates deep, with its polarity
    global reset_nets
    set pending [list [list [pin_net [register $register_name] D] 0]]
    set seen {}
    set found {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        if {[dict exists $reset_nets [$net getName]]} {
            lappend found [dict get $reset_nets [$net getName]]
            continue
        }
        set inst [driver_of $net]
        if {$inst eq "" || $depth >= 3 || [string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: $register_name has [llength $found] core reset nets in its data cone"
    }
    return [lindex $found 0]
}

# Take the fill out; start fill cells that no new cell covers go back in each repair round
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Start the incremental route before any edit
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Insert the new flops
set new_registers {}
set reset_gates {}
foreach {name twin resets} $fix {
    set start_register [register $twin]
    set data [pin_net $start_register D]
    set inst [new_cell [[$start_register getMaster] getName] [odb_name $name]\$_DFF_P_ $start_register]
    attach $inst D $data
    attach $inst CLK [pin_net $start_register CLK]
    attach $inst SE [pin_net $start_register SE]
    attach $inst QN [new_net eco14_q]
    dict set registers $name $inst
    lappend new_registers $inst $start_register

    # The start register takes the new one, with its reset gate where the RTL resets it
    set next [new_net eco14_d]
    if {$resets} {
        lassign [reset_in_cone $twin] reset polarity
        if {![info exists reset_high]} {
            if {$polarity} {
                set reset_high $reset
            } else {
                set reset_inverter [new_cell $inverter_master eco14_reset_inv $start_register]
                attach $reset_inverter A $reset
                set reset_high [new_net eco14_reset]
                attach $reset_inverter Y $reset_high
            }
            puts "eco: reset gate input from [$reset getName], polarity $polarity"
        }
        set gate [new_cell $reset_gate_master eco14_[regsub {^u_commit\.} $name {}]_gate $start_register]
        attach $gate A [pin_net $inst QN]
        attach $gate B $reset_high
        attach $gate Y $next
    } else {
        set gate [new_cell $inverter_master eco14_[regsub -all {[\[\]]} [regsub {^u_commit\.} $name {}] {}]_inv \
            $start_register]
        attach $gate A [pin_net $inst QN]
        attach $gate Y $next
    }
    attach $start_register D $next
    puts "eco: $name ahead of $twin, data [$data getName], clock [[pin_net $start_register CLK] getName]"
}

# Join the new flops to the core chains, at most two a chain, each ahead of the flop nearest to its start
# register among the chains that still have room
set chain_room 2
set added [dict create]
set inserted {}
foreach {inst twin} $new_registers {
    lassign [$twin getLocation] tx ty
    set best ""
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
        if {[dict exists $added $chain] && [dict get $added $chain] >= $chain_room} {
            continue
        }
        foreach flop [dict get $chain_members $chain] {
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $flop]
            }
        }
    }
    lassign $best distance chain anchor
    attach $inst SI [pin_net $anchor SI]
    attach $anchor SI [pin_net $inst QN]
    dict incr added $chain
    puts "eco: chain $chain takes [$inst getName] ahead of [$anchor getName], [expr {$distance / 1000.0}] um away"
}
dict for {chain count} $added {
    lappend inserted $chain $count
}

# Legalize the new cells beside the error registers, start cells held
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts "eco: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# Spare groups in the free sites that are left
source flow/hazel_cls/spares.tcl
set spares [place_spares]
puts "eco: [llength $spares] spare and tie cells"

# Report the spare group nearest the error registers
set group_cells [dict create]
foreach name $spares {
    regexp {^(spare_[0-9]+)_} $name -> group
    dict lappend group_cells $group [$block findInst $name]
}
set error_registers {}
foreach {name twin resets} $fix {
    lappend error_registers [register $twin]
}
lassign [centre $error_registers] ex ey
set nearest ""
dict for {group insts} $group_cells {
    lassign [centre $insts] gx gy
    set distance [expr {hypot($gx - $ex, $gy - $ey) / [$block getDbUnitsPerMicron]}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $group $distance]
    }
}
set spare_nearest [format "%s %.1f" {*}$nearest]
puts "eco: nearest spare group to the error registers' centre: $spare_nearest um"

# Repair on the new paths, then on extracted wires where a limit is still missed
estimate_parasitics -placement
read_spef [file rootname $start].spef
report_stage eco_edited
repair_round eco_round1
set missed [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 \
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {$missed} {
    global_route -start_incremental
    repair_round eco_round2
} else {
    puts "eco: no limit missed after round one"
}
save_stage 6_eco
report_stage 6_eco

# Record what the ECO changed, with the start clock buffers that gained sinks
set sink_changes {}
foreach {inst twin} $new_registers {
    foreach iterm [[pin_net $inst CLK] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $start_cells [$driver getName]]} {
            lappend sink_changes [$driver getName]
        }
    }
}
set handle [open $pnr_dir/reports/eco_clock_sinks.txt w]
puts $handle [join [lsort -unique $sink_changes] \n]
close $handle
set handle [open $pnr_dir/reports/eco_fill_removed.txt w]
puts $handle [join [lsort $fill_removed] \n]
close $handle
set handle [open $pnr_dir/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $start_cells [$inst getName]] || [$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f" [$inst getName] [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle
set handle [open $pnr_dir/reports/eco_summary.txt w]
puts $handle "start_cells [dict size $start_cells]"
puts $handle "fix_cells [llength $new_cells]"
puts $handle "spare_cells [llength $spares]"
puts $handle "spare_nearest_um $spare_nearest"
puts $handle "start_fill_removed [llength $fill_removed]"
puts $handle "rounds $rounds"
puts $handle "chains_joined $inserted"
close $handle
