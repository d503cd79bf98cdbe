# Hazel-CLS floorplan

source flow/hazel_cls/setup.tcl
source flow/lib.tcl
source flow/hazel_cls/scan.tcl

read_platform
read_verilog $netlist
link_design $design
read_constraints
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Sum cell and macro area, counting every flop at its scan size
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set leaf_height 0.0
set node_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set macro_width [expr {max($macro_width, $width)}]
        switch -- [$master getName] {
            fakeram_256x128 { set leaf_height $height }
            fakeram_256x64 { set node_height $height }
        }
        continue
    }
    set scan_master [scan_master_for [$master getName]]
    if {$scan_master ne ""} {
        set twin [[ord::get_db] findMaster $scan_master]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Channel proportions of the lanes, west to east: lane_channels, or lane_channel_min for every lane
proc channel_weights {} {
    global lane_channels lane_channel_min rule_slots
    if {[llength $lane_channels] == 0} {
        return [lrepeat $rule_slots $lane_channel_min]
    }
    if {[llength $lane_channels] != $rule_slots} {
        error "floorplan: [llength $lane_channels] lane channels for RULE_SLOTS = $rule_slots"
    }
    return $lane_channels
}

# Size the core at the target utilization and aspect ratio
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
if {$outline_from_channels} {
    # Size the core as wide as the lane columns with their channels, and as tall as the utilization needs
    set columns_width [expr {$rule_slots * (2 * $macro_width + $column_gap)}]
    foreach width [channel_weights] {
        set columns_width [expr {$columns_width + $width}]
    }
    set core_width [snap_up $columns_width [expr {$site_width * 8}]]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
    set aspect [expr {$core_width / $core_height}]
    puts [format "floorplan: core from the lane columns, %.3f um of columns and channels, aspect %.3f" $columns_width $aspect]
    if {[llength $aspect_range] == 2 && ($aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1])} {
        error [format "floorplan: aspect %.3f outside %s to %s" $aspect {*}$aspect_range]
    }
} else {
    set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] [expr {$site_width * 8}]]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
}
# Keep the outline that was fixed at RTL freeze, and show how far the derived one has moved
if {!$outline_from_channels && [lindex $frozen_outline 0] == $rule_slots} {
    puts [format "floorplan: derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
        $core_width $core_height [lindex $frozen_outline 1] [lindex $frozen_outline 2]]
    set core_width [lindex $frozen_outline 1]
    set core_height [lindex $frozen_outline 2]
}
set die_width [expr {$core_width + 2 * $core_margin}]
# Leave a routing strip above the leaf macros, whose read data pins face north.
set die_height [expr {$core_height + 2 * $core_margin + $north_strip}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by master and index them from their names
set leaves {}
set banks {}
set first_level {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch -- [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane] || ![regexp {half([01])} $name -> half]} {
                error "floorplan: no lane and half in leaf macro $name"
            }
            lappend leaves [list $lane $half $inst]
        }
        fakeram_256x64 {
            if {[regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
                lappend banks [list $bank $inst]
            } else {
                lappend first_level $inst
            }
        }
    }
}
set leaves [lsort -integer -index 1 [lsort -integer -index 0 $leaves]]
set banks [lsort -integer -index 0 $banks]
if {[llength $leaves] != 2 * $rule_slots || [llength $banks] != 8 || [llength $first_level] != 1} {
    error "floorplan: found [llength $leaves] leaf, [llength $banks] bank and [llength $first_level] first-level macros for RULE_SLOTS = $rule_slots"
}

