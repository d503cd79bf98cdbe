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
