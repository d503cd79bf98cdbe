# Hazel-CLS release 1.1 functional ECO on the routed 1.0 layout

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
set start [setting ECO_START $build_dir/pnr/final.odb]
set cones [setting ECO_CONES $pnr_dir/eco_cones.tcl]
set register_master SDFHx1_ASAP7_75t_L
set select_master AO22x1_ASAP7_75t_L
set inverter_master INVx2_ASAP7_75t_L
set port_reader_master BUFx2_ASAP7_75t_L
set port_readers 0

# Open the routed start
read_platform
read_db $start
read_constraints
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $pnr_dir/reports
report_stage eco_start
puts "eco: start $start"

source flow/hazel_cls/eco_lib.tcl

# Start the incremental route before any edit
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Create the new registers beside the register that they follow
# Each new register shares the clock leaf, scan enable and place of a start register.
set neighbours {
    u_ahb_slave.cmd_req1 u_ahb_slave.cmd_req
    u_ahb_slave.write_pointer u_ahb_slave.cmd_req
    u_ahb_slave.last_entry u_ahb_slave.cmd_req
    u_ahb_slave.u_ack1_sync.sync_stage1 u_ahb_slave.u_ack_sync.sync_stage1
    u_ahb_slave.u_ack1_sync.sync_stage2 u_ahb_slave.u_ack_sync.sync_stage2
    u_commit.u_request1_sync.sync_stage1 u_commit.u_request_sync.sync_stage1
    u_commit.u_request1_sync.sync_stage2 u_commit.u_request_sync.sync_stage2
    u_commit.request1_differs_q u_commit.request_differs_q
    u_commit.cmd_ack1 u_commit.cmd_ack
    u_commit.read_pointer u_commit.cmd_ack
    u_commit.read_done_muted u_commit.rd_done
}
set new_registers {}
set twins {}

proc eco_register {instance name twin} {
    global neighbours register_master new_registers twins registers
    if {$twin ne ""} {
        set neighbour [register $twin]
        set master [[$neighbour getMaster] getName]
        lappend twins $name $twin
    } elseif {[dict exists $neighbours $name]} {
        set neighbour [register [dict get $neighbours $name]]
        set master $register_master
    } else {
        error "eco: no neighbour for the new register $name"
    }
    set inst [new_cell $master [odb_name $instance] $neighbour]
    attach $inst QN [new_net eco_q]
    attach $inst SE [pin_net $neighbour SE]
    if {$twin eq ""} {
        attach $inst CLK [pin_net $neighbour CLK]
    }
    dict set registers $name $inst
    lappend new_registers $inst $neighbour
}

# Copy the payload gate and its buffer stage for the second entry, on the same parent net
# The copies keep the masters and places of 1.0's cells, so that the second entry's hwdata
# registers arrive within the first entry's spread.
proc copy_gate {gate_name copy_name} {
    global block clock_copies
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "eco: no clock gate $gate_name"
    }
    set copy [new_cell [[$gate getMaster] getName] $copy_name $gate]
    attach $copy CLK [pin_net $gate CLK]
    attach $copy SE [pin_net $gate SE]
    set clock_copies [dict create [[pin_net $gate GCLK] getName] [new_net eco_clock]]
    attach $copy GCLK [dict get $clock_copies [[pin_net $gate GCLK] getName]]
    set pending [list [pin_net $gate GCLK]]
    set buffers 0
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match SDFH* [[$inst getMaster] getName]]} {
                continue
            }
            set output [pin_net $inst Y]
            set buffer [new_cell [[$inst getMaster] getName] eco_clock_[incr buffers] $inst]
            attach $buffer A [dict get $clock_copies [$net getName]]
            dict set clock_copies [$output getName] [new_net eco_clock]
            attach $buffer Y [dict get $clock_copies [$output getName]]
            lappend pending $output
        }
    }
    puts "eco: copied $gate_name with $buffers buffers"
    return $copy
}

# Read the registers and cones of the 1.1 synthesis
set references [dict create]
set cone_nets [dict create]

proc eco_reference {name kind args} {
    global references
    dict set references $name [list $kind {*}$args]
}