# Derive the lane columns
# Each column is a leaf pair facing its own channel. Half of the columns are packed from the west edge and the
# rest from the east edge, so that what is left forms the centre channel.
set x_left $core_margin
set x_right [expr {$core_margin + $core_width}]
set y_top [expr {$core_margin + $core_height}]
set first_level_slot [expr {$macro_width + 4 * $macro_halo}]
set columns_west [expr {$rule_slots / 2}]
set room [expr {$core_width - $rule_slots * (2 * $macro_width + $column_gap)}]
set channel [expr {min($lane_channel, ($room - $first_level_slot) / $rule_slots)}]
set centre_slot [expr {$rule_slots % 2 == 0 && $channel >= $lane_channel_min}]
if {!$centre_slot} {
    set channel [expr {min($lane_channel, $room / $rule_slots)}]
}
if {$channel < $lane_channel_min} {
    error [format "floorplan: lane channel of %.1f um at RULE_SLOTS = %d" $channel $rule_slots]
}
set column_width [expr {2 * $macro_width + $channel + $column_gap}]
set column_x {}
if {$outline_from_channels || [llength $lane_channels] > 0} {
    # Share the room between the channels in their proportions, so that each column is as wide as its channel needs
    set weights [channel_weights]
    set weight_sum 0.0
    foreach weight $weights {
        set weight_sum [expr {$weight_sum + $weight}]
    }
    set channels [lmap weight $weights {expr {$room * $weight / $weight_sum}}]
    set column_widths [lmap width $channels {expr {2 * $macro_width + $width + $column_gap}}]
    foreach width $channels {
        if {$width < $lane_channel_min} {
            error [format "floorplan: lane channel of %.1f um at RULE_SLOTS = %d" $width $rule_slots]
        }
    }
    for {set column 0} {$column < $rule_slots} {incr column} {
        if {$column < $columns_west} {
            set x $x_left
            foreach width [lrange $column_widths 0 [expr {$column - 1}]] {
                set x [expr {$x + $width}]
            }
        } else {
            set x $x_right
            foreach width [lrange $column_widths $column end] {
                set x [expr {$x - $width}]
            }
        }
        lappend column_x [expr {$x + $column_gap / 2}]
    }
    set centre_west $x_left
    foreach width [lrange $column_widths 0 [expr {$columns_west - 1}]] {
        set centre_west [expr {$centre_west + $width}]
    }
    set centre_east $x_right
    foreach width [lrange $column_widths $columns_west end] {
        set centre_east [expr {$centre_east - $width}]
    }
    puts [format "floorplan: lane channels %s um, centre channel %.2f um" \
        [join [lmap width $channels {format %.2f $width}] " "] [expr {$centre_east - $centre_west}]]
} else {
    set channels [lrepeat $rule_slots $channel]
    for {set column 0} {$column < $rule_slots} {incr column} {
        if {$column < $columns_west} {
            lappend column_x [expr {$x_left + $column * $column_width + $column_gap / 2}]
        } else {
            lappend column_x [expr {$x_right - ($rule_slots - $column) * $column_width + $column_gap / 2}]
        }
    }
    set centre_west [expr {$x_left + $columns_west * $column_width}]
    set centre_east [expr {$x_right - ($rule_slots - $columns_west) * $column_width}]
    puts [format "floorplan: lane channel %.2f um, centre channel %.2f um" $channel [expr {$centre_east - $centre_west}]]
}

# Place a macro with its pin edge facing west or east and its address pins at the south end
proc place_facing {inst x y side} {
    global site_width row_height core_margin
    set x [expr {$core_margin + [snap [expr {$x - $core_margin}] $site_width]}]
    set y [expr {$core_margin + [snap [expr {$y - $core_margin}] $row_height]}]
    set orientation [expr {$side eq "east" ? "R180" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Place the leaf macros against the north edge
set leaf_y [expr {$y_top - $leaf_height}]
foreach entry $leaves {
    lassign $entry lane half inst
    set x0 [lindex $column_x $lane]
    if {$half == 0} {
        place_facing $inst $x0 $leaf_y east
    } else {
        place_facing $inst [expr {$x0 + $macro_width + [lindex $channels $lane]}] $leaf_y west
    }
}

# Place the second-level banks in pairs below the columns nearest the centre
# A row of space between the bands absorbs the track snapping of the mirrored macros.
set bank_y [expr {$leaf_y - $node_height - $row_height}]
set pairs [expr {[llength $banks] / 2}]
set order {}
for {set column 0} {$column < $rule_slots} {incr column} {
    lappend order [list [expr {abs($column + 0.5 - $rule_slots / 2.0)}] $column]
}
set below [lsort -integer [lmap entry [lrange [lsort -real -index 0 $order] 0 [expr {min($pairs, $rule_slots) - 1}]] {lindex $entry 1}]]
set pair_places {}
foreach column $below {
    set x0 [lindex $column_x $column]
    lappend pair_places [list $x0 [expr {$x0 + $macro_width + [lindex $channels $column]}] $bank_y]
}

# Put pairs that find no column in the centre channel at the leaf height
set centre_gap [expr {$centre_east - $centre_west}]
set spare_channel [expr {min($channel, $centre_gap - 2 * $macro_width - 2 * $macro_halo)}]
set spare_x [expr {($centre_west + $centre_east) / 2 - $macro_width - $spare_channel / 2}]
while {[llength $pair_places] < $pairs} {
    if {$spare_channel < $lane_channel_min} {
        error [format "floorplan: no room for a bank pair in a centre channel of %.1f um" $centre_gap]
    }
    set level [expr {[llength $pair_places] - [llength $below] + 1}]
    lappend pair_places [list $spare_x [expr {$spare_x + $macro_width + $spare_channel}] [expr {$y_top - ($node_height + $row_height) * $level}]]
}
foreach {even odd} $banks place $pair_places {
    lassign $place x_west x_east y
    place_facing [lindex $even 1] $x_west $y east
    place_facing [lindex $odd 1] $x_east $y west
}

# Place the first-level macro in the bank row of the column named by first_level_column, at the column's outer edge
# with its pins towards the centre; or else in the centre channel at the bank height, or else in the south band
set first_side west
if {$first_level_column ne ""} {
    if {$first_level_column in $below || $first_level_column < 0 || $first_level_column >= $rule_slots} {
        error "floorplan: column $first_level_column has no free bank row for the first-level macro"
    }
    set x0 [lindex $column_x $first_level_column]
    if {$first_level_column < $columns_west} {
        set first_x $x0
        set first_side east
    } else {
        set first_x [expr {$x0 + $macro_width + [lindex $channels $first_level_column]}]
    }
    set first_y $bank_y
} elseif {$centre_gap >= $macro_width + 2 * $macro_halo} {
    set first_x [expr {$centre_east - $macro_width - $macro_halo}]
    set first_y $bank_y
} else {
    set first_x [expr {($x_left + $x_right - $macro_width) / 2}]
    set first_y [expr {$bank_y - $node_height - 2 * $macro_halo}]
}
place_facing $first_level $first_x $first_y $first_side

# Halo of a macro on its west and east sides in database units: macro_halo_channel on its pin side, which faces the
# channel (east at R180, west at MX), and macro_halo on the other
proc macro_side_halos {inst} {
    global macro_halo macro_halo_channel dbu
    set halo [expr {round($macro_halo * $dbu)}]
    if {$macro_halo_channel eq ""} {
        return [list $halo $halo]
    }
    set pin_halo [expr {round($macro_halo_channel * $dbu)}]
    if {[$inst getOrient] eq "R180"} {
        return [list $halo $pin_halo]
    }
    return [list $pin_halo $halo]
}

# Keep cells out of a halo around every macro
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lassign [macro_side_halos $inst] halo_west halo_east
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_west}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo_east}] [expr {[$box yMax] + $halo}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_west}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo_east}] [expr {[$box yMax] + $halo}]]
    puts "floorplan: [$inst getName] at [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# With a narrower halo on the channel side, cut the rows at each macro's halo box here, since the taps' own cut
