# Hazel-CLS port register clocks

# Core clock registers on port paths, as the sign-off timer counts them
# scan_en is held low in function mode, so its fanout is left out, as are the clock ports.
proc core_port_registers {} {
    set registers [dict create]
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in {core_clk hclk scan_en}} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $port]
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $port]
        }
    }
    set block [ord::get_db_block]
    set result [dict create]
    dict for {name port} $registers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[clock_source [iterm_net $inst CLK]] eq "core_clk"} {
            dict set result $inst $port
        }
    }
    return $result
}

# Lift the leaf buffers of the port registers that are clocked late
# The sign-off timer holds every register on a port path to 5% of the period from the mean arrival of the
# clock's registers. Where a port register arrives later than the window allows, its leaf buffer is driven from
# up to the given number of nets higher in the tree, one net at a time, until the register arrives within the
# window. The buffer keeps its loads, so their slew stays as built, and hold repair then mends what the earlier
# clock costs.
proc pull_port_registers {window levels} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[clock_source [iterm_net $inst CLK]] ne "core_clk"} {
            continue
        }
        set sum [expr {$sum + [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    set mean [expr {$sum / $count}]

    set lifted 0
    set stayed 0
    dict for {inst port} [core_port_registers] {
        set pin [$inst getName]/CLK
        set arrival [get_property [sta::find_pin $pin] arrival_max_rise]
        if {abs($arrival - $mean) <= $window} {
            continue
        }
        set leaf [[$inst findITerm CLK] getNet]
        set buffer NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            puts [format "port_clock: %s (%s) at %.1f ps, %+.1f ps from the mean, has no leaf buffer" \
                [$inst getName] $port $arrival [expr {$arrival - $mean}]]
            incr stayed
            continue
        }

        # Drive the leaf buffer from one net higher at a time
        set input [$buffer findITerm A]
        set start_net [$input getNet]
        set level 0
        set new_arrival $arrival
        foreach net [clock_nets_above $start_net $levels] {
            incr level
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set new_arrival [get_property [sta::find_pin $pin] arrival_max_rise]
            if {abs($new_arrival - $mean) <= $window} {
                break
            }
        }
        if {$level == 0 || abs($new_arrival - $mean) >= abs($arrival - $mean)} {
            $input disconnect
            $input connect $start_net
            estimate_parasitics -placement
            puts [format "port_clock: %s (%s) at %.1f ps, %+.1f ps from the mean, has no earlier net above its leaf" \
                [$inst getName] $port $arrival [expr {$arrival - $mean}]]
            incr stayed
            continue
        }
        puts [format "port_clock: %s (%s) at %.1f ps, %+.1f ps from the mean, its leaf buffer %s lifted %d levels from %s to %s, now %.1f ps" \
            [$inst getName] $port $arrival [expr {$arrival - $mean}] [$buffer getName] $level [$start_net getName] \
            [$net getName] $new_arrival]
        incr lifted
    }
    estimate_parasitics -placement
    puts [format "port_clock: mean %.1f ps over %d registers, window %.1f ps, %d leaves lifted, %d port registers left outside" \
        $mean $count $window $lifted $stayed]
}
