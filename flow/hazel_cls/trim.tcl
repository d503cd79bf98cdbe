# Hazel-CLS padding trim on the routed design

# Worst setup and hold slack over a list of pins, in ps
proc pins_slack {pins property} {
    set worst 1e9
    foreach name $pins {
        set value [get_property [get_pins $name] $property]
        if {$value ne "" && $value ne "INF" && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Pins that a buffer drives, or with its own input, that its driver drives
proc buffer_loads {inst {pin Y}} {
    set loads {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# Make hold padding smaller where it costs setup slack that the reserve needs, or stands over the hold aim
# Padding is added against the placement's and the global route's wire estimates, and the clock tree, the repairs
# and the threshold recovery move both checks after it. On the extracted wires each padding cell whose setup slack
# is under the reserve, and each key input's padding, is tried at every smaller master of the list and taken out
# altogether, and the change that leaves the least hold slack at or over its aim is kept. Its nets are routed again.
# The key inputs have an aim of their own, because this timer reads their hold a few ps over sign-off.
proc trim_padding {setup_reserve hold_aim key_aim masters patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set loads [buffer_loads $inst]
        set setup [pins_slack $loads slack_max]
        set hold [pins_slack $loads slack_min]
        set aim [expr {[string match key_pad* $name] ? $key_aim : $hold_aim}]
        if {$hold <= $aim || (![string match key_pad* $name] && $setup >= $setup_reserve)} {
            continue
        }
        lappend candidates [list $inst $loads $setup $hold $aim]
    }
    puts [format "trim: %d padding cells under %.0f ps of setup with hold over %.0f ps, or on key inputs with hold over %.0f ps" \
        [llength $candidates] $setup_reserve $hold_aim $key_aim]

    set nets {}
    set removed 0
    set smaller 0
    set ::trim_removed {}
    foreach entry [lsort -real -index 2 $candidates] {
        lassign $entry inst loads setup_before hold_before hold_aim
        if {$inst in $::trim_removed} {
            continue
        }

        # Read the loads again, since a padding cell behind this one may have gone
        # A smaller cell also loads its driver less, which speeds the driver's other loads, so their hold is
        # checked with the cell's own.
        set loads [buffer_loads $inst]
        set siblings [buffer_loads $inst A]
        set setup_before [pins_slack $loads slack_max]
        set hold [pins_slack $loads slack_min]
        set sibling_hold [pins_slack $siblings slack_min]
        if {$hold <= $hold_aim} {
            continue
        }
        set original [$inst getMaster]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]

        # Try the smaller masters, each in place
        set best ""
        foreach master_name $masters {
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || $master eq $original} {
                continue
            }
            $inst swapMaster $master
            set new_hold [pins_slack $loads slack_min]
            set new_setup [pins_slack $loads slack_max]
            set new_sibling_hold [pins_slack $siblings slack_min]
            if {$new_hold >= $hold_aim && $new_hold < $hold && $new_setup > $setup_before
                    && $new_sibling_hold >= min($hold_aim, $sibling_hold)
                    && ($best eq "" || $new_hold < [lindex $best 1])} {
                set best [list $master $new_hold]
            }
        }
        $inst swapMaster $original

        # Try taking the cell out
        trial_open
        remove_buffers [list [$inst getName]]
        set new_hold [pins_slack $loads slack_min]
        set new_sibling_hold [pins_slack $siblings slack_min]
        if {$new_hold >= $hold_aim && $new_sibling_hold >= min($hold_aim, $sibling_hold)
                && ($best eq "" || $new_hold < [lindex $best 1])} {
            trial_keep
            lappend nets $input_net
            lappend ::trim_removed $inst
            incr removed
            continue
        }
        trial_undo
        if {$best ne ""} {
            $inst swapMaster [lindex $best 0]
            $inst setPlacementStatus PLACED
            lappend nets $input_net $output_net
            incr smaller
        }
    }
    puts [format "trim: %d cells taken out, %d made smaller" $removed $smaller]

    # Route the changed nets again
    foreach net [lsort -unique $nets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [expr {$removed + $smaller}]
}