proc resolve_reference {name} {
    global references block
    lassign [dict get $references $name] kind target pin
    switch $kind {
        register {
            return [pin_net [register $target] $pin]
        }
        input {
            # Read the port through a buffer of its own beside the port buffer, so that the new loads and
            # their wire stay off the 1.0 paths from that port
            set bterm [$block findBTerm $target]
            if {$bterm eq "NULL"} {
                error "eco: no port $target"
            }
            foreach iterm [[$bterm getNet] getITerms] {
                set port_buffer [$iterm getInst]
                if {[string match input* [$port_buffer getName]]} {
                    set buffer [new_cell $::port_reader_master eco_cone_port_[incr ::port_readers] $port_buffer]
                    attach $buffer A [pin_net $port_buffer Y]
                    set net [new_net eco_cone]
                    attach $buffer Y $net
                    return $net
                }
            }
            error "eco: port $target has no input buffer"
        }
        default {
            error "eco: cone input $name of kind $kind"
        }
    }
}

proc cone_net {name} {
    global references cone_nets
    if {![dict exists $cone_nets $name]} {
        if {[dict exists $references $name]} {
            dict set cone_nets $name [resolve_reference $name]
        } else {
            dict set cone_nets $name [new_net eco_cone]
        }
    }
    return [dict get $cone_nets $name]
}

set cone_cells {}
proc eco_cell {name master connections} {
    global cone_cells
    lappend cone_cells $name $master $connections
}

set points {}
proc eco_point {kind name pin net} {
    global points
    lappend points $kind $name $pin $net
}

source $cones
puts "eco: [expr {[llength $new_registers] / 2}] new registers"
set payload1_gate [copy_gate u_ahb_slave.u_payload_gate.u_icg u_ahb_slave.u_payload1_gate.u_icg]

# Clock and feed the second entry like the first
foreach {name twin} $twins {
    set inst [register $name]
    set original [register $twin]
    attach $inst CLK [dict get $clock_copies [[pin_net $original CLK] getName]]
    attach $inst D [pin_net $original D]
}

# Build the cones, each cell beside the points that it feeds
# A cone ends at registers spread over the slave, so its logic goes next to the register or port
# buffer that it drives, and the long wires come before it, where repair can buffer them.
set readers [dict create]
foreach {name master connections} $cone_cells {
    foreach {pin net} $connections {
        if {![regexp {^(Y|QN|CON|SN)$} $pin]} {
            dict lappend readers $net $name
        }
    }
}
set drivers [dict create]
foreach {name master connections} $cone_cells {
    foreach {pin net} $connections {
        if {[regexp {^(Y|QN|CON|SN)$} $pin]} {
            dict set drivers $net $name
        }
    }
}
set sinks [dict create]
foreach {kind name pin net} $points {
    if {$kind eq "output"} {
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            set sink [$iterm getInst]
        }
    } elseif {$kind eq "pin"} {
        set sink [$block findInst [odb_name $name]]
    } else {
        set sink [register $name]
    }
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {![dict exists $drivers $current]} {
            continue
        }
        set cell [dict get $drivers $current]
        if {[dict exists $sinks $cell] && [lsearch -exact [dict get $sinks $cell] $sink] >= 0} {
            continue
        }
        dict lappend sinks $cell $sink
        foreach {cell_name master connections} $cone_cells {
            if {$cell_name eq $cell} {
                foreach {pin input} $connections {
                    if {![regexp {^(Y|QN|CON|SN)$} $pin]} {
                        lappend pending $input
                    }
                }
            }
        }
    }
}
foreach {name master connections} $cone_cells {
    if {![dict exists $sinks $name]} {
        error "eco: cone cell $name feeds no point"
    }
    set near [dict get $sinks $name]
    set inst [new_cell $master $name [lindex $near 0]]
    lassign [centre $near] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    foreach {pin net} $connections {
        attach $inst $pin [cone_net $net]
    }
}

# Drive each point from its new cone
foreach {kind name pin net} $points {
    switch $kind {
        register {
            attach [register $name] $pin [cone_net $net]
        }
        pin {
            set inst [$block findInst [odb_name $name]]
            if {$inst eq "NULL"} {
                error "eco: no instance $name"
            }
            attach $inst $pin [cone_net $net]
        }
        output {
            set driver ""
            foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "eco: output $name has no buffer"
            }
            attach $driver A [cone_net $net]
        }
    }
}
puts "eco: [expr {[llength $cone_cells] / 3}] cone cells drive [expr {[llength $points] / 4}] points"

