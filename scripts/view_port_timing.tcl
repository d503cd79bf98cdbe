# View port timing

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set design [setting DESIGN hazel_cls]
set views_dir [setting VIEWS_DIR build/views]
set lib_dir [setting VIEWS_LIB_DIR /opt/orfs/flow/platforms/asap7/lib/NLDM]
set release [setting RELEASE build/release]
set corner [setting VIEW_CORNER ""]
set points [setting VIEW_POINTS ""]
set record [setting VIEW_RECORD ""]
set name "view_port_timing"

proc fail {text} {
    global name
    puts "$name: FAIL: $text"
    exit 1
}

if {$corner ni {SS TT FF} || $points eq "" || $record eq ""} {
    fail "VIEW_CORNER (SS, TT or FF), VIEW_POINTS and VIEW_RECORD must be set"
}
set netlist $views_dir/$design.v
set parasitics $views_dir/$design.spef
set constraints $views_dir/func_$corner.sdc
foreach file [list $netlist $parasitics $constraints $points] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file missing or empty"
    }
}

# Read the kit at this corner, the memory release, the netlist and its parasitics
puts "$name: ports at $corner"
source [file join [file dirname [info script]] view_design.tcl]
read_view_design $name $corner $lib_dir $release $design $netlist $parasitics

# Read the function constraints without the port budgets and drivers
# The Liberty views are written without driving cells, and each port gets a zero budget below.
set handle [open $constraints]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_(driving_cell|input_delay|output_delay|load)\s}]
set port_sdc [file rootname $record].sdc
set handle [open $port_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
sta::redirect_string_begin
set read_failed [catch {read_sdc $port_sdc} message]
set read_text [sta::redirect_string_end]
if {$read_failed} {
    fail "$port_sdc reads with an error: $message"
}
set complaints [lsearch -all -inline -regexp [split $read_text \n] {(?i)warning|error}]
if {[llength $complaints] > 0} {
    fail "$port_sdc reads with an error: [lindex $complaints 0] ([llength $complaints] in all)"
}
puts "$name: read $port_sdc, [expr {[llength $lines] - [llength $kept]}] port lines left out"

# Time as sign-off does, without the clock uncertainty
# The views carry no uncertainty, because the top applies its own.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Drop every derate where asked, to see how much of a difference they make
if {[setting VIEW_DERATE 1] == 0} {
    unset_timing_derate
    puts "$name: timing without the derates of $constraints"
}

# Apply the sample slews and loads
set inputs {}
set outputs {}
set handle [open $points]
foreach line [split [read $handle] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 4} {
        fail "cannot read '$line' in $points"
    }
    lassign $line direction port clock value
    if {[llength [get_ports -quiet $port]] != 1 || [llength [get_clocks -quiet $clock]] != 1} {
        fail "$points names port $port or clock $clock, which the design lacks"
    }
    switch $direction {
        clock {
            set_input_transition $value [get_ports $port]
        }
        input {
            set_input_transition $value [get_ports $port]
            lappend inputs $port $clock
        }
        output {
            set_load -pin_load $value [get_ports $port]
            set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
            lappend outputs $port $clock
        }
        default {
            fail "cannot read '$line' in $points"
        }
    }
}
close $handle
puts "$name: [expr {[llength $inputs] / 2}] inputs and [expr {[llength $outputs] / 2}] outputs"
set target [open $record w]

# Record the clock-to-output delay of every output
# The inputs get no budget yet, so that only the registers launch paths to the outputs.
set timed 0
foreach {port clock} $outputs {
    foreach edge {rise fall} {
        foreach {kind bound} {output_max max output_min min} {
            set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                -path_delay $bound -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                if {$worst eq "" || ($bound eq "max" && $arrival > $worst) || ($bound eq "min" && $arrival < $worst)} {
                    set worst $arrival
                }
            }
            if {$worst ne ""} {
                puts $target [format "%s\t%s\t%s\t%s\t%.3f\t%s" $port $kind $edge $clock $worst $port]
                incr timed
            }
        }
    }
}
puts "$name: $timed clock-to-output delays"

# Record the setup and hold requirement of every input
# With a zero input delay, the setup requirement is the arrival less the required time within the
# capture cycle, and the hold requirement is the required time less the arrival.
foreach {port clock} $inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
set checks 0
foreach {port clock} $inputs {
    foreach edge {rise fall} {
        foreach {kind bound} {setup max hold min} {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                -path_delay $bound -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            set endpoint ""
            foreach end $ends {
                if {[$end is_output_delay]} {
                    puts $target [format "%s\tthrough\t%s\t%s\t0\t%s" $port $edge $clock [get_full_name [$end pin]]]
                    continue
                }
                set arrival [expr {[$end data_arrival_time] * 1e12}]
                set required [expr {[$end data_required_time] * 1e12}]
                if {$bound eq "max"} {
                    set value [expr {$arrival - $required + [[$end target_clk] period] * 1e12}]
                } else {
                    set value [expr {$required - $arrival}]
                }
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set endpoint [get_full_name [$end pin]]
                }
            }
            if {$worst ne ""} {
                puts $target [format "%s\t%s\t%s\t%s\t%.3f\t%s" $port $kind $edge $clock $worst $endpoint]
                incr checks
            }
        }
    }
}
close $target
puts "$name: $checks input requirements"

if {$timed == 0 || $checks == 0} {
    fail "no port path timed at $corner"
}
puts "$name: PASS: $corner, $timed clock-to-output delays and $checks input requirements in $record"
