# Hazel-CLS endpoint slacks of the layout timer

source flow/hazel_cls/setup.tcl
source flow/lib.tcl

set corner [setting GAP_CORNER slow]
set out [setting GAP_OUT ""]
set database $pnr_dir/final.odb
set spef $pnr_dir/final.spef

proc say {text} {
    puts "timer_gap: $text"
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

if {$out eq ""} {
    fail "GAP_OUT is not set"
}
if {$corner ni {slow fast}} {
    fail "GAP_CORNER is $corner, not slow or fast"
}
foreach file [concat $database $spef $flow_sdc] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# Read the kit and the release at the corner under study only
# read_platform defines both corners, and slack properties then take the worse of the two, with
# the corner that has no parasitics among them. The same files are read here for one corner.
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

# Open the layout with the extraction of the flow
set ::clock_tree_built 1
read_db $database
read_constraints
set_wire_values
read_spef -corner $corner $spef
say "loaded $database with $spef at corner $corner, constraints $flow_sdc"

# Pick the check of the corner
set side [expr {$corner eq "slow" ? "max" : "min"}]
set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
set worst [sta::worst_slack_cmd $side]
say [format "worst %s slack %.4f ns" $side [expr {$worst * 1e9}]]

# Write the worst slack of every timed endpoint
set handle [open $out w]
puts $handle "worst\t$side\t[format %.6f [expr {$worst * 1e9}]]"
set written 0
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach pin $ends {
    set slack [get_property $pin $property]
    if {$slack eq "" || [string match *INF* $slack] || abs($slack) > 1e6} {
        continue
    }
    puts $handle "slack\t$side\t[get_full_name $pin]\t[format %.6f $slack]"
    incr written
}
say "$written of [llength $ends] endpoints timed"
if {$written == 0} {
    fail "no timed endpoint"
}

# Clock arrivals at the macros and at the registers that feed their inputs
if {$flow_sdc ne "constraints/func.sdc" && ![string match *func.sdc $flow_sdc]} {
    close $handle
    say "wrote $out"
    say PASS
    exit 0
}
set arrival [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] == 0} {
    fail "no macros"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    puts $handle "macro_clock\t$name\t[get_property $clock_pin $arrival]"
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set drivers 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set instance [$start instance]
        set register_clock [$instance find_pin CLK]
        if {$register_clock eq "NULL" || [string match fakeram* [get_property $instance ref_name]]} {
            continue
        }
        puts $handle "driver_clock\t$name\t[get_full_name $register_clock]\t[get_property $register_clock $arrival]"
        incr drivers
    }
    if {$drivers == 0} {
        fail "no registers found behind the inputs of $name"
    }
}
close $handle
say "wrote $out"
say PASS
