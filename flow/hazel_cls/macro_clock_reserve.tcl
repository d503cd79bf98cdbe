# Hazel-CLS macro clocks at the reserve

# Clock each macro as early as the reserve of the ranks into it allows
# Each level up the tree clocks the macro earlier, which takes setup slack from the ranks that end at its pins
# and gives it to those that start at it, and needs less hold padding at its inputs. The earliest level whose
# least slack into and out of the macro keeps the reserve is kept. Where none does, the level of most slack is
# kept. Levels whose clock slew is over the limit are not taken.
proc place_macro_clocks_earliest {levels slew_limit reserve} {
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
        set start [$input getNet]
        set rows {}
        set level 0
        foreach net [concat [list $start] [clock_nets_above $start $levels]] {
            if {$net ne [$input getNet]} {
                $input disconnect
                $input connect $net
                estimate_parasitics -placement
            }
            lappend rows [list $level $net [pin_value $clock_pin arrival_max_rise] [lindex [macro_input_figures $macro] 2] \
                [macro_output_slack $macro] [macro_clock_slew $buffer $macro]]
            incr level
        }

        # Take the earliest level within the reserve, else the one of most slack
        set best ""
        foreach row $rows {
            lassign $row level net arrival slack_in slack_out slew
            if {$slew <= $slew_limit && min($slack_in, $slack_out) >= $reserve} {
                set best $row
            }
        }
        set rule reserve
        if {$best eq ""} {
            set rule "most slack"
            foreach row $rows {
                if {[lindex $row 5] > $slew_limit} {
                    continue
                }
                if {$best eq "" || min([lindex $row 3], [lindex $row 4]) > min([lindex $best 3], [lindex $best 4])} {
                    set best $row
                }
            }
        }
        if {$best eq ""} {
            set best [lindex [lsort -real -index 5 $rows] 0]
            set rule "least slew"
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
        puts [format "macro_clock: %s drivers' mean %.1f ps, level %d kept by %s, clock %.1f ps, in %.1f ps, out %.1f ps, slew %.1f ps (tried %s)" \
            [$macro getName] $mean $level $rule $arrival $slack_in $slack_out $slew [join $tried "; "]]
    }
}
