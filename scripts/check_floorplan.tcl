# Floorplan and scan check of the placed design

source flow/hazel_cls/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    puts "check_floorplan: settings changed by $::env(CHECK_SETTINGS)"
    source $::env(CHECK_SETTINGS)
}
set def_file [setting CHECK_DEF $pnr_dir/3_place.def]
set floorplan_report $pnr_dir/reports/1_floorplan.rpt

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass: $text"
    } else {
        puts "check_floorplan: FAIL: $text"
        incr failures
    }
}

foreach file [list $def_file $floorplan_report] {
    if {![file exists $file]} {
        puts "check_floorplan: FAIL: missing $file"
        exit 1
    }
}

# Read the abstracts and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Check utilization and outline
set handle [open $floorplan_report r]
set text [read $handle]
close $handle
if {![regexp {utilization_pct ([0-9.]+)} $text -> floorplan_utilization]} {
    verdict 0 "no utilization line in $floorplan_report"
} else {
    lassign $check_utilization least most
    verdict [expr {$floorplan_utilization >= $least && $floorplan_utilization <= $most}] \
        "utilization at the floorplan $floorplan_utilization% ($least to $most)"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $check_aspect least most
verdict [expr {$aspect >= $least && $aspect <= $most}] [format "core outline %.1f x %.1f um, aspect %.3f (%s to %s)" \
    [um [$core dx]] [um [$core dy]] $aspect $least $most]

# Check macros: count, keep-outs, orientation and rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 9 + 2 * $rule_slots}] "[llength $macros] macros for RULE_SLOTS = $rule_slots"

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set keep_out [expr {round(1.0 * $dbu)}]
set lane_x {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set covered 0
    foreach area $blockages {
        if {[$area xMin] <= [$box xMin] - $keep_out && [$area yMin] <= [$box yMin] - $keep_out \
            && [$area xMax] >= [$box xMax] + $keep_out && [$area yMax] >= [$box yMax] + $keep_out} {
            set covered 1
        }
    }
    verdict $covered "keep-out of 1 um or more around $name"

    set orientation [$inst getOrient]
    if {[regexp {half([01])} $name -> half]} {
        set expected [expr {$half == 0 ? "R180" : "MX"}]
        regexp {lane[^0-9]*([0-9]+)} $name -> lane
        lappend lane_x [list $lane [$box xMin]]
        verdict [expr {[$box yMax] >= [$core yMax] - round(0.54 * $dbu)}] "leaf macro $name against the north edge"
    } elseif {[regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
        set expected [expr {$bank % 2 == 0 ? "R180" : "MX"}]
    } elseif {$first_level_column ne "" && $first_level_column < $rule_slots / 2} {
        set expected R180
    } else {
        set expected MX
    }
    verdict [expr {$orientation eq $expected}] "$name is $orientation (planned $expected)"
}
set order [lmap entry [lsort -integer -index 1 $lane_x] {lindex $entry 0}]
verdict [expr {$order eq [lsort -integer $order]}] "lane columns in lane order from west to east"

# Check the placeable width of each lane channel: between the keep-outs of its two leaf macros, at mid height
if {$check_channel_placeable > 0} {
    set leaf_boxes [dict create]
    foreach inst $macros {
        if {[regexp {lane[^0-9]*([0-9]+)} [$inst getName] -> lane] && [regexp {half([01])} [$inst getName] -> half]} {
            dict set leaf_boxes $lane $half [$inst getBBox]
        }
    }
    foreach lane [lsort -integer [dict keys $leaf_boxes]] {
        set west [dict get $leaf_boxes $lane 0]
        set east [dict get $leaf_boxes $lane 1]
        if {[$west xMin] > [$east xMin]} {
            lassign [list $east $west] west east
        }
        set from [$west xMax]
        set to [$east xMin]
        set y [expr {([$west yMin] + [$west yMax]) / 2}]
        foreach area $blockages {
            if {[$area yMin] > $y || [$area yMax] < $y} {
                continue
            }
            if {[$area xMin] <= [$west xMax] && [$area xMax] > $from} {
                set from [$area xMax]
            }
            if {[$area xMax] >= [$east xMin] && [$area xMin] < $to} {
                set to [$area xMin]
            }
        }
        verdict [expr {[um [expr {$to - $from}]] >= $check_channel_placeable}] [format \
            "lane %d channel %.2f um, %.2f um placeable between the keep-outs (at least %s um)" \
            $lane [um [expr {[$east xMin] - [$west xMax]}]] [um [expr {$to - $from}]] $check_channel_placeable]
    }
}

# Check that no standard cell sits in a keep-out
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach area $blockages {
        if {[$cell xMin] < [$area xMax] && [$cell xMax] > [$area xMin] && [$cell yMin] < [$area yMax] && [$cell yMax] > [$area yMin]} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders standard cells in macro keep-outs"

# Check pins on their edges
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_span [expr {round(10.0 * $dbu)}]
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}
set misplaced {}
set key_positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set south [expr {[$box yMin] <= [$die yMin]}]
    set west [expr {[$box xMin] <= [$die xMin]}]
    set east [expr {[$box xMax] >= [$die xMax]}]
    if {[$box yMax] > [$die yMax] || [$box xMax] > [$die xMax]} {
        lappend misplaced "$name (outside the die)"
    }
    switch -glob -- $name {
        core_clk - core_rst_n { set ok [expr {$south && abs($x - $centre) <= $centre_span}] }
        key_* {
            set ok [expr {$south && $x < $centre}]
            if {[regexp {^key_data\[([0-9]+)\]$} $name -> bit]} {
                lappend key_positions [list $bit $x]
            }
        }
        res_* { set ok [expr {$south && $x > $centre}] }
        scan_* { set ok $east }
        h* - irq { set ok $west }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "ports on their edges ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"
set key_order [lmap entry [lsort -integer -index 1 $key_positions] {lindex $entry 0}]
verdict [expr {[llength $key_order] == 128 && $key_order eq [lsort -integer $key_order]}] "key_data pins in bit order from west to east"

# Check scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# Find the next scan input or scan output behind a net, through buffers and inverters
proc next_scan_point {net output} {
    set level [list $net]
    for {set hops 0} {$hops < 32 && [llength $level] > 0} {incr hops} {
        set next_level {}
        foreach net $level {
            foreach port [$net getBTerms] {
                if {[$port getName] eq $output} {
                    return [list port $output]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
                    foreach pin [$load getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next_level [$pin getNet]
                        }
                    }
                }
            }
        }
        set level $next_level
    }
    return {}
}

set chained 0
set chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set expected [expr {$index < $scan_core_chains ? "core_clk" : "hclk"}]
    set output "scan_out\[$index\]"
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_scan_point $net $output] kind item
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} {
            break
        }
        incr length
        set last [$item getName]
        lappend clocks [clock_root [[$item findITerm CLK] getNet]]
        set net [[$item findITerm QN] getNet]
    }
    set domains [lsort -unique $clocks]
    set ok [expr {$ended && $length > 0 && $domains eq [list $expected] && ![string match $scan_first_stage_pattern $last]}]
    verdict $ok "chain $index: $length flops on {$domains} (planned $expected), ends at $last"
    if {$ok} {
        incr chains
    }
    incr chained $length
}
verdict [expr {$chains == $scan_chains}] "$chains of $scan_chains chains stitched by the clock rule"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

# Check routing layers against the M7 ceiling
set layers [split $signal_layers -]
verdict [expr {[lindex $layers 0] eq "M2" && [lindex $layers 1] eq "M7" && $top_signal_layer eq "M7"}] "signal layers $signal_layers, ceiling $top_signal_layer (M2-M7)"
set clock_top [lindex [split $clock_layers -] 1]
verdict [expr {[string range $clock_top 1 end] <= 7}] "clock layers $clock_layers, none above M7"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pins above M7"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: every check passed"
