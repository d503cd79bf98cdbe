# Hazel-CLS clock trees and cell classes

source flow/hazel_cls/setup.tcl
source flow/lib.tcl

set stage [setting CLOCKS_STAGE final]
set clocks_dir [setting CLOCKS_DIR $build_dir/clocks]
set hold_limit [setting CLOCKS_HOLD_LIMIT ""]
set clock_slew_limit [setting CLOCKS_SLEW_LIMIT ""]
set corners {slow SS fast FF}
set clock_ports {core_clk hclk}
set interfaces {
    key {key_*}
    result {res_*}
    ahb {h*}
    irq {irq}
    scan {scan_in* scan_out*}
}
set failures {}

proc say {text} {
    puts "report_clocks: $text"
}

proc fail {text} {
    global failures
    lappend failures $text
    say "FAIL: $text"
}

proc finish {} {
    global failures stage
    if {[llength $failures] > 0} {
        say "FAIL: $stage, [llength $failures] failures"
        exit 1
    }
    say "PASS: $stage"
    exit 0
}

set tree_built [expr {$stage ne "1_floorplan"}]
set database $pnr_dir/$stage.odb
set spef $pnr_dir/$stage.spef

# Let a test case change the inputs, and plant its fault once the stage is loaded
set case [setting CLOCKS_CASE ""]
if {$case ne ""} {
    say "test case $case"
    source $case
}

# Open the stage with the function constraints and its parasitics at each corner
if {![file exists $database]} {
    fail "no database $database"
    finish
}
if {$tree_built && ![file exists $spef]} {
    fail "no parasitics $spef"
    finish
}
set ::clock_tree_built $tree_built
read_platform
read_db $database
read_constraints
set_wire_values
if {$tree_built} {
    foreach {corner tag} $corners {
        read_spef -corner $corner $spef
    }
    say "parasitics from $spef at [join [dict values $corners] { and }]"
}
say "loaded $database"

if {[info procs plant_fault] ne ""} {
    plant_fault
}

file mkdir $clocks_dir
set report [open $clocks_dir/$stage.rpt w]
puts $report "stage $stage"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances into classes by flow name and master
# Synthesis names its cells _N_, its registers after the RTL with a $_ suffix, and the cells that
# the RTL instantiates by their hierarchical path. The functional ECO of release 1.1 names its own
# cells eco_*, and that of release 1.4 eco14_*, beside its spare cells spare_*. Release 1.2 keeps
# the buffers at the chain ends (scan_out_buffer_N, and scan_end_buffer_N where it puts in a new
# one), and its repairs add max_cap and wire buffers and copies of tie cells (_N__M_). Any other
# name, or a master that does not fit the name, puts a cell in no class, because a step outside
# this list then made it.
set named_classes {
    {^clkbuf_}             clock_buffer {^(BUF|CKINV|INV)}
    {^hold[0-9]+$}         hold         {^(BUF|HB)}
    {^key_pad[0-9]+$}      hold         {^(BUF|HB)}
    {^rebuffer[0-9]+$}     repair       {^(BUF|HB|INV|CKINV)}
    {^load_slew[0-9]+$}    repair       {^(BUF|HB|INV)}
    {^split[0-9]+$}        repair       {^(BUF|HB|INV)}
    {^max_cap[0-9]+$}      repair       {^(BUF|HB|INV)}
    {^wire[0-9]+$}         repair       {^(BUF|HB|INV)}
    {^(input|output)[0-9]+$} port_buffer {^(BUF|HB)}
    {^scan_(out|end)_buffer_[0-9]+$} port_buffer {^(BUF|HB)}
    {^_[0-9]+__[0-9]+$}    logic        {^TIE}
    {^(PHY_EDGE_ROW|TAP_TAPCELL_ROW)_} tap {^TAPCELL}
    {^FILLER_}             fill         {^(FILLER|DECAP)}
    {^eco_clock_[0-9]+$}   clock_buffer {^(BUF|CKINV|INV)}
    {^eco_(cone|entry|readback)_} logic {^(?!SDF|DFF|ICG)}
    {^eco_fill_}           fill         {^(FILLER|DECAP)}
    {^eco14_}              logic        {^(INV|NOR2)}
    {^spare_}              spare        {^(SDF|DFF|INV|BUF|NAND|NOR|AND|OR|AO|OA|A2O|O2A|MAJ|TIE|XOR|XNOR|HB)}
}
set class_names {
    logic        "logic"
    flop         "flops"
    clock_gate   "clock gates"
    clock_buffer "clock buffers"
    hold         "hold repair buffers"
    repair       "timing repair buffers"
    port_buffer  "port buffers"
    tap          "taps"
    fill         "fill and decaps"
    macro        "macros"
    spare        "spare cells"
}

