# Hazel-CLS spare cells

# Group mix and grid
# The dense region holds the command, commit, error and result logic that a fix is most likely to touch, so it
# takes groups at under half the pitch of the rest of the core. On release 1.2's floorplan that logic lies in the
# south band, below the second-level banks' halo (18 groups there and 8 elsewhere, 50 um2 of cells, about 1% of
# 1.2's cell area). A settings layer that names modules in spare_dense_modules makes their placed extent the
# dense region instead.
set ::spare_group_file [setting SPARE_GROUP r14/spare_group.txt]
set ::spare_south_macros {u_level2.*}
if {![info exists ::spare_dense_modules]} {
    set ::spare_dense_modules {}
}
if {![info exists ::spare_dense_share]} {
    set ::spare_dense_share 1.0
}
if {![info exists ::spare_pitch_dense]} {
    set ::spare_pitch_dense 30.0
}
if {![info exists ::spare_pitch_sparse]} {
    set ::spare_pitch_sparse 70.0
}
set ::spare_report [setting SPARE_REPORT ""]

# Read the group mix: function, master and count on each line
proc spare_group_mix {} {
    set db [ord::get_db]
    set handle [open $::spare_group_file]
    set mix {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign $line function master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name in $::spare_group_file"
        }
        lappend mix $function $master $count
    }
    close $handle
    if {[llength $mix] == 0} {
        error "spares: no cells in $::spare_group_file"
    }
    return $mix
}