# Select an entry for the command register and the last entry for CMD reads
# Both selects use the registers' inverted outputs, as the start layout reads the first entry.
proc follow_path {net target_inst target_pin} {
    # Return the load pins from net to target_pin through buffers and inverters alone
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $target_inst && [[$iterm getMTerm] getName] eq $target_pin} {
            return [list $iterm]
        }
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
            set rest [follow_path [pin_net $inst Y] $target_inst $target_pin]
            if {[llength $rest] > 0} {
                return [list $iterm {*}$rest]
            }
        }
    }
    return {}
}

proc cmd_readers {net {parity 0}} {
    # Return the pins that read net for CMD, each with the count of inverters before it modulo 2,
    # through buffers and inverters that the scan path or the command register may share
    set readers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match eco_* [$inst getName]]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ([string match SDFH* $master] && $pin eq "D")} {
            continue
        }
        if {[regexp {^(BUF|HB)} $master]} {
            lappend readers {*}[cmd_readers [pin_net $inst Y] $parity]
        } elseif {[string match INV* $master]} {
            lappend readers {*}[cmd_readers [pin_net $inst Y] [expr {1 - $parity}]]
        } else {
            lappend readers [list $iterm $parity]
        }
    }
    return $readers
}

proc select_pair {index_register name near} {
    global inverter_master
    set index [register $index_register]
    set low [pin_net $index QN]
    set inverter [new_cell $inverter_master ${name}_index $near]
    attach $inverter A $low
    set high [new_net eco_select]
    attach $inverter Y $high
    return [list $low $high]
}

proc select_cell {name near pair first second} {
    global select_master
    lassign $pair low high
    set cell [new_cell $select_master $name $near]
    attach $cell A1 $first
    attach $cell A2 $low
    attach $cell B1 $second
    attach $cell B2 $high
    set output [new_net eco_select]
    attach $cell Y $output
    return $output
}

set command_pair [select_pair u_commit.read_pointer eco_entry [register u_commit.cmd_ack]]
set readback_pair [select_pair u_ahb_slave.last_entry eco_readback [register u_ahb_slave.cmd_req]]
set readback_cells 0
set selects 0
for {set bit 0} {$bit < 288} {incr bit} {
    if {![dict exists $registers u_ahb_slave.cmd_payload1\[$bit\]]} {
        continue
    }
    set first [register u_ahb_slave.cmd_payload\[$bit\]]
    set second [register u_ahb_slave.cmd_payload1\[$bit\]]
    set first_net [pin_net $first QN]

    # Synthesis keeps only the command bits that the core decodes
    if {[dict exists $registers u_commit.command_q\[$bit\]]} {
        set target [register u_commit.command_q\[$bit\]]
        set path [follow_path $first_net $target D]
        if {[llength $path] == 0} {
            error "eco: no path from cmd_payload\[$bit\] to command_q\[$bit\]"
        }

        # Select at the path's first pin where the path serves the command register alone, else at
        # the register's own input behind an inverter for each one that the path holds
        set shared 0
        set inverters 0
        foreach iterm [lrange $path 0 end-1] {
            set inst [$iterm getInst]
            if {[llength [[pin_net $inst Y] getITerms]] > 2} {
                set shared 1
            }
            if {[string match INV* [[$inst getMaster] getName]]} {
                incr inverters
            }
        }
        set load [lindex $path [expr {$shared ? "end" : 0}]]
        set output [select_cell eco_entry_$bit [$load getInst] $command_pair $first_net [pin_net $second QN]]
        if {$shared} {
            for {set count 0} {$count < $inverters} {incr count} {
                set inverter [new_cell $inverter_master eco_entry_${bit}_invert_$count $target]
                attach $inverter A $output
                set output [new_net eco_select]
                attach $inverter Y $output
            }
        }
        attach [$load getInst] [[$load getMTerm] getName] $output
        incr selects
    }

    # The CMD word reads bits 256 to 287; bit 0 of it came with the status cone
    if {$bit > 256} {
        set readers [cmd_readers $first_net]
        if {[llength $readers] == 0} {
            error "eco: no CMD reader of cmd_payload\[$bit\]"
        }
        set first_reader [lindex $readers 0 0]
        set outputs [list [select_cell eco_readback_$bit [$first_reader getInst] $readback_pair $first_net \
            [pin_net $second QN]]]
        set inverter [new_cell $inverter_master eco_readback_${bit}_invert [$first_reader getInst]]
        attach $inverter A [lindex $outputs 0]
        lappend outputs [new_net eco_select]
        attach $inverter Y [lindex $outputs 1]
        set used {0 0}
        foreach reader $readers {
            lassign $reader iterm parity
            attach [$iterm getInst] [[$iterm getMTerm] getName] [lindex $outputs $parity]
            lset used $parity 1
        }
        if {![lindex $used 1]} {
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy [lindex $outputs 1]
            set new_cells [lsearch -all -inline -not -exact $new_cells $inverter]
        }
        incr readback_cells
    }
}
puts "eco: $selects entry selects, $readback_cells CMD readback selects"