proc cell_class {inst} {
    global named_classes
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    foreach {pattern class cells} $named_classes {
        if {[regexp $pattern $name]} {
            return [expr {[regexp $cells $cell] ? $class : "none"}]
        }
    }
    if {![regexp {^_[0-9]+_$|\$_|\.} $name]} {
        return none
    }
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        return none
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $cell]} {
        return flop
    }
    return logic
}

# Count instances, area and threshold flavour of each class
set counts [dict create]
set areas [dict create]
foreach {class label} $class_names {
    dict set counts $class 0
    dict set areas $class 0.0
}
set flavours [dict create L 0 R 0 SL 0]
set name_counts [dict create]
set class_of [dict create]
set unclassified {}
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    dict set class_of $inst $class
    if {$class eq "none"} {
        lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    set master [$inst getMaster]
    dict incr counts $class
    if {$class in {repair port_buffer}} {
        regsub {[0-9]+$} [$inst getName] {} prefix
        dict incr name_counts "$class $prefix"
        if {[regexp {^(INV|CKINV)} [$master getName]]} {
            dict incr name_counts "$class inverters"
        }
    }
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$class in {tap fill macro}} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend unclassified "[$inst getName] ([$master getName], no threshold flavour)"
        continue
    }
    dict incr flavours $flavour
}
foreach {class label} $class_names {
    say [format "class %-22s %7d instances %10.1f um2" $label [dict get $counts $class] [dict get $areas $class]]
    puts $report [format "count_%s %d" $class [dict get $counts $class]]
}
foreach class {repair port_buffer} {
    set parts {}
    foreach key [lsort [dict keys $name_counts "$class *"]] {
        if {[lindex $key 1] ne "inverters"} {
            lappend parts "[lindex $key 1] [dict get $name_counts $key]"
        }
    }
    if {[dict exists $name_counts "$class inverters"]} {
        lappend parts "of which [dict get $name_counts "$class inverters"] are inverters"
    }
    if {[llength $parts] > 0} {
        say "[dict get $class_names $class] by name: [join $parts {, }]"
    }
}
if {[llength $unclassified] > 0} {
    fail "[llength $unclassified] cells in no class, first [lrange $unclassified 0 4]"
}

# Threshold mix over the standard cells, taps and fill left out
set standard_cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$standard_cells == 0} {
    fail "no standard cells in $database"
} else {
    set mix {}
    foreach {flavour label} {L LVT R RVT SL SLVT} {
        set pct [expr {100.0 * [dict get $flavours $flavour] / $standard_cells}]
        lappend mix [format "%s %d (%.2f%%)" $label [dict get $flavours $flavour] $pct]
        puts $report [format "vt_%s_pct %.2f" [string tolower $label] $pct]
    }
    say "threshold mix of $standard_cells standard cells, taps, fill, decaps and macros left out: [join $mix {, }]"
}

# Utilization of cells, taps and macros over the core, fill and decaps left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    fail "no core area in $database"
} else {
    set used 0.0
    foreach class [dict keys $areas] {
        if {$class ne "fill"} {
            set used [expr {$used + [dict get $areas $class]}]
        }
    }
    set utilization [expr {100.0 * $used / $core_area}]
    say [format "utilization %.2f%% of the %.1f um2 core, fill and decaps left out" $utilization $core_area]
    puts $report [format "utilization_pct %.2f" $utilization]
}

if {!$tree_built} {
    say "no clock tree at $stage, clock figures not reported"
    close $report
    finish
}

# Buffers and inverters that pass a signal straight on, through which nets are followed
proc pass_through {inst} {
    global class_of
    expr {[dict get $class_of $inst] in {clock_buffer hold repair port_buffer}}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walk each tree from its port through buffers, inverters and clock gates
set sink_pins [dict create]
set tree_pins_of [dict create]
foreach clock $clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "$clock: no port or no net on it"
        continue
    }
    set buffers 0
    set named_buffers 0
    set gates 0
    set tree_pins {}
    set sinks {}
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend tree_pins $pin
            if {![$iterm isInputSignal]} {
                continue
            }
            set class [dict get $class_of $inst]
            if {$class eq "clock_gate" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                lappend sinks $pin
                lappend nets [output_net $inst]
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [pass_through $inst]} {
                incr buffers
                if {$class eq "clock_buffer"} {
                    incr named_buffers
                }
                lappend nets [output_net $inst]
            } elseif {$class in {flop macro}} {
                lappend sinks $pin
            }
        }
    }
    dict set sink_pins $clock $sinks
    dict set tree_pins_of $clock $tree_pins
    say "$clock: $buffers clock buffers ($named_buffers of the clock buffer class), $gates clock gates, [llength $sinks] clock pins, [llength $tree_pins] pins on the tree"
    puts $report "clock_buffers_$clock $buffers"
    puts $report "clock_gates_$clock $gates"
    if {$buffers == 0} {
        fail "$clock: no clock buffers on the tree"
    }
}

