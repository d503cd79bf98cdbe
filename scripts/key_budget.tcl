# Key input paths in the layout timer

source flow/hazel_cls/setup.tcl

set corner [setting KEY_CORNER slow]
set database [setting KEY_DB $pnr_dir/final.odb]
set spef [setting KEY_SPEF $pnr_dir/final.spef]
set signoff_sdc [setting KEY_SDC ""]
set out [setting KEY_OUT ""]

proc say {text} {
    puts "key_budget: $text"
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

if {$out eq ""} {
    fail "KEY_OUT is not set (usage: KEY_CORNER=slow|fast KEY_OUT=file \[KEY_SPEF=spef\] \[KEY_SDC=sign-off effective.sdc\] PNR_DIR=dir SCRIPT)"
}
if {$corner ni {slow fast}} {
    fail "KEY_CORNER is $corner, not slow or fast"
}
foreach file [concat $database [expr {$spef eq "placement" ? {} : $spef}]] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
if {$signoff_sdc ne "" && ![file exists $signoff_sdc]} {
    fail "no $signoff_sdc"
}

# Read the kit at one corner
set tag [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
define_corners $corner
foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
    }
}
foreach lib [glob $release/lib/*.lib] {
    read_liberty -corner $corner $lib
}

# Open the layout and its constraints
# Sign-off writes its effective constraints in ns without set_units, so they are read with ns
# command units and the reports go back to ps.
set ::clock_tree_built 1
read_db $database
if {$signoff_sdc eq ""} {
    source flow/lib.tcl
    read_constraints
    set constraints $flow_sdc
} else {
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $signoff_sdc
    set_cmd_units -time ps -capacitance fF -resistance kohm
    set constraints $signoff_sdc
}
if {$spef eq "placement"} {
    source flow/lib.tcl
    set_wire_values
    estimate_parasitics -placement
    set spef "placement estimate"
} else {
    read_spef -corner $corner $spef
}
say "loaded $database with $spef at $corner, constraints $constraints"

# Collect the key ports and their rank 1 registers
set ports [get_ports {key_valid key_data[*] key_tag[*]}]
set ends {}
foreach pin [all_registers -data_pins] {
    if {[string match {u_key_port.*rank1*} [get_full_name $pin]]} {
        lappend ends $pin
    }
}
say "[llength $ports] key ports, [llength $ends] rank 1 data pins"
if {[llength $ports] == 0 || [llength $ends] == 0} {
    fail "no key ports or no rank 1 registers"
}

# Report the worst path with the derates of the constraints
set side [expr {$corner eq "slow" ? "max" : "min"}]
set handle [open $out w]
puts $handle "corner $corner side $side database $database spef $spef constraints $constraints"
close $handle
report_checks -from $ports -to $ends -path_delay $side -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 2 >> $out
set worst [sta::worst_slack_cmd $side]
say [format "worst %s slack of the design %.2f ps" $side [expr {$worst * 1e12}]]

# Write the early and late clock arrival of every core_clk register
set handle [open $out.sinks w]
set sinks 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $handle [format "sink\t%s\t%.2f\t%.2f" [get_full_name $pin] $early $late]
    incr sinks
}
close $handle
say "$sinks core_clk registers written to $out.sinks"
if {$sinks == 0} {
    fail "no core_clk register clocked"
}

# Report the same path with the cell and net derates at 1
set path [lindex [find_timing_paths -from $ports -to $ends -path_delay $side] 0]
set endpoint [get_property $path endpoint]
set startpoint [get_property $path startpoint]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set handle [open $out a]
puts $handle "\nwithout derates"
close $handle
report_checks -from $startpoint -to $endpoint -path_delay $side \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 2 >> $out
say "worst path [get_full_name $startpoint] to [get_full_name $endpoint], wrote $out"
say PASS
