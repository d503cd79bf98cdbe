# Hazel-CLS layout targets

source flow/hazel_cls/setup.tcl
source flow/lib.tcl

set stage [setting TARGETS_STAGE final]
set targets_dir [setting TARGETS_DIR $build_dir/targets]
set slvt_limit_pct [setting TARGETS_SLVT_LIMIT 25.0]
set port_distance_limit [setting TARGETS_PORT_DISTANCE_LIMIT ""]
set corners {slow SS fast FF}
set port_groups {
    core_clk {key_* res_*}
    hclk {h* irq}
}
set failures {}

proc say {text} {
    puts "report_targets: $text"
}

proc fail {text} {
    global failures
    lappend failures $text
    say "FAIL: $text"
}

# Open the stage with the function constraints
set database $pnr_dir/$stage.odb
if {![file exists $database]} {
    say "FAIL: no database $database"
    exit 1
}
set ::clock_tree_built [expr {$stage ne "1_floorplan"}]
read_platform
read_db $database
read_constraints
set_wire_values
set spef $pnr_dir/$stage.spef
if {$stage ne "1_floorplan" && [file exists $spef]} {
    foreach {corner tag} $corners {
        read_spef -corner $corner $spef
    }
    say "parasitics from $spef at each corner"
}
say "loaded $database"

# Plant a fault in the loaded copy when a test case asks for one
set case [setting TARGETS_CASE ""]
if {$case ne ""} {
    say "test case $case"
    source $case
}

file mkdir $targets_dir
set report [open $targets_dir/$stage.rpt w]
puts $report "stage $stage"

# Count the instances by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
        set kind fill
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } else {
        set kind cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt_cells
        }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core utilization against the starting target
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "no core area in $database"
} else {
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set target_pct [expr {100.0 * $target_utilization}]
    foreach kind {cells taps macros fill} {
        say [format "%-6s %7d instances %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    say [format "core area %.1f um2, utilization %.2f%% against the %.0f%% starting target (%+.2f points)" \
        $core_area $utilization $target_pct [expr {$utilization - $target_pct}]]
    say [format "fill and decaps cover %.2f%% more" [expr {100.0 * [dict get $areas fill] / $core_area}]]
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "utilization_pct %.2f" $utilization]
    puts $report [format "utilization_target_pct %.0f" $target_pct]
}

# Share of SLVT standard cells
set cells [dict get $counts cells]
if {$cells == 0} {
    fail "no standard cells in $database"
} else {
    set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
    say [format "SLVT cells %d of %d, %.2f%% (limit %.1f%%)" $slvt_cells $cells $slvt_pct $slvt_limit_pct]
    puts $report [format "slvt_pct %.2f" $slvt_pct]
    if {$slvt_pct > $slvt_limit_pct} {
        fail [format "SLVT share %.2f%% is above %.1f%%" $slvt_pct $slvt_limit_pct]
    }
}

# Clock arrival at the port registers, from the built tree only
if {$stage eq "1_floorplan"} {
    say "no clock tree at $stage, port register arrivals not reported"
} else {
    foreach {clock patterns} $port_groups {
        # Collect the registers behind the clock's data ports
        set inputs {}
        set outputs {}
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {$name in {core_clk hclk}} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
        }
        set clock_pins [dict create]
        foreach pin [get_fanout -from $inputs -endpoints_only] {
            set inst [get_cells -of_objects $pin]
            if {[regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} {
                dict set clock_pins [get_full_name $inst]/CLK 1
            }
        }
        foreach pin [get_fanin -to $outputs -startpoints_only] {
            set inst [get_cells -of_objects $pin]
            if {[get_full_name $pin] ne "" && [regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} {
                dict set clock_pins [get_full_name $pin] 1
            }
        }
        set count [dict size $clock_pins]
        say "$clock: $count port registers behind [llength $inputs] inputs and [llength $outputs] outputs"

        # Measure how far each key and result port register sits from its pin
        foreach port [expr {$clock eq "core_clk" ? [concat $inputs $outputs] : {}}] {
            set pin_box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {[get_property $port direction] eq "input"} {
                set ends [get_fanout -from $port -endpoints_only]
            } else {
                set ends [get_fanin -to $port -startpoints_only]
            }
            foreach pin $ends {
                set inst [get_cells -of_objects $pin]
                if {![regexp {^(SDFH|DFF)} [get_property $inst ref_name]]} {
                    continue
                }
                set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
                set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
                    + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
                set group [lindex [split [get_full_name $port] _] 0]
                lappend distances($group) $distance
                if {![info exists farthest($group)] || $distance > [lindex $farthest($group) 0]} {
                    set farthest($group) [list $distance [get_full_name $port] [get_full_name $inst]]
                }
            }
        }
        foreach group [lsort [array names farthest]] {
            lassign $farthest($group) distance port inst
            set near [llength [lmap value $distances($group) {expr {$value <= 15.0 ? 1 : [continue]}}]]
            set sorted [lsort -real $distances($group)]
            say [format "%s: %s port registers %d of %d within 15 um of their pins, median %.1f um, farthest %.1f um (%s, %s)" \
                $clock $group $near [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] $distance $port $inst]
            puts $report [format "port_register_%s_distance_um %.1f" $group $distance]
            if {$port_distance_limit ne "" && $distance > $port_distance_limit} {
                fail [format "%s: %s port register %s is %.1f um from %s, more than %s um" \
                    $clock $group $inst $distance $port $port_distance_limit]
            }
        }
        array unset farthest
        array unset distances
        if {$count == 0} {
            fail "$clock: no port registers found"
            continue
        }

        # Read the latest rising arrival of each register's clock pin at each corner
        foreach {corner tag} $corners {
            set arrivals {}
            foreach name [dict keys $clock_pins] {
                with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
                if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
                    lappend arrivals $late
                }
            }
            if {[llength $arrivals] != $count} {
                fail "$clock $tag: arrival read at [llength $arrivals] of $count clock pins"
                continue
            }
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
            say [format "%s %s: insertion delay mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
                $clock $tag $mean $low $high [expr {$high - $low}]]
            puts $report [format "port_arrival_%s_%s_mean_ps %.1f" $clock $tag $mean]
            puts $report [format "port_arrival_%s_%s_spread_ps %.1f" $clock $tag [expr {$high - $low}]]
        }
    }
}
close $report
say "wrote $targets_dir/$stage.rpt"

if {[llength $failures] > 0} {
    say "FAIL: $stage, [llength $failures] failures"
    exit 1
}
say "PASS: $stage"