# Name the clock pin of every flop and macro
set register_clock_pin [dict create]
foreach inst [$block getInsts] {
    switch [dict get $class_of $inst] {
        flop {dict set register_clock_pin $inst [$inst getName]/CLK}
        macro {dict set register_clock_pin $inst [$inst getName]/clk}
    }
}

# Read the latest rising arrival of a clock pin at a corner, for each clock that reaches it
proc read_arrivals {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    set arrivals [dict create]
    foreach {all clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
        dict set arrivals $clock $late
    }
    return $arrivals
}

# Read the worst slew of a pin at a corner
proc read_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 [get_pins $pin]}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

# Find the registers behind each interface's data ports
set port_registers [dict create]
foreach {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins [dict create]
    set ends {}
    if {[llength $inputs] > 0} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs] > 0} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only]
    }
    foreach pin $ends {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fail "$interface: no instance for $name"
        } elseif {[dict exists $register_clock_pin $inst]} {
            dict set pins [dict get $register_clock_pin $inst] 1
        }
    }
    dict set port_registers $interface [dict keys $pins]
    say "$interface: [dict size $pins] registers behind [llength $inputs] inputs and [llength $outputs] outputs"
    if {[dict size $pins] == 0} {
        fail "$interface: no port registers found"
    }
}

# Insertion delay and skew of each group at each corner
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {$high - $low}]
}

say "insertion delay is the latest rising clock arrival, late derate included, and skew its spread over the group"
foreach {corner tag} $corners {
    # Read every flop and macro clock pin, and fail on one that no clock reaches
    set late [dict create]
    set clock_of [dict create]
    set missing {}
    set several {}
    foreach {inst pin} $register_clock_pin {
        set arrivals [read_arrivals $pin $corner]
        if {[dict size $arrivals] == 0} {
            lappend missing $pin
            continue
        }
        if {[dict size $arrivals] > 1} {
            lappend several $pin
            continue
        }
        lassign $arrivals clock value
        dict set late $pin $value
        dict set clock_of $pin $clock
    }
    if {[llength $missing] > 0} {
        fail "$tag: no clock arrival at [llength $missing] flop or macro clock pins, first [lrange $missing 0 4]"
    }
    if {[llength $several] > 0} {
        fail "$tag: more than one clock at [llength $several] flop or macro clock pins, first [lrange $several 0 4]"
    }

    # Check that each tree walk reached the pins that its clock arrives at
    foreach clock $clock_ports {
        set arrived 0
        foreach {pin name} $clock_of {
            if {$name eq $clock} {
                incr arrived
            }
        }
        if {![dict exists $sink_pins $clock]} {
            continue
        }
        set walked 0
        foreach pin [dict get $sink_pins $clock] {
            if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] eq $clock} {
                incr walked
            }
        }
        if {$walked != $arrived} {
            fail "$clock $tag: the tree walk reached $walked flop and macro clock pins, the clock arrives at $arrived"
        }
    }

    foreach clock $clock_ports {
        set groups [dict create flops {} macros {}]
        foreach {inst pin} $register_clock_pin {
            if {![dict exists $clock_of $pin] || [dict get $clock_of $pin] ne $clock} {
                continue
            }
            set group [expr {[dict get $class_of $inst] eq "flop" ? "flops" : "macros"}]
            dict lappend groups $group [dict get $late $pin]
        }
        foreach {interface pins} $port_registers {
            foreach pin $pins {
                if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] eq $clock} {
                    dict lappend groups $interface [dict get $late $pin]
                }
            }
        }
        foreach {group values} $groups {
            if {[llength $values] == 0} {
                if {$group eq "flops"} {
                    fail "$clock $tag: no flops on the clock"
                }
                continue
            }
            lassign [spread $values] low high skew
            say [format "%s %s %-6s %5d pins, insertion %6.1f to %6.1f ps, skew %5.1f ps" \
                $clock $tag $group [llength $values] $low $high $skew]
            puts $report [format "insertion_%s_%s_%s_ps %.1f %.1f" $clock $tag $group $low $high]
            puts $report [format "skew_%s_%s_%s_ps %.1f" $clock $tag $group $skew]
        }

        # Worst slew at a clock pin and anywhere on the tree
        if {![dict exists $sink_pins $clock]} {
            continue
        }
        set worst {}
        foreach {what pins} [list clock [dict get $sink_pins $clock] tree [dict get $tree_pins_of $clock]] {
            set slews {}
            set unread 0
            foreach pin $pins {
                set slew [read_slew $pin $corner]
                if {$slew eq ""} {
                    incr unread
                } else {
                    lappend slews [list $slew $pin]
                }
            }
            if {$unread > 0 || [llength $slews] == 0} {
                fail "$clock $tag: slew read at [llength $slews] of [llength $pins] $what pins"
                continue
            }
            lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
            lappend worst [format "%.1f ps at %s pin %s" $slew $what [string map {\\ {}} $pin]]
            puts $report [format "slew_%s_%s_%s_pin_ps %.1f" $clock $tag $what $slew]

            # Bound the clock-pin slew at SS where a limit is set
            if {$what eq "clock" && $tag eq "SS" && $clock_slew_limit ne "" && $slew > $clock_slew_limit} {
                fail [format "%s SS: clock-pin slew %.1f ps at %s, more than %s ps" $clock $slew [string map {\\ {}} $pin] \
                    $clock_slew_limit]
            }
        }
        say "$clock $tag worst slew [join $worst {, }]"
    }
}

