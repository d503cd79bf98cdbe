# ECO procedures on a routed start: registers by RTL name, new cells and nets, start records, scan chains
# and the repair round. Sourced at the top level once the start database is open.

# Index the registers by RTL name
proc plain_name {name} {
    regsub {\$.*$} $name {} name
    return [string map {\\[ [ \\] ]} $name]
}

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match {SDFH*} [[$inst getMaster] getName]]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}
puts "eco: [dict size $registers] registers in the start layout"

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: register $name not found"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Name new cells and nets in one series
set new_cells {}
set touched_nets [dict create]
set serial 0

proc new_net {prefix} {
    global block serial touched_nets
    incr serial
    set net [odb::dbNet_create $block ${prefix}_$serial]
    dict set touched_nets [$net getName] $net
    return $net
}

proc new_cell {master_name name near} {
    global block db new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    lassign [$near getLocation] x y
    $inst setOrient [$near getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc attach {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}

# Hold every start cell in place and record the fill
set start_cells [dict create]
set start_places [dict create]
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        lappend fill [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$box xMin] [$box xMax] [$box yMin]]
        continue
    }
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "eco: [dict size $start_cells] start cells, [llength $fill] fill cells"

# Trace the scan chains of the start layout
proc scan_successor {net} {
    # Return the flop whose scan input this net reaches through buffers, or "" at a scan output
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match eco_* [$inst getName]]} {
                lappend pending [pin_net $inst Y]
            }
        }
    }
    if {[llength $found] > 1} {
        error "eco: a scan net reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

set chain_of [dict create]
set chain_members [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flop [scan_successor [[$block findBTerm scan_in\[$chain\]] getNet]]
    set members {}
    while {$flop ne ""} {
        lappend members $flop
        dict set chain_of [$flop getName] $chain
        set flop [scan_successor [pin_net $flop QN]]
    }
    dict set chain_members $chain $members
    puts "eco: chain $chain has [llength $members] flops"
}

# Repair, legalize, fill and route one round
# Start cells keep their size and place, so repair can only buffer and the new cells alone move.
# The fill comes out for the round, and each start fill cell that no new cell covers goes back
# under its own name.
set fill_removed {}
set rounds {}
set ever_touched [dict create]
proc repair_round {name} {
    global block db start_cells start_places start_nets fill fill_removed touched_nets ever_touched pnr_dir fill_cells
    global slew_margin setup_margin hold_margin signal_layers top_signal_layer rounds

    # Take out the fill and lock the start cells
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
            odb::dbInst_destroy $inst
        } elseif {[dict exists $start_cells [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
            $inst setDoNotTouch 1
        }
    }
    global_connect
    detailed_placement
    report_stage ${name}_placed

    # Hold the start nets that the ECO has not touched, so that repair stays on the new paths
    dict for {net_name net} $touched_nets {
        dict set ever_touched $net_name 1
    }
    set held_nets {}
    foreach net [$block getNets] {
        set net_name [$net getName]
        if {[dict exists $start_nets $net_name] && ![dict exists $ever_touched $net_name]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "eco: $name: [llength $held_nets] untouched start nets held"

    # Repair, recording the nets whose pins change
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set connections [$net getName] [llength [$net getITerms]]
        }
    }
    set options {-skip_cell_moves -skip_placing_again -skip_last_gasp}
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$options
    repair_timing -hold -hold_margin $hold_margin {*}$options
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin $hold_margin {*}$options
    detailed_placement
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach net [$block getNets] {
        set net_name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {![dict exists $connections $net_name] || [dict get $connections $net_name] != [llength [$net getITerms]]} {
            dict set touched_nets $net_name $net
        }
    }

    # Release the start cells, and stop if any of them changed size or place
    set changed {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $start_cells $inst_name]} {
            $inst setPlacementStatus [dict get $start_cells $inst_name]
            $inst setDoNotTouch 0
            if {[dict get $start_places $inst_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
                lappend changed $inst_name
            }
        }
    }
    if {[llength $changed] > 0} {
        error "eco: [llength $changed] start cells changed size or place, such as [lrange $changed 0 4]"
    }

    # Fill again
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set kept 0
    set fill_removed {}
    foreach cell $fill {
        lassign $cell fill_name master_name x y orient left right bottom
        set covered 0
        if {[dict exists $occupied $bottom]} {
            foreach span [dict get $occupied $bottom] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            lappend fill_removed $fill_name
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $fill_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$inst getBBox]
        $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
        $inst setPlacementStatus PLACED
        incr kept
    }
    filler_placement -prefix eco_fill_${name}_ $fill_cells
    global_connect
    puts "eco: $name: $kept start fill cells kept, [llength $fill_removed] removed under new cells"

    # Route the touched nets again
    set rerouted 0
    dict for {net_name net} $touched_nets {
        if {[$block findNet $net_name] eq "NULL"} {
            dict unset touched_nets $net_name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $name: [dict size $touched_nets] touched nets, $rerouted of them with wires taken off"
    global_route -end_incremental
    detailed_route -output_drc $pnr_dir/reports/$name.drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 0
    check_placement -verbose
    extract_for_timing $name
    report_stage $name
    lappend rounds $name [dict size $touched_nets]
    set touched_nets [dict create]
}
