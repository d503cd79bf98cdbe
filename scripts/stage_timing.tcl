# Hazel-CLS stage timing at one corner

source flow/hazel_cls/setup.tcl
source flow/lib.tcl

set corner [setting STAGE_CORNER slow]
set stage [setting STAGE_NAME 4_cts]
set out [setting STAGE_OUT ""]
set database $pnr_dir/$stage.odb
set spef $pnr_dir/$stage.spef

proc say {text} {
    puts "stage_timing: $text"
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

if {$out eq ""} {
    fail "STAGE_OUT is not set"
}
if {$corner ni {slow fast}} {
    fail "STAGE_CORNER is $corner, not slow or fast"
}
foreach file [concat $database $flow_sdc] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
file mkdir $out

# Read the kit and the release at this corner only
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

# Open the stage with extracted parasitics where the stage has them, else the placement estimate
set ::clock_tree_built [expr {$stage ni {1_floorplan 2_pdn 3_place}}]
read_db $database
read_constraints
set_wire_values
if {[file exists $spef]} {
    read_spef -corner $corner $spef
    set parasitics $spef
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
say "loaded $database ($parasitics) at corner $corner, constraints $flow_sdc"

set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set arrival [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
say [format "worst %s slack %.1f ps" $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]

# Write the worst path of every endpoint, in ns as sign-off's timing facts
set handle [open $out/facts_$tag.tsv w]
set written 0
foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "" || [string match *INF* $slack]} {
        continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $handle [format "slack\t%s\t%s\t0\t%.6f\t%s\t%s" $side $check [expr {$slack / 1000.0}] $end $start]
    incr written
}
close $handle
say "$written endpoints written to facts_$tag.tsv"
if {$written == 0} {
    fail "no timed endpoint"
}

# Macro clocks against the registers that drive their inputs, with the least slack into and out of each macro
set handle [open $out/macros_$tag.tsv w]
puts $handle "macro\tclock\tdrivers\tdriver_mean\tdriver_spread\tslack_in\tslack_out"
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] == 0} {
    fail "no macros"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set clock [get_property [get_pins $name/clk] $arrival]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set register_clock [[$start instance] find_pin CLK]
        if {$register_clock ne "NULL"} {
            lappend arrivals [get_property $register_clock $arrival]
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no registers found behind the inputs of $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set slack_in 1e9
    foreach pin $inputs {
        set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$value ne "" && ![string match *INF* $value] && $value < $slack_in} {
            set slack_in $value
        }
    }
    # Read the least slack at the macro's data outputs, where paths from its clock start
    set slack_out 1e9
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        set value [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$value ne "" && ![string match *INF* $value] && $value < $slack_out} {
            set slack_out $value
        }
    }
    puts $handle [format "%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $name $clock [llength $arrivals] $mean $spread \
        $slack_in $slack_out]
}
close $handle
say "[llength $macros] macros written to macros_$tag.tsv"

# Clock arrivals at the key and result port registers
set handle [open $out/port_registers_$tag.tsv w]
puts $handle "group\tregister\tclock"
foreach {group ports} {key {key_valid key_data[*] key_tag[*]} result {res_valid res_bitmap[*] res_tag[*] res_miss}} {
    set registers {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            set register_clock [[$pin instance] find_pin CLK]
            if {$register_clock ne "NULL" && [lsearch -exact $registers $register_clock] < 0} {
                lappend registers $register_clock
            }
        }
    }
    set values {}
    foreach pin $registers {
        set value [get_property $pin $arrival]
        lappend values $value
        puts $handle [format "%s\t%s\t%.1f" $group [get_full_name $pin] $value]
    }
    if {[llength $values] == 0} {
        fail "no $group port registers"
    }
    say [format "%s port registers: %d, clock %.1f to %.1f ps, spread %.1f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
close $handle

# Worst key input and result output paths, pin by pin
set fields {-fields {input_pins slew cap fanout} -digits 1 -format full_clock_expanded}
set handle [open $out/ports_$tag.rpt w]
puts $handle "Worst key input and result output paths at $tag ($check), $database, $parasitics"
close $handle
foreach {label option ports} {key -from {key_valid key_data[*] key_tag[*]} result -to {res_valid res_bitmap[*] res_tag[*] res_miss}} {
    sta::redirect_file_append_begin $out/ports_$tag.rpt
    puts "\n$label ports\n"
    report_checks $option [get_ports $ports] -path_delay $side {*}$fields
    sta::redirect_file_end
}
say "port paths written to ports_$tag.rpt"

# Worst slew at the clock pins of flops and macros
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    set value [get_property $pin [expr {$side eq "max" ? "slew_max" : "slew_min"}]]
    if {$value ne "" && $value > $worst_slew} {
        set worst_slew $value
        set worst_pin [get_full_name $pin]
    }
}
foreach pin [get_pins -of_objects $macros -filter "name == clk"] {
    set value [get_property $pin [expr {$side eq "max" ? "slew_max" : "slew_min"}]]
    if {$value ne "" && $value > $worst_slew} {
        set worst_slew $value
        set worst_pin [get_full_name $pin]
    }
}
say [format "worst clock-pin slew %.1f ps at %s" $worst_slew $worst_pin]
say PASS
