# Hazel-CLS metal-only change on spare cells

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set start [setting METAL_TRIAL_START $pnr_dir/start.odb]

# Change RBSTAT bit 0 as the fabric reads it, through spare cells between readback_status[0] and the read data
# select: inverted by a spare inverter, or with a flop, one hclk cycle late through a spare flop and inverter
set kind [setting METAL_TRIAL_KIND inverter]
set status_register {u_ahb_slave.readback_status[0]}
set new_net_name metal_trial_rbstat0_n

# Open the routed start
read_platform
read_db $start
read_constraints
set_wire_values
set block [ord::get_db_block]
file mkdir $pnr_dir/reports
puts "trial: start $start"

# Record every cell with its master, place and orientation, fill included
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start_places [cell_places]
puts "trial: [dict size $start_places] cells in the start"

# Start the incremental route before any edit
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Find the status register and the select pins that its output feeds
set register ""
foreach inst [$block getInsts] {
    set name [string map {\\[ [ \\] ]} [regsub {\$.*$} [$inst getName] {}]]
    if {$name eq $status_register && [string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "trial: no register $status_register"
}
set status_net [[$register findITerm QN] getNet]
set select_pins {}
foreach iterm [$status_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend select_pins $iterm
    }
}
if {[llength $select_pins] == 0} {
    error "trial: [$status_net getName] feeds no select"
}
foreach iterm $select_pins {
    puts "trial: [$status_net getName] feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the free spare cell nearest a point, free while the given input pin is on its tie net
proc free_spare {pattern pin x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm $pin] getNet]
        if {$input eq "NULL" || ![string match spare_*_low [$input getName]]} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $input]
        }
    }
    if {$best eq ""} {
        error "trial: no free spare cell $pattern"
    }
    return $best
}

# Move a pin to another net, recording both nets
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

lassign [$register getLocation] rx ry
set touched [list $status_net]
if {$kind eq "inverter"} {
    # Take the free spare inverter nearest the register
    lassign [free_spare spare_*_inv* A $rx $ry] distance inverter tie_net
    puts [format "trial: %s is %.1f um from %s" [$inverter getName] [expr {$distance / 1000.0}] [$register getName]]

    # Reconnect the spare
    # The spare and its tie net are held against repair, and the database refuses to reconnect a held cell, so
    # both are released for the change and held again after it.
    $inverter setDoNotTouch 0
    $tie_net setDoNotTouch 0
    move_pin $inverter A $status_net
    set new_net [odb::dbNet_create $block $new_net_name]
    $new_net setSigType SIGNAL
    [$inverter findITerm Y] connect $new_net
    foreach iterm $select_pins {
        $iterm disconnect
        $iterm connect $new_net
    }
    $inverter setDoNotTouch 1
    $tie_net setDoNotTouch 1
    set spare_cells [list $inverter]
} else {
    # Take the free spare flop nearest the register, and an inverter of its own group
    lassign [free_spare spare_*_flop* D $rx $ry] distance flop tie_net
    regexp {^(spare_[0-9]+)_} [$flop getName] -> group
    lassign [$flop getLocation] fx fy
    lassign [free_spare ${group}_inv* A $fx $fy] inverter_distance inverter
    puts [format "trial: %s is %.1f um from %s, with %s" [$flop getName] [expr {$distance / 1000.0}] \
        [$register getName] [$inverter getName]]

    # Find the free-running leaf net of the register's clock nearest the flop
    # The clock port is traced through buffers, inverters and clock gates; a leaf behind a gate is passed by, so
    # that the flop is clocked every cycle.
    proc clock_port {net} {
        set gated 0
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [list [$bterm getName] $gated]
            }
            set next NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    set master [[$driver getMaster] getName]
                    if {[string match ICG* $master]} {
                        set gated 1
                        set next [[$driver findITerm CLK] getNet]
                    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
                        set next [[$driver findITerm A] getNet]
                    } else {
                        return ""
                    }
                }
            }
            set net $next
        }
        return ""
    }
    set clock [lindex [clock_port [[$register findITerm CLK] getNet]] 0]
    if {$clock eq ""} {
        error "trial: no clock port behind [$register getName]/CLK"
    }
    set leaf ""
    foreach net [$block getNets] {
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks == 0 || ![string match BUF* [[$driver getMaster] getName]]
                || [clock_port $net] ne [list $clock 0]} {
            continue
        }
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
        if {$leaf eq "" || $distance < [lindex $leaf 0]} {
            set leaf [list $distance $net]
        }
    }
    if {$leaf eq ""} {
        error "trial: no free-running leaf net of $clock"
    }
    lassign $leaf leaf_distance leaf_net
    puts [format "trial: clock %s, leaf net %s, its buffer %.1f um from the flop" $clock [$leaf_net getName] \
        [expr {$leaf_distance / 1000.0}]]

    # Find the flop nearest the spare on a chain of that clock
    set anchor ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL" || [string match spare_*_low [$si getName]]} {
            continue
        }
        if {[lindex [clock_port [[$inst findITerm CLK] getNet]] 0] ne $clock} {
            continue
        }
        lassign [$inst getLocation] ax ay
        set distance [expr {abs($ax - $fx) + abs($ay - $fy)}]
        if {$anchor eq "" || $distance < [lindex $anchor 0]} {
            set anchor [list $distance $inst]
        }
    }
    lassign $anchor anchor_distance anchor
    puts [format "trial: stitched ahead of %s, %.1f um away" [$anchor getName] [expr {$anchor_distance / 1000.0}]]

    # Reconnect the spares: data, clock and scan from live nets, output to the inverter and the next flop's scan input
    # The spares and their tie net are held against repair, and the database refuses to reconnect a held cell, so
    # they are released for the change and held again after it.
    foreach object [list $flop $inverter $tie_net] {
        $object setDoNotTouch 0
    }
    move_pin $flop D $status_net
    move_pin $flop CLK $leaf_net
    move_pin $flop SE [[$anchor findITerm SE] getNet]
    move_pin $flop SI [[$anchor findITerm SI] getNet]
    set flop_net [odb::dbNet_create $block metal_trial_rbstat0_q]
    $flop_net setSigType SIGNAL
    move_pin $flop QN $flop_net
    move_pin $anchor SI $flop_net
    move_pin $inverter A $flop_net
    set new_net [odb::dbNet_create $block $new_net_name]
    $new_net setSigType SIGNAL
    [$inverter findITerm Y] connect $new_net
    foreach iterm $select_pins {
        $iterm disconnect
        $iterm connect $new_net
    }
    foreach object [list $flop $inverter $tie_net] {
        $object setDoNotTouch 1
    }
    set spare_cells [list $flop $inverter]
}