# Sweep the logic that no longer drives anything
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master isFiller] || [regexp {^(SDFH|ICG|TAPCELL|DECAP|FILLER)} $name]} {
            continue
        }
        if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
            continue
        }
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$outputs > 0 && !$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched_nets [$net getName] $net
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            set swept 1
        }
    }
}
puts "eco: [llength $removed] cells swept"

# Join the new registers to the chains of their neighbours' clock
# Chains 0 to 13 run on core_clk and 14 to 15 on hclk, and no chain crosses clocks, so each clock's
# new registers are split by place over that clock's chains.
set by_domain [dict create]
foreach {inst neighbour} $new_registers {
    set chain [dict get $chain_of [$neighbour getName]]
    set domain [expr {$chain < $scan_core_chains ? "core" : "fabric"}]
    lassign [$neighbour getLocation] x y
    dict lappend by_domain $domain [list $x $y $inst]
}
set inserted {}
dict for {domain flops} $by_domain {
    if {$domain eq "core"} {
        set chains {}
        for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
            lappend chains $chain
        }
    } else {
        set chains {}
        for {set chain $scan_core_chains} {$chain < $scan_chains} {incr chain} {
            lappend chains $chain
        }
    }
    set flops [lsort -real -index 0 $flops]
    set groups [expr {min([llength $chains], [llength $flops])}]
    set size [expr {int(ceil(double([llength $flops]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        if {[llength $members] == 0} {
            continue
        }
        set insts {}
        foreach member [lsort -real -index 1 $members] {
            lappend insts [lindex $member 2]
        }
        lassign [centre $insts] cx cy

        # Take the free chain with the flop nearest to the group
        set best ""
        foreach chain $chains {
            foreach flop [dict get $chain_members $chain] {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $chain $flop]
                }
            }
        }
        lassign $best distance chain anchor
        set chains [lsearch -all -inline -not -exact $chains $chain]

        # Insert the group ahead of that flop
        set previous [pin_net $anchor SI]
        foreach inst $insts {
            attach $inst SI $previous
            set previous [pin_net $inst QN]
        }
        attach $anchor SI $previous
        lappend inserted $chain [llength $insts]
        puts "eco: chain $chain takes [llength $insts] new registers ahead of [$anchor getName]"
    }
}

# Round one on the new paths
# Untouched nets keep the start's extracted parasitics, and new nets are estimated from placement.
estimate_parasitics -placement
read_spef [file rootname $start].spef
report_stage eco_edited
repair_round eco_round1

# Round two on the extracted wires, only where a limit is still missed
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

# Record what the ECO changed, with the start clock cells that gained sinks
set sink_changes {}
foreach inst [concat [dict values [dict filter $registers script {name inst} {expr {![dict exists $start_cells [$inst getName]]}}]] \
        [list [$block findInst u_ahb_slave.u_payload1_gate.u_icg]]] {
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
set handle [open $pnr_dir/reports/eco_removed.txt w]
puts $handle [join [lsort $removed] \n]
close $handle
set handle [open $pnr_dir/reports/eco_fill_removed.txt w]
puts $handle [join [lsort $fill_removed] \n]
close $handle
set handle [open $pnr_dir/reports/eco_summary.txt w]
puts $handle "start_cells [dict size $start_cells]"
puts $handle "new_cells [llength $new_cells]"
puts $handle "swept_cells [llength $removed]"
puts $handle "start_fill_removed [llength $fill_removed]"
puts $handle "rounds $rounds"
puts $handle "chains_joined $inserted"
close $handle
