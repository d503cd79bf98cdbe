# Hazel-CLS setup paths for the timer gap trace

proc say {text} {
    puts "trace_gap: $text"
    flush stdout
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {file} {
    if {![file exists $file]} {
        fail "no $file"
    }
    return $file
}

set load [need TRACE_LOAD]
set name [need TRACE_NAME]
set out_dir [file join [need TRACE_OUT] $name]
set worst_count [optional TRACE_WORST 200]
set endpoint_file [optional TRACE_ENDPOINTS ""]
if {$load ni {flow signoff}} {
    fail "TRACE_LOAD is $load, not flow or signoff"
}
if {![string is integer -strict $worst_count] || $worst_count < 1} {
    fail "TRACE_WORST is $worst_count, not a positive count"
}
if {$endpoint_file ne ""} {
    need_file $endpoint_file
}
file mkdir $out_dir

# Record the reference pin and clock of every port budget
# at_mean_arrival picks the register nearest the mean clock arrival while the constraints are read, so the
# pin depends on the parasitics that the timer holds at that moment.
set references {}
set port_clocks {}
proc note_reference {command args} {
    set words [lrange $command 1 end]
    set clock [lsearch -exact $words -clock]
    set pin [lsearch -exact $words -reference_pin]
    if {$clock < 0 || $pin < 0} {
        return
    }
    set clock_name [get_name [get_clocks [lindex $words $clock+1]]]
    set label "[lindex $command 0] $clock_name"
    set pin_name [get_full_name [lindex $words $pin+1]]
    if {[lindex $command 0] eq "set_output_delay"} {
        foreach port [get_ports [lindex $words end]] {
            dict set ::port_clocks [get_full_name $port] $clock_name
        }
    }
    if {![dict exists $::references $label]} {
        dict set ::references $label $pin_name
    } elseif {[dict get $::references $label] ne $pin_name} {
        fail "$label has two reference pins, [dict get $::references $label] and $pin_name"
    }
}
foreach command {set_input_delay set_output_delay} {
    trace add execution $command enter note_reference
}

# Load the layout as the layout timer does
if {$load eq "flow"} {
    need RULE_SLOTS
    need PNR_DIR
    need FLOW_SDC
    source flow/hazel_cls/setup.tcl
    source flow/lib.tcl
    set order [optional TRACE_ORDER constraints]
    if {$order ni {constraints parasitics}} {
        fail "TRACE_ORDER is $order, not constraints or parasitics"
    }
    set database [need_file $pnr_dir/final.odb]
    set spef [need_file [optional TRACE_SPEF $pnr_dir/final.spef]]
    foreach file $flow_sdc {
        need_file $file
    }

    # Read the kit and the memories at SS only, as the timer gap session does
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [glob $release/lef/*.lef] {
        read_lef $macro
    }
    define_corners slow
    foreach vt $vt_list {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner slow [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib*]
        }
    }
    foreach lib [glob $release/lib/*.lib] {
        read_liberty -corner slow $lib
    }

    # Open the layout in the chosen order of constraints and parasitics
    set ::clock_tree_built 1
    read_db $database
    set early_means {}
    if {$order eq "constraints"} {
        read_constraints
        foreach clock [all_clocks] {
            dict set early_means [get_name $clock] [mean_clock_arrival [get_name $clock]]
        }
        set_wire_values
        read_spef -corner slow $spef
    } else {
        set_wire_values
        read_spef -corner slow $spef
        read_constraints
    }
    say "loaded $database with $spef, constraints $flow_sdc read [expr {$order eq "constraints" ? "before" : "after"}] the parasitics"
} else {
    set early_means {}
    set signoff_dir [need TRACE_SIGNOFF_DIR]
    set timing_dir [need_file $signoff_dir/timing/func/SS]

    # Take the inputs from sign-off's own scripts
    # The worktree that sign-off ran in may be gone, so a missing file under its root is looked for in this
    # worktree, and one under its build folder beside the sign-off folder.
    set handle [open [need_file $timing_dir/sta.tcl]]
    set script [read $handle]
    close $handle
    foreach key {libs spef sdc vars root} {
        if {![regexp "\nset ::so::$key (\[^\n\]+)" $script -> value]} {
            fail "no $key in $timing_dir/sta.tcl"
        }
        set input($key) [lindex [eval list $value] 0]
    }
    set handle [open [need_file $signoff_dir/layout/export.tcl]]
    set script [read $handle]
    close $handle
    if {![regexp "\nset ::so::lefs (\[^\n\]+)" $script -> value]} {
        fail "no lefs in $signoff_dir/layout/export.tcl"
    }
    set input(lefs) [lindex [eval list $value] 0]
    set root $input(root)
    set build_root [file dirname [file dirname [file normalize $signoff_dir]]]
    proc located {file} {
        global root build_root
        if {[file exists $file]} {
            return $file
        }
        if {[string match $root/build/* $file]} {
            return [need_file $build_root/[string range $file [string length $root/build/] end]]
        }
        if {[string match $root/* $file]} {
            return [need_file [string range $file [string length $root/] end]]
        }
        fail "no $file"
    }

    # Read sign-off's Liberty, its layout as DEF and its extraction
    # The layout tool can't read the database that sign-off wrote, so the DEF that sign-off exported from it
    # stands in.
    foreach lef $input(lefs) {
        read_lef [located $lef]
    }
    foreach lib $input(libs) {
        read_liberty [located $lib]
    }
    read_def [need_file $signoff_dir/layout/final.def]
    set spef [need_file [optional TRACE_SPEF $input(spef)]]
    read_spef $spef

    # Read the constraints in sign-off's order
    dict for {key value} $input(vars) {
        set ::$key $value
        set ::env($key) $value
    }
    set ::clock_tree_built 1
    set flow_sdc {}
    foreach file $input(sdc) {
        lappend flow_sdc [located $file]
    }
    foreach file $flow_sdc {
        read_sdc $file
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    read_spef $spef
    say "loaded $signoff_dir/layout/final.def with $spef, constraints $flow_sdc read after the parasitics"
}
foreach command {set_input_delay set_output_delay} {
    trace remove execution $command enter note_reference
}

# Time the inputs of a gate that one net drives one by one, as sign-off does, where asked
set joint [optional TRACE_JOINT ""]
if {$joint ne ""} {
    if {$joint ni {0 1}} {
        fail "TRACE_JOINT is $joint, not 0 or 1"
    }
    set_joint_inputs $joint
    say "joint inputs $joint"
}

# Count the nets without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
}
say "$unannotated drivers without parasitics"

# Find whether a clock gate drives a clock pin, through buffers and inverters
set gated_nets {}
proc gated {pin} {
    set first [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $::gated_nets $first]} {
        return [dict get $::gated_nets $first]
    }
    set result 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            break
        }
        set cell [get_cells -of_objects $drivers]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set result 1
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set pin $inputs
    }
    dict set ::gated_nets $first $result
    return $result
}

# Write the setup slack of every endpoint with its kind, clock and clock gate
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] > 0} {
        dict set register_clocks $instance [list [join $names ,] [gated $pin]]
    }
}
set worst [sta::worst_slack_cmd max]
say [format "worst setup slack %.1f ps" [expr {$worst * 1e12}]]
set handle [open $out_dir/slacks.tsv w]
puts $handle "worst\t[format %.4f [expr {$worst * 1e12}]]"
puts $handle "unannotated\t$unannotated"
set slacks {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e6} {
        continue
    }
    set label [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set kind port
        set clock [expr {[dict exists $port_clocks $label] ? [dict get $port_clocks $label] : "none"}]
        set gate 0
    } else {
        set instance [$pin instance]
        set kind [expr {[[[sta::sta_to_db_inst $instance] getMaster] isBlock] ? "macro" : "register"}]
        lassign [expr {[dict exists $register_clocks [get_full_name $instance]] ?
            [dict get $register_clocks [get_full_name $instance]] : {none 0}}] clock gate
    }
    puts $handle "slack\t$label\t[format %.4f $slack]\t$kind\t$clock\t$gate"
    lappend slacks [list $label $slack]
}
close $handle
if {[llength $slacks] == 0} {
    fail "no timed endpoint"
}
say "[llength $slacks] endpoints timed"

# Choose the endpoints to trace
set ends {}
foreach entry [lrange [lsort -real -index 1 $slacks] 0 [expr {$worst_count - 1}]] {
    dict set ends [lindex $entry 0] 1
}
if {$endpoint_file ne ""} {
    set handle [open $endpoint_file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] ne ""} {
            dict set ends [string trim $line] 1
        }
    }
    close $handle
}
set pins {}
foreach label [dict keys $ends] {
    set pin [get_ports -quiet $label]
    if {[llength $pin] == 0} {
        set pin [get_pins -quiet $label]
    }
    if {[llength $pin] != 1} {
        fail "no endpoint $label in this layout"
    }
    lappend pins $label $pin
}
say "[llength [dict keys $ends]] endpoints to trace"

# Report the worst path to each endpoint
proc report_ends {pins file} {
    set handle [open $file w]
    foreach {label pin} $pins {
        puts $handle "endpoint\t$label"
        with_output_to_variable text {report_checks -path_delay max -to $pin -format full_clock_expanded \
            -fields {slew cap input_pins nets fanout} -digits 4 -no_line_splits}
        puts $handle $text
    }
    close $handle
}
report_ends $pins $out_dir/paths.rpt
say "wrote $out_dir/paths.rpt"

# Write the clock arrival at every register and the reference pins
set handle [open $out_dir/clocks.tsv w]
dict for {label pin} $references {
    puts $handle "reference\t[lindex $label 0]\t[lindex $label 1]\t$pin"
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    puts $handle "mean\t$clock_name\t[format %.4f [mean_clock_arrival $clock_name]]"
    if {[dict exists $early_means $clock_name]} {
        puts $handle "mean_at_constraints\t$clock_name\t[format %.4f [dict get $early_means $clock_name]]"
    }
}
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set gate [expr {1 in [lmap output [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $output}]}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
    puts $handle "sink\t[get_full_name $pin]\t[join $clocks ,]\t$macro\t$gate\t$early\t$late"
}
close $handle
say "wrote $out_dir/clocks.tsv"

# Report the same endpoints again without any derate
unset_timing_derate
set raw [sta::worst_slack_cmd max]
say [format "worst setup slack without derates %.1f ps" [expr {$raw * 1e12}]]
report_ends $pins $out_dir/paths_raw.rpt
say "wrote $out_dir/paths_raw.rpt"
say PASS
