# View timing check

# Reads only the hand-off views and the kit, so that neither the layout database nor the
# sign-off SDC helper is in the session.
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
set mode [setting VIEW_MODE ""]
set sdc [setting VIEW_SDC ""]
set record [setting VIEW_RECORD ""]
set name "check_view_timing"

proc fail {text} {
    global name
    puts "$name: FAIL: $text"
    exit 1
}

if {$corner ni {SS TT FF} || $mode eq "" || $sdc eq ""} {
    fail "VIEW_CORNER (SS, TT or FF), VIEW_MODE and VIEW_SDC must be set"
}
set netlist $views_dir/$design.v
set parasitics $views_dir/$design.spef
set constraints $views_dir/$sdc
foreach file [list $netlist $parasitics $constraints] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file missing or empty"
    }
}

# Read the kit at this corner, the memory release, the netlist and its parasitics
puts "$name: $mode at $corner from $constraints"
source [file join [file dirname [info script]] view_design.tcl]
read_view_design $name $corner $lib_dir $release $design $netlist $parasitics

# Read the view constraints and stop on any error or warning
# The timer only warns about a clock or an object that it cannot find, so the read is captured
# and a warning fails the view as an error does.
sta::redirect_string_begin
set read_failed [catch {read_sdc $constraints} message]
set read_text [sta::redirect_string_end]
if {$read_failed} {
    fail "$constraints reads with an error: $message"
}
set complaints [lsearch -all -inline -regexp [split $read_text \n] {(?i)warning|error}]
if {[llength $complaints] > 0} {
    fail "$constraints reads with an error: [lindex $complaints 0] ([llength $complaints] in all)"
}
puts "$name: read $constraints"

# Time as sign-off does, with recovery, removal and clock gating checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check every loaded net and every endpoint
# A driver whose net reaches no other pin has no wire, so only loaded nets must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    if {[llength [get_ports -quiet $driver]] == 1} {
        set net [get_nets -quiet $driver]
    } elseif {[llength [get_pins -quiet $driver]] == 1} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
        fail "cannot find the unannotated driver $driver"
    }
    if {[llength $net] == 0} {
        continue
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
        lappend unannotated $driver
    }
}
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded nets without parasitics, first: [lindex $unannotated 0]"
}
puts "$name: every loaded net annotated"

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set lines [lsearch -all -inline -not -regexp [split $unconstrained \n] {^\s*$}]
if {[llength $lines] > 0} {
    fail "$constraints leaves endpoints unconstrained: [lindex $lines 0] [lindex $lines 1]"
}
puts "$name: no unconstrained endpoint"

# Record the worst slacks where asked
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "no timed path in $mode at $corner"
}
if {$record ne ""} {
    set handle [open $record a]
    puts $handle [format "%s\t%s\t%.6f\t%.6f" $mode $corner $setup $hold]
    close $handle
}
puts [format "%s: PASS: %s at %s setup %.4f ns hold %.4f ns" $name $sdc $corner $setup $hold]
