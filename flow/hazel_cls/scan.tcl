# Hazel-CLS scan insertion

# Name the scan twin of a plain flop, or nothing
proc scan_master_for {master} {
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
        return SDFHx${drive}_$suffix
    }
    if {[regexp {^DFFHQx4_(ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
        return SDFHx4_$suffix
    }
    return ""
}

proc iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace every plain flop by its scan twin under the same name
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set swapped 0
    set inverted 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        set new_name [scan_master_for $old_master]
        if {$new_name eq ""} {
            continue
        }
        set name [$inst getName]
        set data [iterm_net $inst D]
        set clock [iterm_net $inst CLK]
        set output [iterm_net $inst QN]
        set true_output [iterm_net $inst Q]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster $new_name] $name]
        [$flop findITerm D] connect $data
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $scan_enable

        # A flop with a true output keeps its net behind an inverter, because every scan flop has only QN.
        if {$true_output ne "NULL"} {
            set output [odb::dbNet_create $block ${name}_qn]
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] ${name}_q_inv]
            [$inverter findITerm A] connect $output
            [$inverter findITerm Y] connect $true_output
            incr inverted
        }
        if {$output ne "NULL"} {
            [$flop findITerm QN] connect $output
        }
        incr swapped
    }
    puts "scan: swapped $swapped flops, $inverted behind an inverter"
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Order flops in strips, up one strip and down the next
proc strip_order {flops strips axis} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend keyed [list $x $y $flop]
    }
    set first [expr {$axis eq "x" ? 0 : 1}]
    set second [expr {1 - $first}]
    set keyed [lsort -integer -index $first $keyed]
    set count [llength $keyed]
    set result {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set from [expr {$strip * $count / $strips}]
        set to [expr {($strip + 1) * $count / $strips - 1}]
        set part [lsort -integer -index $second [lrange $keyed $from $to]]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        lappend result [lmap entry $part {lindex $entry 2}]
    }
    return $result
}

# Stitch the chains by location, each on one clock
proc scan_stitch_chains {} {
    global scan_chains scan_core_chains scan_first_stage_pattern
    set block [ord::get_db_block]
    set db [ord::get_db]
    set domains [dict create core_clk {} hclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source [iterm_net $inst CLK]]
        if {![dict exists $domains $source]} {
            error "scan: flop [$inst getName] is clocked from '$source'"
        }
        dict lappend domains $source $inst
    }
    set core_count [llength [dict get $domains core_clk]]
    set fabric_count [llength [dict get $domains hclk]]
    puts "scan: $core_count flops on core_clk, $fabric_count on hclk"

    set chains [concat \
        [strip_order [dict get $domains core_clk] $scan_core_chains x] \
        [strip_order [dict get $domains hclk] [expr {$scan_chains - $scan_core_chains}] y]]

    set index 0
    foreach chain $chains {
        # Move the last flop that is no synchronizer's first stage to the end of the chain.
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            if {![string match $scan_first_stage_pattern [[lindex $chain $last] getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "scan: chain $index holds only synchronizer first stages"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set previous [port_net "scan_in\[$index\]"]
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
                [$flop findITerm QN] connect $previous
            }
        }

        # Drive the scan output from the chain's last flop in place of its tie cell
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set tied [$bterm getNet]
        if {$tied ne "NULL"} {
            $bterm disconnect
            if {[llength [$tied getBTerms]] == 0} {
                foreach iterm [$tied getITerms] {
                    set tie [$iterm getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                if {[llength [$tied getITerms]] == 0} {
                    odb::dbNet_destroy $tied
                }
            }
        }
        set output [odb::dbNet_create $block scan_out_chain_$index]
        $bterm connect $output
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        lassign [[lindex $chain end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: chain $index has [llength $chain] flops, ends at [[lindex $chain end] getName]"
        incr index
    }
}
