# Hazel-CLS hand-off views

source flow/hazel_cls/setup.tcl
set views_dir [setting VIEWS_DIR $build_dir/views]
set layout_dir [setting VIEWS_PNR_DIR $pnr_dir]
set task [setting VIEW_TASK ""]
set corner [setting VIEW_CORNER SS]
set mode [setting VIEW_MODE func]
set sdc_dir [setting VIEWS_SDC_DIR constraints]
set corners {SS TT FF}
set parasitics $views_dir/$design.spef
set lib_dir [setting VIEWS_LIB_DIR $platform/lib/NLDM]
file mkdir $views_dir

if {$task ni {parasitics constraints liberty}} {
    error "views: VIEW_TASK must be parasitics, constraints or liberty, not '$task'"
}
if {$corner ni $corners && !($task eq "constraints" && $corner eq "all")} {
    error "views: VIEW_CORNER must be SS, TT or FF (or all for constraints), not '$corner'"
}

proc read_abstracts {} {
    global platform release vt_list
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [lsort [glob $release/lef/*.lef]] {
        read_lef $macro
    }
}

# Read the Liberty of one corner, into a named timing corner where several are loaded
# The macros' only view is typical, so it stands in at every corner.
proc read_corner {corner args} {
    global lib_dir release vt_list
    foreach vt $vt_list {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set pattern $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*
            set found [glob -nocomplain $pattern]
            if {[llength $found] != 1} {
                error "views: expected one Liberty file for $pattern, found [llength $found]"
            }
            read_liberty {*}$args [lindex $found 0]
        }
    }
    foreach lib [lsort [glob $release/lib/*.lib]] {
        read_liberty {*}$args $lib
    }
}

# Extract the parasitics as sign-off does
# The layout tool's extractor gives about 5% more coupling and ground capacitance than the open
# extractor that sign-off runs, so the views are extracted again from the DEF in the open tool.
# The cut layers get the platform's via resistance, which the technology LEF does not carry.
if {$task eq "parasitics"} {
    read_abstracts
    read_def $layout_dir/final.def
    set tech [ord::get_db_tech]
    set handle [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
            [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
            incr cuts
        }
    }
    close $handle
    if {$cuts == 0} {
        error "views: no via resistance in $platform/setRC.tcl"
    }
    puts "views: resistance of $cuts cut layers from setRC.tcl"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
    puts "views: wrote $parasitics"
    exit
}

# Write the constraints of one mode with the clock arrival resolved
# The sign-off SDC procedure counts the port budgets from the register nearest the mean clock arrival at
# the one corner that sign-off loads, and at every corner where several are loaded. Each corner's
# constraints are therefore written in a session with that corner alone, and VIEW_CORNER=all writes
# the mode's constraints for a timer that loads the three together.
if {$task eq "constraints"} {
    read_abstracts
    if {$corner eq "all"} {
        define_corners {*}$corners
        foreach name $corners {
            read_corner $name -corner $name
        }
        set scope "SS, TT and FF together"
        set constraints $views_dir/$mode.sdc
    } else {
        read_corner $corner
        set scope $corner
        set constraints $views_dir/${mode}_$corner.sdc
    }
    read_def $layout_dir/final.def
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    puts "views: timed $mode from $sdc_dir/$mode.sdc at $scope"

    set scratch $constraints.tmp
    write_sdc -no_timestamp -digits 4 $scratch
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    file delete $scratch
    set references {}
    foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        lappend references $pin
    }
    set references [lsort -unique $references]
    if {[llength $references] == 0} {
        error "views: $mode constraints name no reference pin for the clock arrival"
    }
    set handle [open $constraints w]
    puts $handle "# Hazel-CLS $mode mode constraints at $scope (ps, fF), written from the routed layout"
    puts $handle "set_units -time ps -capacitance fF"
    puts -nonewline $handle $text
    close $handle
    foreach reference $references {
        puts "views: $mode at $scope budgets count from $reference"
    }
    puts "views: wrote $constraints"
    exit
}

# Read the kit at this corner alone and the routed design on the view parasitics
read_abstracts
read_corner $corner
read_db $layout_dir/final.odb
read_spef $parasitics
puts "views: loaded final at $corner"

# Drop the driving cells from the function constraints
# write_timing_model adds the clock port's driving cell to every arc, so the views are written
# without any, and the chip's own drivers come in at the top.
set function_sdc $views_dir/func_$corner.sdc
set model_sdc $views_dir/logs/func_${corner}_model.sdc
set source [open $function_sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: $function_sdc has no set_driving_cell line to drop"
}
set target [open $model_sdc w]
puts -nonewline $target [join $kept \n]
close $target
puts "views: wrote $model_sdc without [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"

# Time the routed design and write the timing model of this corner
# The model's clock-to-output arcs lack the derates, so the views flow scales them into the view.
read_sdc $model_sdc

# Apply the layout tool's own model settings
# By default the layout tool times the inputs of a gate that one signal drives as switching
# together, which the open timer never does, and the hrdata and hresetn arcs came out up to 15 ps
# apart. The script of VIEWS_MODEL_SETTINGS turns that off in this session.
set model_settings [setting VIEWS_MODEL_SETTINGS ""]
if {$model_settings eq "" || ![file isfile $model_settings]} {
    error "views: VIEWS_MODEL_SETTINGS names no script ('$model_settings')"
}
source $model_settings
puts "views: model settings from $model_settings"

# Report the slacks and write the model
puts "views: setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "views: hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
set model $views_dir/logs/${design}_${corner}_model.lib
write_timing_model -library_name ${design}_${corner} -cell_name $design $model
puts "views: wrote $model"

# Find the output loads that the model tables hold
set handle [open $model]
set text [read $handle]
close $handle
set model_loads {}
foreach {match body} [regexp -all -inline {lu_table_template\(\w+\) \{([^\}]*)\}} $text] {
    foreach {match number} [regexp -all -inline {variable_(\d) : total_output_net_capacitance;} $body] {
        if {![regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
            error "views: a template of $model has no index of its output loads"
        }
        lappend model_loads {*}[split $values ,]
    }
}
set model_loads [lsort -real -unique $model_loads]
if {[llength $model_loads] == 0} {
    error "views: $model has no table over the output load"
}

# Find the outputs whose net the open timer lumps
# Where the driver side of an output net holds under a thousandth of the capacitance beyond the net's
# resistance, the open timer drives that far capacitance whole, while the model writer drives the part
# that the resistance lets through. Every such output and load of the model is listed here, with the
# driver's arrivals as the model writer has them, without derates as in the model.
unset_timing_derate
set near_share 1e-3
set lumped {}
set single 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        continue
    }
    incr single
    set driver [lindex $drivers 0]
    set_load -pin_load 0 $port
    get_property $driver arrival_max_rise
    lassign [sta::find_pi_elmore $driver rise max] near resistance far
    if {$near eq "" || $far eq ""} {
        error "views: output $name has no parasitics at its driver [get_full_name $driver]"
    }
    set own [expr {($near + $far) * 1e15}]
    foreach load $model_loads {
        if {$load <= $own || $load * $near_share < 0.9 * $near * 1e15} {
            continue
        }
        set_load -pin_load [expr {$load - $own}] $port
        set arrivals {}
        foreach arrival {max_rise max_fall min_rise min_fall} {
            lappend arrivals [get_property $driver arrival_$arrival]
        }
        lassign [sta::find_pi_elmore $driver rise max] near resistance far
        if {$near < $near_share * $far} {
            lappend lumped [list $port $driver $load $own [expr {$near * 1e15}] [expr {$far * 1e15}] $arrivals]
        }
    }
}
set lumped_ports [lsort -unique [lmap entry $lumped {get_full_name [lindex $entry 0]}]]
puts "views: $single outputs with one driving cell, [llength $lumped_ports] of them lumped by the open timer at\
    [llength $lumped] loads"

# Time each of them again with the far capacitance lumped at the driver
# The open timer's delay lies 60 to 64% of the way from the shielded to the lumped one (four nets, two
# corners, loads of 46 to 184 fF). The late arc is moved 70% and the early arc 55% of that way, which
# keeps both on the safe side. The lumped net has no wire delay, so only the driver's arrival counts.
set corrections $views_dir/logs/${design}_${corner}_lumped.tsv
set target [open $corrections w]
puts $target "port\tload_ff\tnear_ff\tfar_ff\tside\tedge\tlumped_ps\tcorrection_ps"
foreach entry $lumped {
    lassign $entry port driver load own near far shielded
    set_load -pin_load [expr {$load - $own}] $port
    sta::set_pi_model $driver $far 0 0
    foreach arrival {max_rise max_fall min_rise min_fall} before $shielded {
        set after [get_property $driver arrival_$arrival]
        lassign [split $arrival _] bound edge
        set side [expr {$bound eq "max" ? "late" : "early"}]
        set share [expr {$bound eq "max" ? 0.7 : 0.55}]
        puts $target [format "%s\t%s\t%.4f\t%.4f\t%s\t%s\t%.3f\t%.3f" [get_full_name $port] $load $near $far $side $edge \
            [expr {$after - $before}] [expr {$share * ($after - $before)}]]
    }
}
close $target
puts "views: wrote $corrections"

if {$corner ne "SS"} {
    exit
}

# Mark the clock ports
# The routed database keeps every port as a signal. Each port where a clock of the function
# constraints is created is set to CLOCK in this session only, so that the abstract says so.
set block [ord::get_db_block]
set clock_ports {}
foreach line $lines {
    if {[regexp {^\s*create_clock\s.*\[get_ports \{?([^\}\]]+)\}?\]} $line -> port]} {
        lappend clock_ports [string trim $port]
    }
}
if {[llength $clock_ports] == 0} {
    error "views: $function_sdc creates no clock on a port"
}
foreach port [lsort -unique $clock_ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "views: clock port $port is not a port of $design"
    }
    $bterm setSigType CLOCK
    puts "views: $port marked as a clock pin"
}

# Write the abstract with the pins as placed
# M9 holds only the supply pins, where the chip's grid lands, so its obstruction is dropped.
set abstract $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract r]
set text [read $handle]
close $handle
set count [regsub {(\n\s*LAYER M9 ;\n\s*RECT[^;]*;)(?=\n\s*END)} $text {} text]
if {$count != 1} {
    error "views: expected one M9 obstruction in $abstract, found $count"
}
set handle [open $abstract w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $abstract"

# Find the edge of every signal pin
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set edges {south {} east {} north {} west {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "views: port [$bterm getName] has not exactly one pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [expr {-$x}]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {-$y}]
    } else {
        error "views: port [$bterm getName] lies on no edge of the die"
    }
    dict lappend edges $edge [list $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
}

# Write the pin order around the die
set pin_order $views_dir/pin_order.txt
set target [open $pin_order w]
puts $target "# counter-clockwise from the lower left corner: south edge west to east, east edge south to north,\
    north edge east to west, west edge north to south; columns: index port edge layer x_um y_um"
set index 0
dict for {edge pins} $edges {
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin along port layer x y
        incr index
        puts $target [format "%-4d %-16s %-5s %-3s %10.3f %10.3f" $index $port $edge $layer $x $y]
    }
    puts "views: $edge edge [llength $pins] pins"
}
close $target
puts "views: wrote $pin_order with $index pins"

# Copy the layout, the netlist and the memory release script
foreach {from to} [list \
        $layout_dir/final.gds $views_dir/$design.gds \
        $layout_dir/final.v $views_dir/$design.v \
        scripts/release_memories.tcl $views_dir/release_memories.tcl] {
    file copy -force $from $to
    puts "views: copied $from to $to"
}