# below is the same on both sides; the cut there then finds nothing more to take.
if {$macro_halo_channel ne ""} {
    set site_dbu [expr {round($site_width * $dbu)}]
    set cut_rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set spans {}
        foreach area $macro_boxes {
            lassign $area x0 y0 x1 y1
            if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < [$row_box xMax] && $x1 > [$row_box xMin]} {
                lappend spans [list $x0 $x1]
            }
        }
        if {[llength $spans] == 0} {
            continue
        }
        lassign [$row getOrigin] origin_x origin_y
        set pieces {}
        set from [$row_box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            # Whole sites outside the halo box only
            set to [expr {$origin_x + int(floor(double($x0 - $origin_x) / $site_dbu)) * $site_dbu}]
            if {$to > $from} {
                lappend pieces [list $from $to]
            }
            set from [expr {max($from, $origin_x + int(ceil(double($x1 - $origin_x) / $site_dbu)) * $site_dbu)}]
        }
        if {$from < [$row_box xMax]} {
            lappend pieces [list $from [$row_box xMax]]
        }
        set name [$row getName]
        set site_master [$row getSite]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        incr cut_rows
        set index 0
        foreach piece $pieces {
            lassign $piece x0 x1
            set sites [expr {($x1 - $x0) / $site_dbu}]
            # Leave out pieces too short for two end caps and a cell
            if {$sites < 8} {
                continue
            }
            odb::dbRow_create $block ${name}_$index $site_master $x0 $origin_y $orient $direction $sites $site_dbu
            incr index
        }
    }
    puts [format "floorplan: rows cut at the halo boxes, %.1f um on the pin side and %.1f um elsewhere, %d rows cut" \
        $macro_halo_channel $macro_halo $cut_rows]
}

# Cut rows at the macros and place taps
set tap_halo_x [expr {$macro_halo_channel eq "" ? $macro_halo : $macro_halo_channel}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $tap_halo_x -halo_width_y $macro_halo

# Place pins in order along their edges
proc place_row {ports layer edge from to} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set position [expr {$from + ($index + 0.5) * $step}]
        switch -- $edge {
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc ports_in_bit_order {patterns} {
    set ports {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend group [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

set centre [expr {$die_width / 2}]
set centre_gap 2.0
set key_ports [ports_in_bit_order {key_data* key_tag* key_valid}]
set result_ports [ports_in_bit_order {res_valid res_miss res_tag* res_bitmap*}]
set span [expr {$die_width / 2 - $centre_gap - 4 * $core_margin}]
place_row $key_ports $south_pin_layer south [expr {$centre - $centre_gap - $span}] [expr {$centre - $centre_gap}]
place_row {core_clk core_rst_n} $south_pin_layer south [expr {$centre - $centre_gap}] [expr {$centre + $centre_gap}]
place_row $result_ports $south_pin_layer south [expr {$centre + $centre_gap}] [expr {$centre + $centre_gap + $span}]

set side_from [expr {2 * $core_margin}]
set side_to [expr {$die_height - 2 * $core_margin}]
set fabric_ports [ports_in_bit_order {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}]
place_row $fabric_ports $side_pin_layer west $side_from $side_to
set scan_ports [ports_in_bit_order {scan_en scan_in* scan_out*}]
place_row $scan_ports $side_pin_layer east $side_from $side_to

# Check that every port found its place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# Swap the flops for their scan twins
scan_swap_flops

puts [format "floorplan: utilization %.1f%%" [core_utilization]]
save_stage 1_floorplan
report_stage 1_floorplan
