# Hazel-CLS scan chains along the clock trees

# Order leaf groups in strips, up one strip and down the next
proc leaf_strip_order {groups strips axis} {
    set keyed {}
    foreach {leaf flops} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $flops]
        lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $flops]
    }
    set first [expr {$axis eq "x" ? 0 : 1}]
    set second [expr {1 - $first}]
    set keyed [lsort -real -index $first $keyed]
    set count [llength $keyed]
    set result {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set from [expr {$strip * $count / $strips}]
        set to [expr {($strip + 1) * $count / $strips - 1}]
        set part [lsort -real -index $second [lrange $keyed $from $to]]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        foreach entry $part {
            lappend result [lindex $entry 2] [lindex $entry 3]
        }
    }
    return $result
}

# Find the net behind a scan input's port buffers, which stay
proc chain_input_net {index} {
    set net [port_net "scan_in\[$index\]"]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Find the flop that drives a chain's scan output, back through buffers and inverters
proc chain_last_flop {index} {
    set net [port_net "scan_out\[$index\]"]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "restitch: no flop drives scan_out\[$index\] through buffers"
}

# Remove buffers and ties left driving nothing, back to the first cell with another load
# Nets go by name, so that one already removed is passed over.
proc remove_dangling_buffers {nets} {
    set block [ord::get_db_block]
    set removed 0
    set names [lsort -unique [lmap net $nets {$net getName}]]
    while {[llength $names] > 0} {
        set next {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver NULL
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
                continue
            }
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend next [[$input getNet] getName]
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
        set names [lsort -unique $next]
    }
    return $removed
}

# Stitch the chains again once the clock trees are built
# Each chain takes a run of leaves in strip order, as many flops as before. Within the chain the leaves
# fall into bins of clock arrival at the fast corner, latest first, and the leaves of each bin are stitched
# in one pass along the strip, each leaf's flops in a row. A shift path then stays on its leaf, steps to an
# earlier clock, or steps at most a bin later, and the wires stay short. Each chain ends on its old last
# flop, which is no synchronizer's first stage, so that the wires and buffers to its scan output stay.
proc scan_restitch_chains {} {
    global scan_chains scan_core_chains scan_restitch_bin
    set block [ord::get_db_block]
    set domains [dict create core_clk {} hclk {}]
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source [iterm_net $inst CLK]]
        if {![dict exists $domains $source]} {
            error "restitch: flop [$inst getName] is clocked from '$source'"
        }
        set leaf [[$inst findITerm CLK] getNet]
        set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_min_rise]
        dict lappend domains $source [list $inst $leaf $arrival]
    }

    # Keep each chain's last flop, and with it the wires and buffers to the scan output
    set last_flops {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend last_flops [chain_last_flop $index]
    }

    # Take the old chains off, once every arrival is read
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} {
            lappend old_nets [$si getNet]
            $si disconnect
        }
    }

    set chain_counts [dict create core_clk $scan_core_chains hclk [expr {$scan_chains - $scan_core_chains}]]
    set axes [dict create core_clk x hclk y]
    set index 0
    foreach domain {core_clk hclk} {
        set entries [dict get $domains $domain]
        set groups [dict create]
        set arrival_of [dict create]
        foreach entry $entries {
            lassign $entry inst leaf arrival
            dict set arrival_of $inst $arrival
            if {$inst ni $last_flops} {
                dict lappend groups $leaf $inst
            }
        }
        set ordered [leaf_strip_order $groups [dict get $chain_counts $domain] [dict get $axes $domain]]
        set sequence {}
        foreach {leaf flops} $ordered {
            lappend sequence {*}$flops
        }
        set count [llength $sequence]
        set chains [dict get $chain_counts $domain]
        puts "restitch: $domain has $count flops on [dict size $groups] leaves"
        for {set chain 0} {$chain < $chains} {incr chain} {
            set from [expr {$chain * $count / $chains}]
            set to [expr {($chain + 1) * $count / $chains - 1}]
            set members [lrange $sequence $from $to]

            # Order the leaves in bins of falling clock arrival, each bin in one pass along the strip
            set leaf_sum [dict create]
            set leaf_count [dict create]
            foreach flop $members {
                set leaf [[$flop findITerm CLK] getNet]
                dict incr leaf_count $leaf
                if {![dict exists $leaf_sum $leaf]} {
                    dict set leaf_sum $leaf 0.0
                }
                dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + [dict get $arrival_of $flop]}]
            }
            set latest -1e9
            dict for {leaf sum} $leaf_sum {
                set latest [expr {max($latest, $sum / [dict get $leaf_count $leaf])}]
            }
            set along [expr {[dict get $axes $domain] eq "x" ? 1 : 0}]
            set leaf_position [dict create]
            foreach flop $members {
                set leaf [[$flop findITerm CLK] getNet]
                dict incr leaf_position $leaf 0
                dict set leaf_position $leaf [expr {[dict get $leaf_position $leaf] + [lindex [$flop getLocation] $along]}]
            }
            set keyed {}
            foreach flop $members {
                set leaf [[$flop findITerm CLK] getNet]
                set leaf_flops [dict get $leaf_count $leaf]
                set leaf_arrival [expr {[dict get $leaf_sum $leaf] / $leaf_flops}]
                set bin [expr {int(($latest - $leaf_arrival) / $scan_restitch_bin)}]
                set direction [expr {$bin % 2 ? -1 : 1}]
                set centre [expr {$direction * double([dict get $leaf_position $leaf]) / $leaf_flops}]
                set position [expr {$direction * [lindex [$flop getLocation] $along]}]
                lappend keyed [list $bin $centre [$leaf getName] $position $flop]
            }
            set keyed [lsort -integer -index 3 $keyed]
            set keyed [lsort -ascii -index 2 $keyed]
            set keyed [lsort -real -index 1 $keyed]
            set keyed [lsort -integer -index 0 $keyed]
            set members [lmap entry $keyed {lindex $entry 4}]

            set last [lindex $last_flops $index]
            if {[clock_source [iterm_net $last CLK]] ne $domain} {
                error "restitch: chain $index ends on [$last getName], which is not on $domain"
            }
            lappend members $last

            set previous [chain_input_net $index]
            foreach flop $members {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
                    [$flop findITerm QN] connect $previous
                }
            }

            puts [format "restitch: chain %d on %s has %d flops, arrivals %.1f to %.1f ps, ends at %s" $index $domain \
                [llength $members] [dict get $arrival_of [lindex $members 0]] [dict get $arrival_of [lindex $members end]] \
                [[lindex $members end] getName]]
            incr index
        }
    }
    # Take out the tied drivers of the scan outputs that synthesis left, which the chains replaced
    foreach net [$block getNets] {
        if {[string match scan_out* [$net getName]] && [llength [$net getBTerms]] == 0} {
            lappend old_nets $net
        }
    }
    set removed [remove_dangling_buffers $old_nets]
    puts "restitch: removed $removed buffers and ties that drove only the old scan inputs and outputs"
}