# Free spans of every row, keyed by the row's bottom edge
# A span is free when no instance, instance halo or placement blockage covers it. Fill counts as an instance,
# so the caller takes it out first.
proc spare_free_spans {} {
    set block [ord::get_db_block]
    set rows [dict create]
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [$box dy]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$row getOrigin]]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set first_y [lindex $row_ys 0]

    set covers {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend covers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set taken [dict create]
    foreach cover $covers {
        lassign $cover x0 y0 x1 y1
        set low [expr {max(0, ($y0 - $first_y) / $row_height)}]
        set high [expr {($y1 - $first_y + $row_height - 1) / $row_height - 1}]
        for {set index $low} {$index <= $high} {incr index} {
            dict lappend taken [expr {$first_y + $index * $row_height}] [list $x0 $x1]
        }
    }

    set spans [dict create]
    dict for {y segments} $rows {
        set covered [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        set free {}
        foreach segment $segments {
            lassign $segment left right orient step origin
            set x $left
            foreach interval $covered {
                lassign $interval x0 x1
                if {$x1 <= $x || $x0 >= $right} {
                    continue
                }
                if {$x0 > $x} {
                    lappend free [list $x $x0 $orient $step [lindex $origin 0]]
                }
                set x [expr {max($x, $x1)}]
            }
            if {$x < $right} {
                lappend free [list $x $right $orient $step [lindex $origin 0]]
            }
        }
        dict set spans $y $free
    }
    return [list $row_height $spans]
}

# Find the free place nearest a point for a cell of the given width, inside a window
# Returns {cost y index x} or an empty list.
proc spare_best_place {spans row_height width window cx cy} {
    lassign $window wx0 wy0 wx1 wy1
    set best {}
    dict for {y free} $spans {
        if {$y < $wy0 || $y + $row_height > $wy1} {
            continue
        }
        set dy [expr {abs($y + $row_height / 2.0 - $cy)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        set index 0
        foreach span $free {
            lassign $span left right orient step origin
            set low [expr {max($left, $wx0)}]
            set high [expr {min($right, $wx1) - $width}]
            set low [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
            set high [expr {$origin + int(floor(double($high - $origin) / $step)) * $step}]
            if {$low <= $high} {
                set x [expr {$origin + int(round(($cx - $width / 2.0 - $origin) / $step)) * $step}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $y $index $x]
                }
            }
            incr index
        }
    }
    return $best
}

# Take a placed cell's sites out of its span
proc spare_take {spans y index x width} {
    set free [dict get $spans $y]
    lassign [lindex $free $index] left right orient step origin
    set pieces {}
    if {$x > $left} {
        lappend pieces [list $left $x $orient $step $origin]
    }
    if {$x + $width < $right} {
        lappend pieces [list [expr {$x + $width}] $right $orient $step $origin]
    }
    dict set spans $y [lreplace $free $index $index {*}$pieces]
    return $spans
}

# Split a band of the core into windows of about the given pitch
proc spare_windows {x0 y0 x1 y1 pitch dbu} {
    set columns [expr {max(1, int(round(($x1 - $x0) / ($pitch * $dbu))))}]
    set rows [expr {max(1, int(round(($y1 - $y0) / ($pitch * $dbu))))}]
    set width [expr {double($x1 - $x0) / $columns}]
    set height [expr {double($y1 - $y0) / $rows}]
    set windows {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend windows [list [expr {int($x0 + $column * $width)}] [expr {int($y0 + $row * $height)}] \
                [expr {int($x0 + ($column + 1) * $width)}] [expr {int($y0 + ($row + 1) * $height)}]]
        }
    }
    return [list $columns $rows [expr {$width / $dbu}] [expr {$height / $dbu}] $windows]
}

proc place_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set mix [spare_group_mix]
    set report [expr {$::spare_report ne "" ? $::spare_report : "$::pnr_dir/reports/spares.txt"}]

    # Order the group's cells, widest first, with the ties last
    set cells {}
    set group_area 0.0
    foreach {function master count} $mix {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list $function$n $master [$master getWidth] [string match tie* $function]]
            set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set cells [lsort -integer -decreasing -index 2 $cells]
    set cells [concat [lsearch -all -inline -index 3 $cells 0] [lsearch -all -inline -index 3 $cells 1]]

    if {[llength $::spare_dense_modules] > 0} {
        # Take the placed extent of the named modules as the dense region
        set dense_box {}
        set dense_count 0
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            foreach module $::spare_dense_modules {
                if {[string first $module. $inst_name] == 0} {
                    set box [$inst getBBox]
                    if {$dense_box eq ""} {
                        set dense_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    } else {
                        lassign $dense_box x0 y0 x1 y1
                        set dense_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
                    }
                    incr dense_count
                    break
                }
            }
        }
        if {$dense_count == 0} {
            error "spares: no placed cell of $::spare_dense_modules"
        }
        lassign $dense_box dx0 dy0 dx1 dy1

        # Trim the extent to the middle share of the cells along each axis
        # A few port registers at the core's edge would otherwise stretch the region over half the core.
        if {$::spare_dense_share < 1.0} {
            set xs {}
            set ys {}
            foreach inst [$block getInsts] {
                foreach module $::spare_dense_modules {
                    if {[string first $module. [$inst getName]] == 0} {
                        set box [$inst getBBox]
                        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                        break
                    }
                }
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set low [expr {int(floor((1.0 - $::spare_dense_share) / 2.0 * ($dense_count - 1)))}]
            set high [expr {$dense_count - 1 - $low}]
            lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] dx0 dy0 dx1 dy1
            puts [format "spares: middle %.0f%% of the cells along each axis, x %.2f to %.2f um, y %.2f to %.2f um" \
                [expr {100.0 * $::spare_dense_share}] [expr {double($dx0) / $dbu}] [expr {double($dx1) / $dbu}] \
                [expr {double($dy0) / $dbu}] [expr {double($dy1) / $dbu}]]
        }
        set dense [spare_windows $dx0 $dy0 $dx1 $dy1 $::spare_pitch_dense $dbu]

        # Keep the sparse windows whose centre lies outside the dense region
        set sparse [spare_windows [$core xMin] [$core yMin] [$core xMax] [$core yMax] $::spare_pitch_sparse $dbu]
        set outside {}
        foreach window [lindex $sparse 4] {
            lassign $window wx0 wy0 wx1 wy1
            set cx [expr {($wx0 + $wx1) / 2.0}]
            set cy [expr {($wy0 + $wy1) / 2.0}]
            if {$cx < $dx0 || $cx > $dx1 || $cy < $dy0 || $cy > $dy1} {
                lappend outside $window
            }
        }
        lset sparse 4 $outside
        set bands {dense sparse}
        set region_line [format "dense_region_um %.3f %.3f %.3f %.3f %s" [expr {double($dx0) / $dbu}] \
            [expr {double($dy0) / $dbu}] [expr {double($dx1) / $dbu}] [expr {double($dy1) / $dbu}] $::spare_dense_modules]
        puts [format "spares: dense region over %d cells of %s, %d x %d windows of %.2f x %.2f um" \
            $dense_count $::spare_dense_modules {*}[lrange $dense 0 3]]
        puts [format "spares: rest of the core, %d of %d x %d windows of %.2f x %.2f um" \
            [llength $outside] {*}[lrange $sparse 0 3]]
    } else {
        # Split the core at the second-level banks' halo
        set south_top [$core yMax]
        foreach inst [$block getInsts] {
            foreach pattern $::spare_south_macros {
                if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                    set south_top [expr {min($south_top, [[$inst getBBox] yMin] - round($::macro_halo * $dbu))}]
                }
            }
        }
        set dense [spare_windows [$core xMin] [$core yMin] [$core xMax] $south_top $::spare_pitch_dense $dbu]
        set sparse [spare_windows [$core xMin] $south_top [$core xMax] [$core yMax] $::spare_pitch_sparse $dbu]
        set region_line [format "south_band_top_um %.3f" [expr {double($south_top) / $dbu}]]
        set bands {south north}
        puts [format "spares: south band up to %.3f um, %d x %d windows of %.2f x %.2f um" \
            [expr {double($south_top) / $dbu}] {*}[lrange $dense 0 3]]
        puts [format "spares: rest of the core, %d x %d windows of %.2f x %.2f um" {*}[lrange $sparse 0 3]]
    }

    lassign [spare_free_spans] row_height spans
    set made {}
    set places {}
    set skipped {}
    set group 0
    lassign $bands dense_band sparse_band
    foreach {band windows} [list $dense_band [lindex $dense 4] $sparse_band [lindex $sparse 4]] {
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            set cx [expr {($wx0 + $wx1) / 2.0}]
            set cy [expr {($wy0 + $wy1) / 2.0}]

            # Find every cell's place before making any, the widest nearest the window's centre and the rest
            # around it
            set trial $spans
            set plan {}
            foreach cell $cells {
                lassign $cell name master width
                set best [spare_best_place $trial $row_height $width $window $cx $cy]
                if {$best eq ""} {
                    break
                }
                lassign $best cost y index x
                set trial [spare_take $trial $y $index $x $width]
                lappend plan [list $name $master $x $y [lindex [dict get $spans $y] 0 2]]
                if {[llength $plan] == 1} {
                    set cx [expr {$x + $width / 2.0}]
                    set cy [expr {$y + $row_height / 2.0}]
                }
            }
            if {[llength $plan] < [llength $cells]} {
                lappend skipped [list $band {*}$window]
                continue
            }
            set spans $trial

            # Make the group, tie its inputs low and lock it
            # The database refuses to reconnect a cell or net held against repair, so a fix that uses a spare
            # releases it and its tie net first.
            set prefix [format spare_%02d $group]
            set low [odb::dbNet_create $block ${prefix}_low]
            $low setSigType SIGNAL
            set insts {}
            set xs {}
            set ys {}
            foreach step $plan {
                lassign $step name master x y orient
                set inst [odb::dbInst_create $block $master ${prefix}_$name]
                $inst setOrient $orient
                $inst setLocation $x $y
                set box [$inst getBBox]
                $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
                $inst setPlacementStatus LOCKED
                lappend insts $inst
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
            foreach inst $insts {
                set master_name [[$inst getMaster] getName]
                if {[string match TIELO* $master_name]} {
                    [$inst findITerm L] connect $low
                    continue
                }
                if {[string match TIEHI* $master_name]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
            foreach inst $insts {
                $inst setDoNotTouch 1
                lappend made [$inst getName]
            }
            $low setDoNotTouch 1
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            lappend places [list $prefix $band [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $ys 0]) / $dbu}] \
                [expr {double([lindex $xs end]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}] [llength $insts]]
            incr group
        }
    }
    if {[llength $places] == 0} {
        error "spares: no window has room for a group, so the fill may still be in"
    }
    global_connect

    # Report the groups and their places
    set groups [llength $places]
    set area [expr {$groups * $group_area}]
    set dense_groups [llength [lsearch -all -index 1 $places $dense_band]]
    set lines [list \
        "group_file $::spare_group_file" \
        [format "group_area_um2 %.4f" $group_area] \
        "group_cells [llength $cells]" \
        $region_line \
        [format "pitch_%s_um %.2f x %.2f" $dense_band {*}[lrange $dense 2 3]] \
        [format "pitch_%s_um %.2f x %.2f" $sparse_band {*}[lrange $sparse 2 3]] \
        "groups $groups" \
        "groups_$dense_band $dense_groups" \
        "groups_$sparse_band [expr {$groups - $dense_groups}]" \
        "windows_without_room [llength $skipped]" \
        "cells [llength $made]" \
        [format "area_um2 %.2f" $area]]
    foreach line $lines {
        puts "spares: $line"
    }
    lappend lines "" "# group band x0 y0 x1 y1 cells (um)"
    foreach place $places {
        lappend lines [format "%s %s %.3f %.3f %.3f %.3f %d" {*}$place]
    }
    foreach window $skipped {
        lassign $window band x0 y0 x1 y1
        lappend lines [format "no_room %s %.3f %.3f %.3f %.3f" $band [expr {double($x0) / $dbu}] \
            [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts "spares: report $report"
    return $made
}

# Report the spare group nearest the centre of the named registers
proc spare_nearest_group {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sx 0.0
    set sy 0.0
    set count 0
    set groups [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[string match $pattern [$inst getName]]} {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        } elseif {[regexp {^(spare_[0-9]+)_} [$inst getName]  -> group]} {
            dict lappend groups $group [list $x $y]
        }
    }
    if {$count == 0 || [dict size $groups] == 0} {
        error "spares: no register matches $pattern, or no spare group is placed"
    }
    set ex [expr {$sx / $count}]
    set ey [expr {$sy / $count}]
    set nearest ""
    dict for {group places} $groups {
        set gx 0.0
        set gy 0.0
        foreach place $places {
            set gx [expr {$gx + [lindex $place 0] / [llength $places]}]
            set gy [expr {$gy + [lindex $place 1] / [llength $places]}]
        }
        set distance [expr {hypot($gx - $ex, $gy - $ey) / $dbu}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $group $distance]
        }
    }
    set line [format "nearest_group %s %.1f um from the centre of %d registers %s" {*}$nearest $count $pattern]
    puts "spares: $line"
    return $line
}
