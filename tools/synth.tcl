# Block synthesis

# Take the output folder, RULE_SLOTS, threads and RTL files from the command line
lassign $argv out_dir rule_slots threads
set rtl_files [lrange $argv 3 end]
set design $env(DESIGN)
set platform $env(PLATFORM)
set release $env(RELEASE)
file mkdir $out_dir $out_dir/reports
puts "synth: $design with RULE_SLOTS = $rule_slots into $out_dir"

set_thread_count $threads

# Read the slow corner, LVT first for the time unit and the flops
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "LVT"} {
        lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
    }
}

# Read the macros last, from the memory release only
foreach macro {fakeram_256x64 fakeram_256x128} {
    lappend libraries $release/lib/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}
set record [open $out_dir/libraries.txt w]
puts $record [join $libraries \n]
close $record

# Keep out flops without a scan twin, latches, the scan flops themselves and the weak cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF*}

# Estimate wires as the layout does
flow_source $platform/setRC.tcl

read_rtl -top $design -parameter RULE_SLOTS=$rule_slots $rtl_files

# Keep every register under its RTL name, in its RTL polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets, and gate them where a four-state simulation would keep an unknown
set_reset_inputs {core_rst_n hresetn}
set_reset_gates -where_needed

# The function-mode constraints, or those that SYNTH_SDC names
set sdc_file constraints/func.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc_file $env(SYNTH_SDC)
}
puts "synth: constraints $sdc_file"
read_sdc -read_dir /opt/signoff $sdc_file

# Count port budgets from the registers' clock edge, as sign-off does after the tree. A zero
# latency ends the estimate of the tree, which would else shorten every port path by its depth.
set_clock_latency 0 [all_clocks]

# Derate cells 5% more than the layout does, to leave room for placement and wires
set_timing_derate -late -cell_delay 1.10

# Hold the instantiated clock gates, also those that are always enabled
set gates [get_cells -of_objects [get_pins -hierarchical -quiet */GCLK]]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

synthesize -stages $out_dir/stages

# Report at the sign-off derate
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Report area, counts and the latest paths
report_results > $out_dir/reports/results.txt
report_design_area > $out_dir/reports/area.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -group_count 200 -format end > $out_dir/reports/endpoints.txt
report_checks -group_count 20 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/electrical.txt

# Sort the pipeline registers and macro inputs by rank
array set rank_ends {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
        switch -glob $name {
            u_level1.* { set rank 2 }
            u_level2.* { set rank 5 }
            default { set rank 7 }
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
                lappend rank_ends($rank) $pin
            }
        }
    } elseif {[regexp {_rank([0-9]+)[\[$]} $name -> rank]} {
        lappend rank_ends($rank) $cell
    } elseif {[string match u_result.* $name]} {
        lappend rank_ends(11) $cell
    }
}
set rank_ends(12) [get_ports {res_valid res_bitmap* res_tag* res_miss}]
set rank_labels {1 "rank 1" 2 "rank 2" 3 "rank 3" 4 "rank 4" 5 "rank 5" 6 "rank 6" 7 "rank 7" 8 "rank 8" 9 "rank 9" 10 "rank 10" 11 "rank 11" 12 "result ports"}

# Report the latest path into each rank
set rank_report $out_dir/reports/ranks.txt
close [open $rank_report w]
foreach rank [lsort -integer [array names rank_ends]] {
    set channel [open $rank_report a]
    puts $channel "Group $rank, [dict get $rank_labels $rank], [llength $rank_ends($rank)] endpoints"
    close $channel
    report_checks -to $rank_ends($rank) >> $rank_report
}
set channel [open $rank_report r]
foreach line [split [read $channel] \n] {
    if {[regexp {^Group [0-9]+, ([^,]+),} $line -> label]} {
        set pending $label
    } elseif {[info exists pending] && [regexp {^Endpoint (\S+), slack (\S+)} $line -> end slack]} {
        puts "synth: $pending worst slack $slack ps at $end"
        unset pending
    }
}
close $channel

# Count standard cells and flops apart from the macros
set standard_cells 0
set flops 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr standard_cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match {DFF*} [get_property $cell ref_name]]} {
        incr flops
    }
}
set counts [open $out_dir/standard_cells.txt w]
puts $counts $standard_cells
close $counts
puts "synth: $standard_cells standard cells, $flops flops, [format %.1f $area] um2 without macros"
puts "synth: worst setup slack [worst_slack] ps"

write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v
puts "synth: wrote $out_dir/$design.v"
