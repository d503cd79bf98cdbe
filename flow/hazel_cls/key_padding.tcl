# Hazel-CLS key input padding

# Fix the key and result port registers under their pins
# Setup repair moves registers along late paths, and took a result port register 28.6 um from its pin (trial
# r15-t7, with the core reset's rank 11 path into it). Fixed, they stay where placement set them.
proc fix_port_registers {} {
    set block [ord::get_db_block]
    set fixed 0
    foreach port [get_ports {key_* res_*}] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]
                    && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                incr fixed
            }
        }
    }
    puts "key_padding: $fixed key and result port registers fixed in place"
}

# Pad each key input to the hold aim, one small step at a time
# The repair's own padding of the key inputs went 7 to 20 ps past the aim at the fast corner in release 1.3, in
# cells whose slow-corner delay is 2.5 times their fast one, and every such picosecond came off rank 1's setup
# slack. Here each key register's input gets the least padding that lifts its hold slack to the aim: a cell is
# added, or the last one made larger, whichever ends nearest above the aim, and the timer is read again before
# the next step. The masters are low-threshold buffers, whose slow to fast delay ratio is about 1.8.
proc pad_key_inputs {aim masters rounds {port_buffer ""} {parasitics placement}} {
    set block [ord::get_db_block]
    set db [ord::get_db]


    # Give every key port that feeds one register the same small buffer, since the repairs size some of them up to
    # slow hold cells
    # key_valid also drives the key registers' clock gate, whose early clock leaves its enable little setup slack,
    # so its buffer keeps the repairs' size.
    if {$port_buffer ne ""} {
        set master [$db findMaster $port_buffer]
        if {$master eq "NULL"} {
            error "key_padding: no master $port_buffer"
        }
        set changed 0
        foreach port [get_ports {key_valid key_data[*] key_tag[*]}] {
            foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$inst getMaster] eq $master} {
                    continue
                }
                set loads 0
                foreach load [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads == 1} {
                    $inst swapMaster $master
                    incr changed
                }
            }
        }
        estimate_parasitics -$parasitics
        puts "key_padding: $changed key port buffers set to $port_buffer"
    }

    # Fast-corner delay of each master, from a first estimate that the rounds then correct
    set steps {}
    foreach {name delay} $masters {
        if {[$db findMaster $name] eq "NULL"} {
            error "key_padding: no master $name"
        }
        lappend steps [list $name $delay]
    }
    set steps [lsort -real -index 1 $steps]

    # Take the registers' data pins alone, since key_valid also enables the key registers' clock gate, whose clock
    # arrives early and leaves no setup slack for padding
    set ends {}
    foreach pin [get_fanout -from [get_ports {key_valid key_data[*] key_tag[*]}] -endpoints_only -flat] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[string match */D [get_full_name $pin]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend ends [get_full_name $pin]
        }
    }
    set ends [lsort -unique $ends]
    set added [dict create]
    set before 1e9
    foreach name $ends {
        set before [expr {min($before, [get_property [get_pins $name] slack_min])}]
    }
    puts [format "key_padding: %d key register inputs, worst hold %.1f ps, aim %.1f ps" [llength $ends] $before $aim]

    # Stop where the steps cannot reach the aim, which points at the constraints rather than the padding
    set reach [expr {[lindex $steps end 1] * $rounds}]
    if {$aim - $before > $reach} {
        error [format "key_padding: worst hold %.1f ps is more than %.1f ps under the aim, which %d rounds cannot pad" \
            $before $reach $rounds]
    }

    for {set round 1} {$round <= $rounds} {incr round} {
        set changed 0
        foreach name $ends {
            set slack [get_property [get_pins $name] slack_min]
            if {$slack >= $aim} {
                continue
            }
            set deficit [expr {$aim - $slack}]

            # Add a cell: the smallest whose delay reaches the deficit, else the largest
            set add_master [lindex $steps end 0]
            set add_over [expr {[lindex $steps end 1] - $deficit}]
            foreach step $steps {
                if {[lindex $step 1] >= $deficit} {
                    lassign $step add_master delay
                    set add_over [expr {$delay - $deficit}]
                    break
                }
            }

            # Or make the last cell added here larger, where that ends nearer the aim
            set resize ""
            if {[dict exists $added $name]} {
                set last [lindex [dict get $added $name] end]
                set current [[$last getMaster] getName]
                set index [lsearch -index 0 $steps $current]
                foreach step [lrange $steps [expr {$index + 1}] end] {
                    set gain [expr {[lindex $step 1] - [lindex $steps $index 1]}]
                    if {$gain >= $deficit && ($add_over < 0 || $gain - $deficit < $add_over)} {
                        set resize [list $last [lindex $step 0]]
                        break
                    }
                }
            }
            if {$resize ne ""} {
                lassign $resize inst master
                $inst swapMaster [$db findMaster $master]
            } else {
                set inst [insert_buffer -buffer_cell $add_master -load_pins [get_pins $name] \
                    -buffer_name key_pad -net_name key_pad_net]
                set inst [$block findInst [get_full_name $inst]]
                dict lappend added $name $inst
            }
            incr changed
        }
        estimate_parasitics -$parasitics
        puts "key_padding: round $round changed $changed inputs"
        if {$changed == 0} {
            break
        }
    }

    # Report the result per input
    set worst 1e9
    set best -1e9
    set cells 0
    foreach name $ends {
        set slack [get_property [get_pins $name] slack_min]
        set worst [expr {min($worst, $slack)}]
        set best [expr {max($best, $slack)}]
    }
    dict for {name insts} $added {
        incr cells [llength $insts]
    }
    puts [format "key_padding: %d cells on %d inputs, hold %.1f to %.1f ps" $cells [dict size $added] $worst $best]
}