# Take the wires off the touched nets and route them again
set rerouted {}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
puts "trial: nets [join $rerouted {, }] and $new_net_name routed again"
global_route -end_incremental
detailed_route -output_drc $pnr_dir/reports/metal_trial.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer -verbose 0

# Stop if any cell was added, removed, moved, resized or turned
set final_places [cell_places]
set changed {}
dict for {name place} $final_places {
    if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
        lappend changed $name
    }
}
dict for {name place} $start_places {
    if {![dict exists $final_places $name]} {
        lappend changed $name
    }
}
if {[llength $changed] > 0} {
    error "trial: [llength $changed] cells changed, such as [lrange $changed 0 4]"
}
puts "trial: [dict size $final_places] cells, each with its start master, place and orientation"

# Save the changed layout
extract_for_timing final
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_sdc $pnr_dir/final.sdc
report_stage final
foreach inst $spare_cells {
    foreach {delay name} {max setup min hold} {
        report_checks -path_delay $delay -through [get_pins [$inst getName]/[expr {$inst eq $inverter ? "Y" : "QN"}]] \
            -format full_clock_expanded > $pnr_dir/reports/metal_trial.[$inst getName].$name.rpt
        if {$inst ne $inverter} {
            report_checks -path_delay $delay -to [get_pins [$inst getName]/D] -format full_clock_expanded \
                >> $pnr_dir/reports/metal_trial.[$inst getName].$name.rpt
        }
    }
}

# Merge the GDS
set ::env(MERGE_DEF) [file normalize $pnr_dir/final.def]
set ::env(MERGE_GDS) [file normalize $pnr_dir/final.gds]
set ::env(PLATFORM) [file normalize $platform]
set ::env(RELEASE) [file normalize $release]
exec [setting PYTHON_EXE python3] flow/merge_gds.py >@ stdout 2>@ stderr
