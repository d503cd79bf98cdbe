# Hazel-CLS port budgets from one corner's mean clock arrival

# The words '-clock CLOCK -reference_pin PIN' for the register nearest the mean arrival of the named corner
# alone, '-clock CLOCK' before the tree. Sign-off times each corner in a session of its own and picks the
# reference pin there; a layout session with both corners loaded gets the same pin for the setup budget from the
# slow corner and for the hold budget from the fast corner. A session with one corner loaded takes that corner.
# The measurement is the one that the sign-off constraints procedure makes, from its namespace.
proc at_corner_mean_arrival {clock corner} {
    set name [get_full_name [lindex [get_clocks $clock] 0]]
    set times [corner_clock_arrivals $name]
    if {![dict size $times]} {
        return [list -clock $name]
    }
    if {![dict exists $times $corner]} {
        if {[dict size $times] != 1} {
            error "at_corner_mean_arrival: no corner $corner among [dict keys $times]"
        }
        set corner [lindex [dict keys $times] 0]
    }
    set pins [dict get $times $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::corner_chosen($name,$corner) $label
    return [list -clock $name -reference_pin $pin]
}

# {corner {pin latency}} of the registers that the clock reaches upright, from the measurement of whichever
# form of the procedure this timer has
proc corner_clock_arrivals {name} {
    if {[info commands ::clock_arrival::sinks] ne ""} {
        return [::clock_arrival::sinks $name]
    }
    lassign [::clock_arrival::measure $name] name pins means
    set found {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            dict for {corner time} [dict get $rising $name] {
                dict set found $corner $pin $time
            }
        }
    }
    return $found
}
