# Breakdown of sign-off's worst paths

# Read the inputs that sign-off timed this mode and corner with
set timing_dir $::env(BREAKDOWN_DIR)
set count [expr {[info exists ::env(BREAKDOWN_PATHS)] ? $::env(BREAKDOWN_PATHS) : 5}]
set check [expr {[info exists ::env(BREAKDOWN_CHECK)] ? $::env(BREAKDOWN_CHECK) : "max"}]
set handle [open $timing_dir/sta.tcl]
set script [read $handle]
close $handle
foreach name {libs odb spef sdc vars root} {
    if {![regexp "\nset ::so::$name (\[^\n\]+)" $script -> value]} {
        puts "path_breakdown: FAIL: no $name in $timing_dir/sta.tcl"
        exit 1
    }
    set input($name) [eval list $value]
    if {[llength $input($name)] == 1} {
        set input($name) [lindex $input($name) 0]
    }
}
foreach library $input(libs) {
    read_liberty $library
}
read_db $input(odb)
read_spef $input(spef)
dict for {name value} $input(vars) {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
cd $input(root)
foreach file $input(sdc) {
    read_sdc $file
}
puts "path_breakdown: timed [file tail $input(odb)] with [file tail $input(spef)] and [join $input(sdc) {, }]"

# Split each worst path into clock skew, macro access, logic and wire
package require json
set report [file join [pwd] build/targets/path_breakdown.json]
file mkdir [file dirname $report]
# BREAKDOWN_THROUGH limits the paths to those through cells of the given name patterns, and
# BREAKDOWN_TO to those that end at the given pins
set through {}
if {[info exists ::env(BREAKDOWN_THROUGH)] && $::env(BREAKDOWN_THROUGH) ne ""} {
    set cells [get_cells $::env(BREAKDOWN_THROUGH)]
    if {[llength $cells] == 0} {
        puts "path_breakdown: FAIL: no cell matches $::env(BREAKDOWN_THROUGH)"
        exit 1
    }
    set through [list -through $cells]
    puts "path_breakdown: paths through [llength $cells] cells of $::env(BREAKDOWN_THROUGH)"
}
if {[info exists ::env(BREAKDOWN_TO)] && $::env(BREAKDOWN_TO) ne ""} {
    lappend through -to [get_pins $::env(BREAKDOWN_TO)]
}
report_checks -path_delay $check -group_path_count $count {*}$through -format json > $report
set handle [open $report]
set checks [dict get [json::json2dict [read $handle]] checks]
close $handle
if {[llength $checks] == 0} {
    puts "path_breakdown: FAIL: no $check paths reported"
    exit 1
}

proc latency {path key} {
    if {![dict exists $path $key] || [llength [dict get $path $key]] == 0} {
        return ""
    }
    set points [dict get $path $key]
    return [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
}

set rows {}
foreach path $checks {
    set launch [latency $path source_clock_path]
    set capture [latency $path target_clock_path]
    set data [dict get $path source_path]
    set start_arrival [dict get [lindex $data 0] arrival]
    set macro 0.0
    set logic [expr {$launch eq "" ? 0.0 : $start_arrival - $launch}]
    set wire 0.0
    set previous {}
    foreach point $data {
        if {$previous ne {}} {
            set delay [expr {[dict get $point arrival] - [dict get $previous arrival]}]
            if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
                if {[string match fakeram* [dict get $point cell]]} {
                    set macro [expr {$macro + $delay}]
                } else {
                    set logic [expr {$logic + $delay}]
                }
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set previous $point
    }
    if {$launch eq "" || $capture eq ""} {
        set clocks [format "starts at %.1f ps" [expr {$start_arrival * 1e12}]]
    } else {
        set clocks [format "launch clock %.1f ps, skew %+.1f" [expr {$launch * 1e12}] [expr {($capture - $launch) * 1e12}]]
    }
    lappend rows [list [dict get $path slack] [dict get $path startpoint] [dict get $path endpoint] \
        $clocks $macro $logic $wire]
}

# Print the worst paths of every group together
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row slack start end clocks macro logic wire
    puts [format "path_breakdown: slack %6.1f ps, %s, macro %5.1f, logic %5.1f, wire %5.1f: %s -> %s" \
        [expr {$slack * 1e12}] $clocks [expr {$macro * 1e12}] [expr {$logic * 1e12}] [expr {$wire * 1e12}] $start $end]
}
