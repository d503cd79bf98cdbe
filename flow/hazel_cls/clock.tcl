# Hazel-CLS clock trees

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
load_stage 3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$fix_port_registers} {
    source flow/hazel_cls/key_padding.tcl
    fix_port_registers
}

# Take the macros' clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well before the flops around them. They are
# joined to a leaf of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
}

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Find the leaf nets that reach flops through buffers alone
proc free_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops == 0} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lappend leaves [list $net $driver]
    }
    return $leaves
}

proc clock_port_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {![string match BUF* [[$driver getMaster] getName]] && ![string match INV* [[$driver getMaster] getName]]} {
                    return ""
                }
                set next [[$driver findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# Give each macro a buffer of its own beside the nearest free leaf buffer of its clock
# The new buffer shares the leaf buffer's input, so the macro sees the same latency as the flops of that leaf
# without a long wire from a leaf that may lie far off.
set leaves [free_leaf_nets]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set macro_index 0
foreach entry $macro_clocks {
    lassign $entry inst root
    set port [clock_port_of $root]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    if {$port eq ""} {
        set leaves_here {}
    } else {
        set leaves_here $leaves
    }
    foreach leaf $leaves_here {
        lassign $leaf net driver
        if {[clock_port_of $net] ne $port} {
            continue
        }
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "clock: no free leaf of '$port' for [$inst getName], kept on its root net"
        [$inst findITerm clk] connect $root
        continue
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$macro_index]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on a copy of %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr macro_index
}
global_connect
detailed_placement

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# Stitch the chains again along the trees
if {$scan_restitch} {
    source flow/hazel_cls/scan.tcl
    source flow/hazel_cls/restitch.tcl
    scan_restitch_chains
    detailed_placement
    estimate_parasitics -placement
}

# Set the macros' clock arrivals from their drivers and input ranks
if {$macro_clock_balance} {
    source flow/hazel_cls/macro_clock.tcl
    balance_macro_clocks $macro_clock_reserve $macro_clock_levels
}
if {$macro_clock_setup} {
    source flow/hazel_cls/macro_clock.tcl
    place_macro_clocks_for_setup $macro_clock_levels $macro_clock_slew_limit $macro_clock_step
}
if {$macro_clock_earliest} {
    source flow/hazel_cls/macro_clock.tcl
    source flow/hazel_cls/macro_clock_reserve.tcl
    place_macro_clocks_earliest $macro_clock_levels $macro_clock_slew_limit $macro_clock_reserve
}

# Repair setup, then hold
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Bound the macros' clocks again with the repaired input ranks
# A macro whose inputs were under the reserve before repair keeps its late clock in the first pass.
if {$macro_clock_rebalance} {
    estimate_parasitics -placement
    balance_macro_clocks $macro_clock_reserve $macro_clock_levels
}

# Clock the late port registers earlier, near the mean arrival
if {$port_register_window > 0} {
    estimate_parasitics -placement
    source flow/hazel_cls/scan.tcl
    source flow/hazel_cls/macro_clock.tcl
    source flow/hazel_cls/port_clock.tcl
    pull_port_registers $port_register_window $port_register_levels
}
if {$key_padding_aim > 0} {
    estimate_parasitics -placement
    source flow/hazel_cls/key_padding.tcl
    pad_key_inputs $key_padding_aim $key_padding_masters $key_padding_rounds $key_port_buffer
}
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
save_stage 4_cts
report_stage 4_cts