# Sort the hold buffers by the pins that they feed
# Nets are followed through every flow-inserted buffer and inverter, since the hold buffers often sit
# ahead of rebuffered trees. A buffer whose end pins are of more than one kind counts as other.
proc load_kind {iterm} {
    global class_of
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [dict get $class_of $inst] {
        flop {
            if {$pin in {SI SE D}} {
                return $pin
            }
        }
        clock_gate {
            if {$pin eq "SE"} {
                return SE
            }
        }
        macro {
            return macro
        }
    }
    return other
}

proc end_kinds {net} {
    global end_kinds_of
    if {[dict exists $end_kinds_of $net]} {
        return [dict get $end_kinds_of $net]
    }
    dict set end_kinds_of $net {}
    set kinds [dict create]
    if {[llength [$net getBTerms]] > 0} {
        dict set kinds other 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[pass_through $inst] && [output_net $inst] ne "NULL"} {
            foreach kind [end_kinds [output_net $inst]] {
                dict set kinds $kind 1
            }
        } else {
            dict set kinds [load_kind $iterm] 1
        }
    }
    dict set end_kinds_of $net [dict keys $kinds]
    return [dict keys $kinds]
}

proc root_port {net} {
    global root_port_of
    if {[dict exists $root_port_of $net]} {
        return [dict get $root_port_of $net]
    }
    dict set root_port_of $net ""
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [pass_through $inst]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [root_port [$input getNet]]
            }
        }
    }
    dict set root_port_of $net $root
    return $root
}

set end_kinds_of [dict create]
set root_port_of [dict create]
set hold_kinds [dict create SI 0 SE 0 D 0 macro 0 other 0]
set mixed [dict create]
set from_scan_enable 0
foreach {inst class} $class_of {
    if {$class ne "hold"} {
        continue
    }
    set net [output_net $inst]
    set kinds [expr {$net eq "NULL" ? {} : [end_kinds $net]}]
    if {[llength $kinds] == 1} {
        dict incr hold_kinds [lindex $kinds 0]
    } else {
        dict incr hold_kinds other
        dict incr mixed [join [lsort $kinds] " and "]
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [root_port [$input getNet]] eq "scan_en"} {
        incr from_scan_enable
    }
}
set hold_total [tcl::mathop::+ {*}[dict values $hold_kinds]]
set parts {}
foreach {kind count} $hold_kinds {
    lappend parts "$kind $count"
    puts $report "hold_$kind $count"
}
say "hold buffers $hold_total by the pins they feed: [join $parts {, }]"
set parts {}
foreach {kinds count} $mixed {
    lappend parts "$kinds $count"
}
if {[llength $parts] > 0} {
    say "hold buffers counted as other because they feed pins of several kinds: [join $parts {, }]"
}
say "hold buffers driven from scan_en through buffers alone: $from_scan_enable"
if {$hold_limit ne ""} {
    if {![string is integer -strict $hold_limit]} {
        fail "hold buffer limit '$hold_limit' is no count"
    } elseif {$hold_total > $hold_limit} {
        fail "$hold_total hold buffers, more than $hold_limit"
    } else {
        say "hold buffers $hold_total of at most $hold_limit"
    }
}
puts $report "hold_from_scan_en $from_scan_enable"

close $report
say "wrote $clocks_dir/$stage.rpt"
finish
