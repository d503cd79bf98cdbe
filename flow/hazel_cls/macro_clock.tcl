# Hazel-CLS macro clock arrivals

proc pin_value {name property} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "macro_clock: no pin $name"
    }
    return [get_property $pin $property]
}

# Mean late clock arrival of the registers that drive a macro's inputs, and the least setup slack there
proc macro_input_figures {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend inputs [sta::find_pin [$inst getName]/$name]
        }
    }
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $start is_clock]} {
            set sum [expr {$sum + [get_property $start arrival_max_rise]}]
            incr count
        }
    }
    set slack 1e9
    foreach pin $inputs {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    if {$count == 0} {
        error "macro_clock: no register drives [$inst getName]"
    }
    return [list [expr {$sum / $count}] $count $slack]
}

# The clock nets above a macro's buffer, nearest first
proc clock_nets_above {net depth} {
    set nets {}
    while {[llength $nets] < $depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
    }
    return $nets
}

# Set each macro's clock between its input ranks' limit and its drivers' mean
# A macro's buffer moves up the tree, one level at a time, while its clock arrives after the mean of the
# registers that drive its inputs. It stops where the next level would take the least setup slack at the
# macro's inputs below the reserve.
proc balance_macro_clocks {reserve levels} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_macro_* [$buffer getName]]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        set macro NULL
        foreach iterm [$output getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro [$iterm getInst]
            }
        }
        if {$macro eq "NULL"} {
            error "macro_clock: [$buffer getName] drives no macro"
        }
        set clock_pin [$macro getName]/clk
        lassign [macro_input_figures $macro] mean drivers slack
        set arrival [pin_value $clock_pin arrival_max_rise]
        set start_arrival $arrival
        set start_slack $slack
        set input [$buffer findITerm A]
        set level 0
        foreach net [clock_nets_above [$input getNet] $levels] {
            if {$arrival <= $mean} {
                break
            }
            set previous [$input getNet]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set new_arrival [pin_value $clock_pin arrival_max_rise]
            set new_slack [lindex [macro_input_figures $macro] 2]
            if {$new_slack < $reserve} {
                $input disconnect
                $input connect $previous
                estimate_parasitics -placement
                break
            }
            set arrival $new_arrival
            set slack $new_slack
            incr level
        }
        puts [format "macro_clock: %s drivers %d mean %.1f ps, clock %.1f -> %.1f ps, %d levels up, input setup slack %.1f -> %.1f ps" \
            [$macro getName] $drivers $mean $start_arrival $arrival $level $start_slack $slack]
    }
}

# Least setup slack at a macro's data outputs
proc macro_output_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value [pin_value [$inst getName]/[[$iterm getMTerm] getName] slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Latest slew at the slow corner on the clock pins of a macro's buffer and of the macro
proc macro_clock_slew {buffer macro} {
    set slew 0.0
    foreach name [list [$buffer getName]/A [$macro getName]/clk] {
        set slew [expr {max($slew, [pin_value $name slew_max])}]
    }
    return $slew
}

# Set each macro's clock where the ranks into and out of it keep the most setup slack
# Each macro's buffer is tried on its own leaf net and on up to the given number of nets above it. The level kept
# is the one with the highest least slack over the macro's inputs and outputs, among those whose clock slew stays
# under the limit. An earlier level must gain more than the step to be taken, because it costs hold buffers at the
# inputs.
proc place_macro_clocks_for_setup {levels slew_limit step} {
    set block [ord::get_db_block]
    foreach buffer [$block getInsts] {
        if {![string match clkbuf_macro_* [$buffer getName]]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        set macro NULL
        foreach iterm [$output getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro [$iterm getInst]
            }
        }
        if {$macro eq "NULL"} {
            error "macro_clock: [$buffer getName] drives no macro"
        }
        set clock_pin [$macro getName]/clk
        set input [$buffer findITerm A]
        set leaf [$input getNet]
        set rows {}
        set level 0
        foreach net [concat [list $leaf] [clock_nets_above $leaf $levels]] {
            if {$net ne [$input getNet]} {
                $input disconnect
                $input connect $net
                estimate_parasitics -placement
            }
            lappend rows [list $level $net [pin_value $clock_pin arrival_max_rise] [lindex [macro_input_figures $macro] 2] \
                [macro_output_slack $macro] [macro_clock_slew $buffer $macro]]
            incr level
        }

        # Keep the best level within the slew limit, or the one of least slew where none is within it
        set best ""
        foreach row $rows {
            if {[lindex $row 5] > $slew_limit} {
                continue
            }
            if {$best eq "" || min([lindex $row 3], [lindex $row 4]) > min([lindex $best 3], [lindex $best 4]) + $step} {
                set best $row
            }
        }
        if {$best eq ""} {
            set best [lindex [lsort -real -index 5 $rows] 0]
        }
        lassign $best level net arrival slack_in slack_out slew
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
        }
        set tried {}
        foreach row $rows {
            lappend tried [format "%d: %.1f ps, in %.1f, out %.1f, slew %.1f" {*}[lreplace $row 1 1]]
        }
        lassign [macro_input_figures $macro] mean drivers
        puts [format "macro_clock: %s drivers' mean %.1f ps, level %d kept, clock %.1f ps, in %.1f ps, out %.1f ps, slew %.1f ps (tried %s)" \
            [$macro getName] $mean $level $arrival $slack_in $slack_out $slew [join $tried "; "]]
    }
}
