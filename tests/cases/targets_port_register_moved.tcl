# The key port register of key_data[0] moved 40 um into the core, away from its pin

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[regexp {^u_key_port\.key_rank1\\?\[0\\?\]} [$inst getName]]} {
        lassign [$inst getLocation] x y
        set step [expr {40 * [$block getDbUnitsPerMicron]}]
        set die [$block getDieArea]
        set x [expr {$x - $step > [$die xMin] ? $x - $step : $x + $step}]
        $inst setLocation $x $y
        set moved [$inst getName]
        break
    }
}
puts "report_targets: test case moved [expr {$moved eq {} ? {no register} : $moved}] by 40 um"
