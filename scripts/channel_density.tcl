# Placed density of each lane channel and where each lane's cells sit, from a placed database
# Usage: CHANNEL_DB=stage.odb CHANNEL_OUT=report.txt <layout tool> scripts/channel_density.tcl
# A lane channel is the space between the pin edges of a lane's two leaf macros, over the leaves' height; its
# placeable part leaves out the placement blockages (the macro halos). A lane's cells are those under g_lane[N].

set db_file $::env(CHANNEL_DB)
set out_file [expr {[info exists ::env(CHANNEL_OUT)] ? $::env(CHANNEL_OUT) : ""}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Leaf macros by lane and half
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane] || ![regexp {half([01])} $name -> half]} {
        error "channel_density: no lane and half in $name"
    }
    dict set leaves $lane $half [$inst getBBox]
}
if {[dict size $leaves] == 0} {
    error "channel_density: no leaf macros in $db_file"
}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]

# Channel boxes: between the east edge of the western leaf and the west edge of the eastern leaf
set channels {}
foreach lane [lsort -integer [dict keys $leaves]] {
    set boxes [list [dict get $leaves $lane 0] [dict get $leaves $lane 1]]
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    lassign $boxes west east
    set x0 [$west xMax]
    set x1 [$east xMin]
    set y0 [expr {max([$west yMin], [$east yMin])}]
    set y1 [expr {min([$west yMax], [$east yMax])}]
    # Placeable width: the channel less the blockages that reach into it at mid height
    set px0 $x0
    set px1 $x1
    set ymid [expr {($y0 + $y1) / 2}]
    foreach area $blockages {
        if {[$area yMin] <= $ymid && [$area yMax] >= $ymid} {
            if {[$area xMin] < $x0 + 1 && [$area xMax] > $px0 && [$area xMax] < $x1} {
                set px0 [expr {max($px0, [$area xMax])}]
            }
            if {[$area xMax] > $x1 - 1 && [$area xMin] < $px1 && [$area xMin] > $x0} {
                set px1 [expr {min($px1, [$area xMin])}]
            }
        }
    }
    dict set channels $lane [list $x0 $y0 $x1 $y1 $px0 $px1]
}

proc add {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

# Cell area in each channel, by lane of the cell, and each lane's cells inside and outside its channel
set in_channel {}
set own_in {}
set lane_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    if {[string match TAP* [$master getName]] || [string match PHY_* $name]} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set owner ""
    regexp {^g_lane\\?\[([0-9]+)\\?\]} $name -> owner
    if {$owner ne ""} {
        add lane_area $owner $area
    }
    dict for {lane box_list} $channels {
        lassign $box_list x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            add in_channel $lane $area
            if {$owner eq $lane} {
                add own_in $lane $area
            }
        }
    }
}

set lines {}
lappend lines "channel_density: $db_file"
lappend lines [format "%-5s %8s %10s %10s %9s %10s %8s %10s %9s" lane channel placeable "area um2" "cells um2" density "lane um2" "in own" "own share"]
dict for {lane box_list} $channels {
    lassign $box_list x0 y0 x1 y1 px0 px1
    set width [um [expr {$x1 - $x0}]]
    set placeable [um [expr {$px1 - $px0}]]
    set area [expr {$placeable * [um [expr {$y1 - $y0}]]}]
    set cells [expr {[dict exists $in_channel $lane] ? [dict get $in_channel $lane] : 0.0}]
    set own [expr {[dict exists $own_in $lane] ? [dict get $own_in $lane] : 0.0}]
    set total [expr {[dict exists $lane_area $lane] ? [dict get $lane_area $lane] : 0.0}]
    lappend lines [format "%-5s %8.2f %10.2f %10.1f %9.1f %9.1f%% %8.1f %9.1f %8.1f%%" $lane $width $placeable $area $cells \
        [expr {100.0 * $cells / $area}] $total $own [expr {$total > 0 ? 100.0 * $own / $total : 0.0}]]
}
set text [join $lines \n]
puts $text
if {$out_file ne ""} {
    set handle [open $out_file w]
    puts $handle $text
    close $handle
}
