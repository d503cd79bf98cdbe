# Hazel-CLS hand-off views

source flow/hazel_cls/setup.tcl
set views_dir [setting VIEWS_DIR $build_dir/views]
set corner [setting VIEW_CORNER ""]
if {$corner ni {SS TT FF}} {
    error "views: VIEW_CORNER must be SS, TT or FF, not '$corner'"
}
file mkdir $views_dir

# Read the kit and the memories at this corner alone
# The macros' only view is typical, so it stands in at every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [glob $release/lef/*.lef] {
    read_lef $macro
}
foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*
        set found [glob -nocomplain $pattern]
        if {[llength $found] != 1} {
            error "views: expected one Liberty file for $pattern, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach lib [glob $release/lib/*.lib] {
    read_liberty $lib
}
read_db $pnr_dir/final.odb
puts "views: loaded final at $corner"

# Drop the driving cells from the function constraints
# write_timing_model adds the clock port's driving cell to every arc, so the views are written
# without any, and the chip's own drivers come in at the top.
set model_sdc $views_dir/func_model.sdc
set source [open constraints/func.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: constraints/func.sdc has no set_driving_cell line to drop"
}
set target [open $model_sdc w]
puts -nonewline $target [join $kept \n]
close $target
puts "views: wrote $model_sdc without [expr {[llength $lines] - [llength $kept]}] set_driving_cell line(s)"

# Time the routed design on its extracted wires
read_spef $pnr_dir/final.spef
set ::clock_tree_built 1
read_sdc $model_sdc
puts "views: setup_wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "views: hold_wns_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"

# Write the timing view of this corner
set liberty $views_dir/hazel_cls_${corner}.lib
write_timing_model -library_name hazel_cls_${corner} -cell_name $design $liberty
puts "views: wrote $liberty"

# Write the corner-free views once, in the slow session
if {$corner eq "SS"} {
    # Write the abstract with the pins as placed
    set abstract $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # Drop the M9 obstruction, because M9 holds only the supply pins and the chip's grid must land on them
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

    # List the signal pins along each edge
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set edges {south {} west {} north {} east {}}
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
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
        } else {
            error "views: port [$bterm getName] lies on no edge of the die"
        }
        dict lappend edges $edge [list $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }

    set pin_order $views_dir/pin_order.txt
    set target [open $pin_order w]
    puts $target "# port edge layer x_um y_um, south and north edges west to east, west and east edges south to north"
    set count 0
    dict for {edge pins} $edges {
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin along name layer x y
            puts $target [format "%-16s %-5s %-3s %10.3f %10.3f" $name $edge $layer $x $y]
            incr count
        }
        puts "views: $edge edge [llength $pins] pins"
    }
    close $target
    puts "views: wrote $pin_order with $count pins"

    # Copy the layout, netlist, parasitics and constraints
    foreach {from to} [list \
            $pnr_dir/final.gds $views_dir/$design.gds \
            $pnr_dir/final.v $views_dir/$design.v \
            $pnr_dir/final.spef $views_dir/$design.spef \
            constraints/func.sdc $views_dir/func.sdc \
            constraints/shift.sdc $views_dir/shift.sdc] {
        file copy -force $from $to
        puts "views: copied $from to $to"
    }
}
